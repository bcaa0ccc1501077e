# Memory deselect added to the 1.1 routed database, stitched, legalized and
# routed
# The database and lists are written under the names that the ECO's repair
# and finish stages read, so that those stages run here unchanged.

set stage deselect
set input_db $::env(START_DB)
source [file join [file dirname [info script]] .. setup.tcl]

# Places in the 1.1 layout
set file [open $results_dir/frozen_places.txt w]
foreach inst [$block getInsts] {
    puts $file "[$inst getName] [$inst getLocation] [$inst getOrient]"
}
close $file

# Registers and enables
source [file join [file dirname [info script]] deselect_memories.tcl]
lassign [add_memory_deselect $block sky130_fd_sc_hd__sdfxtp_1] added removed registers
puts "memory deselect: [llength $added] cells added, [llength $removed] enables removed"
foreach register $registers {
    set clock_net [[$register findITerm CLK] getNet]
    puts "[$register getName] clocked by [$clock_net getName] from [[net_driver $clock_net] getName]"
}

# Chains
lassign [stitch_new_registers $block $registers [read_chain_report $::env(CHAIN_REPORT)]] chains rejoined
write_chain_report $chains $reports_dir/scan_chains.rpt
set file [open $results_dir/scan_rejoined.txt w]
foreach link $rejoined {
    puts $file [join $link " "]
}
close $file
foreach chain $chains {
    puts "chain [lindex $chain 0] [lindex $chain 1] [lindex $chain 2]"
}
foreach link $rejoined {
    lassign $link chain register previous next net cost
    puts [format "chain %s: %s between %s and %s, %.1f um of added wire" $chain $register $previous $next \
        [expr {max(0.0, $cost)}]]
}
global_connect

# Legalization and routing of the new cells
# Fill comes out to open the rows and goes back in the finish stage. The
# new registers' nets include both halves of every scan link they split.
remove_fillers
global_route -start_incremental
set changed [dict create]
foreach name $added {
    dict set changed $name 1
}
legalize_changed $changed
set unrouted [unroute_nets_of $changed]
puts "nets routed again: $unrouted"
global_route -end_incremental -congestion_report_file $reports_dir/congestion_deselect.rpt
detailed_route -output_drc $reports_dir/deselect_drc.rpt -droute_end_iter 64 -verbose 1

set file [open $results_dir/swap_changed.txt w]
puts $file [join $added "\n"]
close $file
set file [open $results_dir/swap_removed.txt w]
puts $file [join $removed "\n"]
close $file

write_db $results_dir/eco_1_swap.odb
set summary [open $reports_dir/deselect_route_summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "enables_removed [llength $removed]"
puts $summary "nets_routed_again $unrouted"
puts $summary "router_violations [detailed_route_num_drvs]"
close $summary

# Timing on the updated rules
extract_corners $results_dir/eco_1_swap
report_stage deselect
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/deselect_electrical.rpt
