# Global route, repair on routed estimates, antennas, detailed route

set stage route
set input_db $::env(RESULTS_DIR)/5_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# Corners
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set memory_libs [lmap master $sram_masters {file join $kit_dir ${master}_TT_1p8V_25C.lib}]
read_liberty $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
define_scene slow -liberty [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$memory_libs]
define_scene fast -liberty [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$memory_libs]

set sdc_log $reports_dir/sdc_read_route_scenes.log
tee -quiet -file $sdc_log [list read_sdc $::env(SDC_FILE)]
set sdc_file [open $sdc_log]
set unmatched [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} [read $sdc_file]]
close $sdc_file
if {[llength $unmatched] > 0} {
    puts [join $unmatched "\n"]
    error "SDC names objects that do not exist, see $sdc_log"
}

# Overflow in tracks, from the congestion report that the global router
# writes whenever a route ends with overflow, incremental ones included
set congestion_report $reports_dir/congestion_route.rpt
proc overflow_in {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set total 0
    foreach {match count} [regexp -all -inline {congestion:(\d+)} [read $handle]] {
        incr total $count
    }
    close $handle
    return $total
}

# Global route
# No capacity is held back. Every share that we tried left overflow at the
# channel mouths (1,075 tracks at 0.25, 0.2, 0.1 and 0.1 on met1 to met4,
# 5,523 at 0.45, 0.35, 0.15 and 0.15), and the detailed router closes
# without it.
set_global_routing_layer_adjustment met1-met4 0
file delete $congestion_report
global_route -allow_congestion -verbose -congestion_report_file $congestion_report
set overflow_first [overflow_in $congestion_report]

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.15
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose -report_file_name $reports_dir/check_placement_route.rpt

# Judgement at global route
# Detailed routing starts only from a global route without overflow and with
# setup nearly met. An empty incremental update reports the overflow left on
# the guides that the router will follow.
file delete $congestion_report
global_route -start_incremental
global_route -end_incremental
set overflow [overflow_in $congestion_report]

estimate_parasitics -global_routing
set summary [open $reports_dir/grt_summary.txt w]
foreach scene [sta::scenes] {
    puts $summary [format "hold_wns_%s_ns %.3f" [$scene name] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
set_case_analysis 0 [get_ports scan_en]
set slow [sta::find_scene slow]
set setup_wns [expr {[sta::worst_slack_scene $slow max] * 1e9}]
puts $summary [format "setup_wns_slow_ns %.3f" $setup_wns]
puts $summary [format "setup_tns_slow_ns %.3f" [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]]
puts $summary "overflow_first $overflow_first"
puts $summary "overflow $overflow"
close $summary
puts [read [open $reports_dir/grt_summary.txt]]
report_checks -path_delay max -scene slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $reports_dir/grt_setup_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -digits 3 > $reports_dir/grt_hold_paths.rpt
write_db $results_dir/6_1_grt.odb

if {$overflow > 0} {
    error "global route left an overflow of $overflow tracks, see $congestion_report"
}

# Nets that start inside the channels between memories are taken round them
# on the global routes, though the detailed router finds a way through. Such
# a net of 300 um can read as 2 mm here, and the worst path up to 1.6 ns
# worse than once routed, so only a miss beyond 2 ns stops the stage.
# ROUTE_SETUP_FLOOR in the environment sets another floor for a trial.
set setup_floor -2.0
if {[info exists ::env(ROUTE_SETUP_FLOOR)]} {
    set setup_floor $::env(ROUTE_SETUP_FLOOR)
}
if {$setup_wns < $setup_floor} {
    error "setup misses by [format %.3f $setup_wns] ns at global route, more than routing can recover"
}

# Detailed route
# The iteration limit stops a route that does not converge. It then ends
# with violations left, which the summary counts.
detailed_route -output_drc $reports_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $results_dir/6_route.odb

set summary [open $reports_dir/route_summary.txt w]
puts $summary "router_violations [detailed_route_num_drvs]"
puts $summary "antenna_violations [check_antennas -report_file $reports_dir/antenna.rpt]"
close $summary
puts [read [open $reports_dir/route_summary.txt]]

# Parasitics for the repair on routed wires
# Extraction drops the router's patches, so it runs only once the database
# is written, and the repair reads these files in a session of its own.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {scene rc} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $results_dir/6_route_$scene.spef
}
