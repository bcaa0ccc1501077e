# Setup, slew and hold repair on the extracted ECO layout, then a routing round

set stage repair
set input_db $::env(ECO_RESULTS_DIR)/eco_1_swap.odb
source [file join [file dirname [info script]] setup.tcl]
foreach scene {slow typical fast} {
    read_spef -corner $scene $results_dir/eco_1_swap_$scene.spef
}

# Cells as they stand before repair, which may resize, add and move them
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# Repair
# Margins as in the frozen finish stage: 10% of slew, 100 ps of setup and
# 50 ps of hold, for the nets that are routed again. scan_en is free during
# the slew repair because sign-off holds its buffer tree to the limit too.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.1
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05

set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        dict set changed $name 1
    }
}
puts "cells added, resized or moved: [dict size $changed]"
legalize_changed $changed
set unrouted [unroute_nets_of $changed]
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair.rpt
detailed_route -output_drc $reports_dir/repair_drc.rpt -droute_end_iter 64 -verbose 1

set file [open $results_dir/repair_changed.txt w]
puts $file [join [dict keys $changed] "\n"]
close $file
write_db $results_dir/eco_2_repair.odb
set summary [open $reports_dir/repair_route_summary.txt w]
puts $summary "cells_changed [dict size $changed]"
puts $summary "nets_routed_again $unrouted"
puts $summary "router_violations [detailed_route_num_drvs]"
puts $summary "antenna_violations [check_antennas -report_file $reports_dir/antenna_repair.rpt]"
close $summary
puts [read [open $reports_dir/repair_route_summary.txt]]

# Timing on the updated rules
extract_corners $results_dir/eco_2_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/repair_electrical.rpt
set ::scan_en_free 0
read_constraints $reports_dir/sdc_read_repair_final.log
write_summary $reports_dir/repair_summary.txt
report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $reports_dir/repair_setup_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 3 > $reports_dir/repair_hold_paths.rpt
