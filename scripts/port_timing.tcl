# Port timing of the routed kgeo, flat, in the terms of its Liberty model

read_db $::env(INPUT_DB)
read_liberty $::env(CELL_LIB)
foreach library $::env(MEMORY_LIBS) {
    read_liberty $library
}

# Constraints without port delays
# Each port keeps the clock of its SDC delay, but the delay becomes 0 from
# that clock's edge at the port. The required time of an input then reads as
# its setup and hold constraint, and the arrival at an output as its
# clock-to-output delay, as in the model.
set report_file $::env(REPORT_FILE)
set sdc_file [open $::env(SDC_FILE)]
set lines [split [read $sdc_file] "\n"]
close $sdc_file
set kept {}
set port_clocks [dict create]
set delay_pattern {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$}
foreach line $lines {
    if {[regexp $delay_pattern $line -> kind clock port]} {
        if {!([dict exists $port_clocks $port] && $clock in [dict get $port_clocks $port clocks])} {
            dict lappend port_clocks $port clocks $clock
        }
        dict set port_clocks $port kind $kind
    } else {
        lappend kept $line
    }
}
if {[dict size $port_clocks] == 0} {
    error "no port delays found in $::env(SDC_FILE)"
}
set base_sdc [file rootname $report_file]_base.sdc
set base_file [open $base_sdc w]
puts $base_file [join $kept "\n"]
close $base_file
read_sdc $base_sdc

read_spef $::env(SPEF_FILE)

dict for {port entry} $port_clocks {
    foreach clock [dict get $entry clocks] {
        set_[dict get $entry kind]_delay 0 -clock $clock -add_delay [get_ports $port]
    }
}

# The model leaves clock uncertainty to the top level, so it is taken off
# here too.
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}

# Required and arrival times
# Each line of report_required and report_arrival reads
# "(CLOCK ^) r EARLY:LATE f EARLY:LATE". Setup is the capture period less
# the late required time, hold the early required time.
proc report_ports {report port_clocks kind} {
    dict for {port entry} $port_clocks {
        if {[dict get $entry kind] ne $kind} {
            continue
        }
        set command [expr {$kind eq "input" ? "report_required" : "report_arrival"}]
        set text ""
        tee -quiet -variable text [list $command -digits 5 [get_ports $port]]
        set found 0
        foreach {- clock rise_early rise_late fall_early fall_late} \
            [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
            if {$clock ni [dict get $entry clocks]} {
                continue
            }
            set period [get_property [get_clocks $clock] period]
            foreach edge {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
                if {![string is double -strict $early] || ![string is double -strict $late]} {
                    continue
                }
                if {$kind eq "input"} {
                    puts $report [format "%s setup %s %s - %.5f" $port $clock $edge [expr {$period - $late}]]
                    puts $report [format "%s hold %s %s %.5f -" $port $clock $edge $early]
                } else {
                    puts $report [format "%s clock_to_output %s %s %.5f %.5f" $port $clock $edge $early $late]
                }
                incr found
            }
        }
        if {$found == 0} {
            puts $report "$port untimed"
        }
    }
}

set report [open $report_file w]
puts $report "# port kind clock edge early late (ns)"
report_ports $report $port_clocks input

# The model's clock-to-output delays carry no derate, though its constraints
# do, so the outputs are timed without one.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_ports $report $port_clocks output
close $report
