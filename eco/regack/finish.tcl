# Electrical repair of the changed nets, antennas, fill and the final views
# The ECO's repair stage pads every endpoint that meets hold narrowly, all
# over the block. Here timing is repaired only where it fails, so that the
# cells away from the change keep their places and sizes.

set stage finish
set input_db $::env(ECO_RESULTS_DIR)/eco_1_swap.odb
source [file join [file dirname [info script]] .. setup.tcl]
foreach scene {slow typical fast} {
    read_spef -corner $scene $results_dir/eco_1_swap_$scene.spef
}

proc worst_slack {kind} {
    set worst 1.0
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::worst_slack_scene $scene $kind])}]
    }
    return $worst
}

proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return $states
}

# Repair
# Slew, load and fanout with the ECO's 10% slew margin, then setup and hold
# with no margin, each only if it fails.
set before [cell_states]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
if {[worst_slack max] < 0} {
    repair_timing -setup -setup_margin 0
}
unset_case_analysis [get_ports scan_en]
if {[worst_slack min] < 0} {
    repair_timing -hold -hold_margin 0
}

set changed [dict create]
dict for {name now} [cell_states] {
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        dict set changed $name 1
    }
}
puts "cells added, resized or moved: [dict size $changed] ([join [dict keys $changed] {, }])"

# Routing of the repaired nets
# A clock net keeps its wires, so a clock pin on a changed cell is an error.
dict for {name unused} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            error "repair changed $name on clock net [$net getName]"
        }
    }
}
legalize_changed $changed
set unrouted [unroute_nets_of $changed]
global_route -end_incremental -congestion_report_file $reports_dir/congestion_finish.rpt
detailed_route -output_drc $reports_dir/finish_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas
# Diodes are added and routed in up to three rounds.
set diodes [dict create]
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $reports_dir/antenna_finish_$round.rpt] == 0} {
        break
    }
    set present [cell_states]
    global_route -start_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    foreach inst [$block getInsts] {
        if {![dict exists $present [$inst getName]]} {
            dict set diodes [$inst getName] 1
        }
    }
    legalize_changed $diodes
    unroute_nets_of $diodes
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/finish_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fill
filler_placement sky130_fd_sc_hd__fill_*
check_placement -verbose -report_file_name $reports_dir/check_placement_final.rpt
global_connect

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    error "$open_pins supply pins are unconnected"
}

# Start cells that moved or were removed
# Sign-off holds every other cell of the start layout to its place.
set frozen_places [dict create]
foreach line [split [read_list $results_dir/frozen_places.txt] "\n"] {
    if {$line ne ""} {
        dict set frozen_places [lindex $line 0] [lrange $line 1 end]
    }
}
set moved {}
foreach name [concat [dict keys $changed] [dict keys $diodes]] {
    if {[dict exists $frozen_places $name]} {
        set inst [$block findInst $name]
        if {"[$inst getLocation] [$inst getOrient]" ne [dict get $frozen_places $name]} {
            lappend moved $name
        }
    }
}
set file [open $results_dir/finish_changed.txt w]
puts $file [join [concat [dict keys $changed] [dict keys $diodes]] "\n"]
close $file
set exceptions [concat [read_list $results_dir/swap_removed.txt] $moved]
set sinks {}
foreach name [read_list $results_dir/swap_changed.txt] {
    if {[[$block findInst $name] findITerm CLK] ne "NULL"} {
        lappend sinks $name
    }
}
set file [open $results_dir/frozen_except.toml w]
puts $file "# Start cells that the ECO moved or removed, and its new flops on reg_ack's"
puts $file "# leaf clock net, written by eco/regack/finish.tcl"
puts $file "\[frozen\]"
puts $file "except = \["
foreach name [concat $exceptions $sinks] {
    puts $file "    \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $file "\]"
close $file

set summary [open $reports_dir/finish_route_summary.txt w]
puts $summary "cells_changed [dict size $changed]"
puts $summary "nets_routed_again $unrouted"
puts $summary "diodes_added [dict size $diodes]"
puts $summary "cells_moved_or_removed [llength $exceptions]"
puts $summary "new_clock_sinks [llength $sinks]"
puts $summary "router_violations [detailed_route_num_drvs]"
puts $summary "antenna_violations [check_antennas -report_file $reports_dir/antenna_final.rpt]"
close $summary
puts [read [open $reports_dir/finish_route_summary.txt]]

# Final views
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
extract_corners $results_dir/kgeo

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_electrical.rpt
report_stage final
report_checks -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
    > $reports_dir/final_setup_endpoints.rpt
