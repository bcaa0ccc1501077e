# One of the frozen design's stage scripts, run for the 90 MHz grade with
# the test mode input free during every electrical repair and report
#
# The functional SDC holds scan_mode at 0 by case analysis, and the shift
# SDC at 1. The layout's timer gives a net that case analysis holds
# constant no slew at all, while sign-off's timer still times the edges on
# it. So the flow never saw the slew on scan_mode's own tree: in the first
# full pass, the net from _2496_ into the line of sight's memory clock gate
# enables read 0.07 to 0.11 ns in the flow and 0.90 to 0.91 ns at sign-off,
# on the same layout and a load within 4% (0.255 against 0.264 pF).
# Left free, scan_mode is timed as a data input, as sign-off sees it, and
# repair buffers its tree. scan_en is already free in the layout
# (scan_en_free in the SDC).
#
# STAGE_SCRIPT in the environment names the frozen script.

proc free_scan_mode {command args} {
    set port [get_ports scan_mode]
    unset_case_analysis $port
    set failed [catch {uplevel 1 [list $command {*}$args]} result options]
    # Every stage reads the functional SDC, which holds scan_mode at 0.
    set_case_analysis 0 $port
    return -options $options $result
}

rename repair_design grade_frozen_repair_design
proc repair_design {args} {
    free_scan_mode grade_frozen_repair_design {*}$args
}

rename report_check_types grade_frozen_report_check_types
proc report_check_types {args} {
    free_scan_mode grade_frozen_report_check_types {*}$args
}

source $::env(STAGE_SCRIPT)
