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

# Clock rule repair in the finish stage
# In a full route the tree's rule nets give way to the signal nets where
# the memories' pin wiring crowds met1 to met3, and the router then writes
# them as taper for up to 24 um (DRT-9919), at u_att_even's south-west
# corner in the grade's outline. Routed again alone and first, on the
# routed design, the other wires make way and the rule holds. So before the
# fill, the rule nets with a run off the rule longer than the clock report
# allows are found against the tree stage's DEF (CLOCK_RULE_REFERENCE) and
# routed again, for two rounds at most.
proc reroute_rule_nets {} {
    set block [ord::get_db_block]
    set routed $::env(RESULTS_DIR)/finish_routed.def
    for {set round 1} {$round <= 3} {incr round} {
        write_def $routed
        set failed [catch {exec python3 scripts/clock_ndr.py --lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
            --def $routed --compare $::env(CLOCK_RULE_REFERENCE) --require-rule --out $::env(REPORTS_DIR)/clock_rule_round$round.txt} output]
        set nets {}
        foreach line [split $output "\n"] {
            if {[regexp {^FAIL (\S+) off-rule wire of} $line -> net]} {
                lappend nets $net
            } elseif {[string match "FAIL *" $line]} {
                error "clock rule check: $line"
            }
        }
        set nets [lsort -unique $nets]
        if {!$failed} {
            puts "clock rule: every rule net keeps its rule after [expr {$round - 1}] rounds"
            return
        }
        if {[llength $nets] == 0} {
            error "clock rule check failed without naming a net: $output"
        }
        if {$round == 3} {
            puts "clock rule: [join $nets {, }] still off the rule after two rounds, see $::env(REPORTS_DIR)"
            return
        }
        puts "clock rule round $round: routing again [join $nets {, }]"
        foreach name $nets {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -start_incremental
        global_route -end_incremental
        detailed_route -droute_end_iter 64 -verbose 1 -first_nets $nets
    }
}

if {[info exists ::env(CLOCK_RULE_REFERENCE)]} {
    rename filler_placement grade_frozen_filler_placement
    proc filler_placement {args} {
        reroute_rule_nets
        grade_frozen_filler_placement {*}$args
    }
}

# Output drivers
# Hold repair may resize the buffer that drives an output into a delay cell.
# In release 2.1 it did so on 23 outputs of the result link. A delay cell's
# delay bends so sharply with load that the timing model, which interpolates
# between its table points, read those ports up to 10.5 ps late at the top
# level's load, and it drives the top level's wire weakly. With
# PORT_DRIVERS_BUFFERED set, every hold repair is followed by a buffer
# between any delay cell and the output that it drives, so that a buffer
# drives every output as in the other layouts. The delay cell stays behind
# it as the hold delay.
proc buffer_port_drivers {} {
    set block [ord::get_db_block]
    set nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match *dly* [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [$net getName]
            }
        }
    }
    foreach net $nets {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_1 -net $net -buffer_name port_driver -net_name port_driver_net
    }
    puts "output drivers: [llength $nets] outputs driven by a delay cell get a buffer"
}

if {[info exists ::env(PORT_DRIVERS_BUFFERED)]} {
    rename repair_timing grade_frozen_repair_timing
    proc repair_timing {args} {
        set result [grade_frozen_repair_timing {*}$args]
        if {"-hold" in $args} {
            buffer_port_drivers
        }
        return $result
    }
}

source $::env(STAGE_SCRIPT)
