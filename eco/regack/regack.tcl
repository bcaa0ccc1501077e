# reg_ack clear changed on a routed database, and its nets routed again
# Only the nets whose pins changed are routed again, so every other clock
# net keeps its wires. The database and lists take the names of the other
# ECOs.

set stage regack
set input_db $::env(START_DB)
source [file join [file dirname [info script]] .. setup.tcl]

# Places in the start layout
set file [open $results_dir/frozen_places.txt w]
foreach inst [$block getInsts] {
    puts $file "[$inst getName] [$inst getLocation] [$inst getOrient]"
}
close $file

# Supply connections
# A database read from a DEF, as the 1.3 layout is, has none, and the fill
# of the finish stage needs them.
if {[llength [$block getGlobalConnects]] == 0} {
    add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
}

# New clear and its synchronizer
source [file join [file dirname [info script]] .. deselect deselect_memories.tcl]
source [file join [file dirname [info script]] regack_clear.tcl]
lassign [add_regack_clear $block sky130_fd_sc_hd__sdfrtp_1] added removed register flops nets
puts "reg_ack clear: [llength $added] cells added ([join $added {, }]), [llength $removed] removed\
    ([join $removed {, }])"
puts "register [$register getName] at [$register getLocation]"

# Scan
lassign [stitch_regack_flops $block $register $flops [read_chain_report $::env(CHAIN_REPORT)]] chains stitched
write_chain_report $chains $reports_dir/scan_chains.rpt
lappend nets {*}$stitched
set nets [lsort -unique $nets]
foreach chain $chains {
    puts "chain [lindex $chain 0] [lindex $chain 1] [lindex $chain 2]"
}
puts "nets routed again: [join $nets {, }]"

# Placement beside the register
# Fill comes out to open the rows and goes back in the finish stage.
remove_fillers
set changed [dict create]
foreach name $added {
    set inst [$block findInst $name]
    $inst setLocation {*}[$register getLocation]
    $inst setPlacementStatus PLACED
    dict set changed $name 1
}
global_connect
legalize_changed $changed

# Routing
global_route -start_incremental
foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports_dir/congestion_regack.rpt
detailed_route -output_drc $reports_dir/regack_drc.rpt -droute_end_iter 64 -verbose 1

set file [open $results_dir/swap_changed.txt w]
puts $file [join $added "\n"]
close $file
set file [open $results_dir/swap_removed.txt w]
puts $file [join $removed "\n"]
close $file
set file [open $results_dir/regack_nets.txt w]
puts $file [join $nets "\n"]
close $file

write_db $results_dir/eco_1_swap.odb
set summary [open $reports_dir/regack_route_summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [llength $removed]"
puts $summary "nets_routed_again [llength $nets]"
puts $summary "router_violations [detailed_route_num_drvs]"
close $summary

# Timing on the updated rules
extract_corners $results_dir/eco_1_swap
report_stage regack
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/regack_electrical.rpt
foreach {scene kind} {slow max fast min} {
    report_checks -path_delay $kind -scene $scene -to [$register getName]/D -digits 3 \
        >> $reports_dir/regack_register_paths.rpt
    report_checks -path_delay $kind -scene $scene -to [$register getName]/RESET_B -digits 3 \
        >> $reports_dir/regack_register_paths.rpt
}
