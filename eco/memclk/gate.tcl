# Memory clock gates added to the ECO's routed database, legalized and routed
# The database and lists are written under the names that the ECO's repair
# and finish stages read, so that those stages run here unchanged.

set stage gate
set input_db $::env(START_DB)
source [file join [file dirname [info script]] .. setup.tcl]

# Places in the released layout
set file [open $results_dir/frozen_places.txt w]
foreach inst [$block getInsts] {
    puts $file "[$inst getName] [$inst getLocation] [$inst getOrient]"
}
close $file

# Gates
source [file join [file dirname [info script]] gate_memories.tcl]
lassign [add_memory_clock_gates $block sky130_fd_sc_hd__sdlclkp_1] added removed
global_connect
puts "memory clock gates: [llength $added] cells added, [llength $removed] clock buffers removed"

# Legalization and routing of the new cells
# Fill comes out to open the rows and goes back in the finish stage.
remove_fillers
global_route -start_incremental
set changed [dict create]
foreach name $added {
    dict set changed $name 1
}
legalize_changed $changed
set unrouted [unroute_nets_of $changed]
puts "nets routed again: $unrouted"
global_route -end_incremental -congestion_report_file $reports_dir/congestion_gate.rpt
detailed_route -output_drc $reports_dir/gate_drc.rpt -droute_end_iter 64 -verbose 1

set file [open $results_dir/swap_changed.txt w]
puts $file [join $added "\n"]
close $file
set file [open $results_dir/swap_removed.txt w]
puts $file [join $removed "\n"]
close $file

write_db $results_dir/eco_1_swap.odb
set summary [open $reports_dir/gate_route_summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "clock_buffers_removed [llength $removed]"
puts $summary "nets_routed_again $unrouted"
puts $summary "router_violations [detailed_route_num_drvs]"
close $summary

# Timing on the updated rules
extract_corners $results_dir/eco_1_swap
report_stage gate
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/gate_electrical.rpt
