# Last repair round, antennas, fill and the ECO's final views

set stage finish
set input_db $::env(ECO_RESULTS_DIR)/eco_2_repair.odb
source [file join [file dirname [info script]] setup.tcl]
foreach scene {slow typical fast} {
    read_spef -corner $scene $results_dir/eco_2_repair_$scene.spef
}

# Last repair round
# Buffers that the repair stage adds are judged on estimated wires. Once
# routed, a few of them drive more than the limits allow, so slew, load and
# timing are repaired once more on the extracted wires.
lassign [repair_round finish] changed unrouted

# Antennas
# Nets routed again can break the antenna rule anew. Diodes are added and
# routed in up to three rounds.
set diodes [dict create]
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $reports_dir/antenna_finish_$round.rpt]
    if {$antennas == 0} {
        break
    }
    set present [dict create]
    foreach inst [$block getInsts] {
        dict set present [$inst getName] 1
    }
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
# Plain fill cells only, as in the frozen layout.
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

# Changed cells that moved or were removed
# The sign-off configuration holds every other cell of the frozen layout to
# its place. These lists, from each stage's own changes, are written as the
# exceptions that it includes, by their full names.
set file [open $results_dir/finish_changed.txt w]
puts $file [join [concat [dict keys $changed] [dict keys $diodes]] "\n"]
close $file
set frozen_places [dict create]
foreach line [split [read_list $results_dir/frozen_places.txt] "\n"] {
    if {$line ne ""} {
        dict set frozen_places [lindex $line 0] [lrange $line 1 end]
    }
}
set moved [dict create]
foreach stage_list {swap_changed repair_changed finish_changed} {
    foreach name [read_list $results_dir/$stage_list.txt] {
        if {![dict exists $frozen_places $name] || [dict exists $moved $name]} {
            continue
        }
        set inst [$block findInst $name]
        if {"[$inst getLocation] [$inst getOrient]" ne [dict get $frozen_places $name]} {
            dict set moved $name 1
        }
    }
}
set exceptions [concat [read_list $results_dir/swap_removed.txt] [dict keys $moved]]
set file [open $results_dir/frozen_except.toml w]
puts $file "# Cells that the ECO changed and that moved or were removed, written by eco/finish.tcl"
puts $file "\[frozen\]"
puts $file "except = \["
foreach name $exceptions {
    puts $file "    \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $file "\]"
close $file

set summary [open $reports_dir/finish_route_summary.txt w]
puts $summary "cells_changed [dict size $changed]"
puts $summary "cells_moved_or_removed [llength $exceptions]"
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
