# Clock latency and skew by mode and corner, and a check for missing trees

set stage clock_report
set ::clock_tree_built 1
set input_db $::env(INPUT_DB)
source [file join [file dirname [info script]] .. flow setup.tcl]
set block [ord::get_db_block]
set constraints_dir [file join [file dirname [info script]] .. constraints]

# The 90 MHz grade reads its own mode files (SDC_PREFIX=kgeo_90_).
set sdc_prefix kgeo_
if {[info exists ::env(SDC_PREFIX)]} {
    set sdc_prefix $::env(SDC_PREFIX)
}

# Corners
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set memory_libs [lmap master $sram_masters {file join $kit_dir ${master}_TT_1p8V_25C.lib}]
read_liberty $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
define_scene slow -liberty [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$memory_libs]
define_scene typical -liberty [list $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib {*}$memory_libs]
define_scene fast -liberty [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$memory_libs]
set scenes {slow typical fast}

# Parasitics
# The routed design comes with one extracted SPEF a corner. A database
# without them is timed on placement estimates.
if {[info exists ::env(SPEF_PREFIX)]} {
    foreach scene $scenes {
        read_spef -corner $scene $::env(SPEF_PREFIX)$scene.spef
    }
} else {
    estimate_parasitics -placement
}

# Clock networks
# Each clock is traced from its port through buffers, inverters and clock
# gates. A register or memory whose clock pin no buffer or inverter separates
# from the port has no tree.
proc lib_cell {inst} {
    return [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
}

proc trace_clock {port} {
    set sinks {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                lappend sinks [list [$inst getName]/$pin $depth memory]
                continue
            }
            set cell [lib_cell $inst]
            if {$cell eq ""} {
                continue
            }
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            } elseif {[get_property $cell is_clock_gate]} {
                if {$pin eq "CLK"} {
                    lappend queue [list [[$inst findITerm GCLK] getNet] $depth]
                }
            } elseif {[get_property $cell is_sequential] && $pin eq "CLK"} {
                lappend sinks [list [$inst getName]/$pin $depth register]
            }
        }
    }
    return $sinks
}

# Latency of a clock pin in one scene, midway between early and late
proc latency {pin clock scene} {
    tee -quiet -variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc slew {pin scene} {
    tee -quiet -variable text [list report_slews -scenes $scene -digits 6 [get_pins $pin]]
    set worst 0.0
    foreach {match early late} [regexp -all -inline {[\^v] ([0-9.]+):([0-9.]+)} $text] {
        set worst [expr {max($worst, $early, $late)}]
    }
    return $worst
}

set report [open $reports_dir/clock_report.txt w]
set failures 0
array set clock_sinks {}
foreach clock {clk_core clk_reg} {
    set sinks [trace_clock $clock]
    set clock_sinks($clock) $sinks
    set registers [llength [lsearch -all -index 2 $sinks register]]
    set memories [llength [lsearch -all -index 2 $sinks memory]]
    set bare [lsearch -all -inline -index 1 -integer $sinks 0]
    puts $report [format "tree %s: %d registers, %d memory clock pins, depth %d to %d" $clock \
        $registers $memories [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}] 99] \
        [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}] 0]]
    if {$registers == 0} {
        puts $report "FAIL $clock reaches no register"
        incr failures
    } elseif {[llength $bare] > 0} {
        puts $report "FAIL $clock has no clock tree: [llength $bare] clock pins hang on its port, such as [lindex $bare 0 0]"
        incr failures
    }
}
puts $report ""

# Latency and skew by mode and corner
# Skew is the spread of the register latencies, gates and memories aside.
# The memories' latency is given on its own, since their read data is taken
# on the falling edge.
puts $report [format "%-6s %-9s %-8s %6s %8s %8s %8s %8s %9s %8s %8s" mode clock corner \
    sinks min_ns mean_ns max_ns skew_ns slew_max_ns mem_min mem_max]
foreach mode {func shift} {
    if {$mode eq "func"} {
        set ::scan_en_free 0
    }
    read_sdc [file join $constraints_dir $sdc_prefix$mode.sdc]
    foreach clock {clk_core clk_reg} {
        foreach scene $scenes {
            set register_latencies {}
            set memory_latencies {}
            set worst_slew 0.0
            foreach sink $clock_sinks($clock) {
                lassign $sink pin depth kind
                set value [latency $pin $clock $scene]
                if {$value eq ""} {
                    continue
                }
                if {$kind eq "memory"} {
                    lappend memory_latencies $value
                } else {
                    lappend register_latencies $value
                    set worst_slew [expr {max($worst_slew, [slew $pin $scene])}]
                }
            }
            if {[llength $register_latencies] == 0} {
                puts $report "FAIL $clock reaches no timed register in $mode at $scene"
                incr failures
                continue
            }
            set low [tcl::mathfunc::min {*}$register_latencies]
            set high [tcl::mathfunc::max {*}$register_latencies]
            set mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
            set memory_low [expr {[llength $memory_latencies] ? [format %.3f [tcl::mathfunc::min {*}$memory_latencies]] : "-"}]
            set memory_high [expr {[llength $memory_latencies] ? [format %.3f [tcl::mathfunc::max {*}$memory_latencies]] : "-"}]
            puts $report [format "%-6s %-9s %-8s %6d %8.3f %8.3f %8.3f %8.3f %9.3f %8s %8s" $mode $clock $scene \
                [llength $register_latencies] $low $mean $high [expr {$high - $low}] $worst_slew \
                $memory_low $memory_high]
        }
    }
}
close $report
puts [read [open $reports_dir/clock_report.txt]]
if {$failures > 0} {
    error "$failures clock check(s) failed, see $reports_dir/clock_report.txt"
}
