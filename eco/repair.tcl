# Setup, slew and hold repair on the extracted ECO layout, then a routing round

set stage repair
set input_db $::env(ECO_RESULTS_DIR)/eco_1_swap.odb
source [file join [file dirname [info script]] setup.tcl]
foreach scene {slow typical fast} {
    read_spef -corner $scene $results_dir/eco_1_swap_$scene.spef
}

lassign [repair_round repair] changed unrouted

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
report_stage repair
