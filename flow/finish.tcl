# Repair on extracted wires, fill, final views, then extracted timing

set stage finish
set input_db $::env(RESULTS_DIR)/6_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# Corners
# The typical corner joins for the final report, where the clock slew limit
# applies.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set memory_libs [lmap master $sram_masters {file join $kit_dir ${master}_TT_1p8V_25C.lib}]
read_liberty $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
define_scene slow -liberty [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$memory_libs]
define_scene typical -liberty [list $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib {*}$memory_libs]
define_scene fast -liberty [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$memory_libs]

proc read_constraints {log} {
    tee -quiet -file $log [list read_sdc $::env(SDC_FILE)]
    set file [open $log]
    set unmatched [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} [read $file]]
    close $file
    if {[llength $unmatched] > 0} {
        puts [join $unmatched "\n"]
        error "SDC names objects that do not exist, see $log"
    }
}

proc write_summary {file} {
    set summary [open $file w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $summary [format "setup_wns_%s_ns %.3f" $name [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
        puts $summary [format "setup_tns_%s_ns %.3f" $name [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
        puts $summary [format "hold_wns_%s_ns %.3f" $name [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    close $summary
    puts [read [open $file]]
}

# Repair on extracted wires
# The global routes misjudge nets that start in the channels, so setup and
# hold are repaired once more on the routed wires, and only the nets that
# change are routed again. The wires are now extracted with sign-off's rules,
# so hold keeps only 50 ps in hand. Setup keeps 100 ps and slew 10% for the
# nets that are routed again, which came out 17 ps and 6% worse without. The
# typical corner takes the slow corner's parasitics here.
read_constraints $reports_dir/sdc_read_finish.log
read_spef -corner slow $results_dir/6_route_slow.spef
read_spef -corner typical $results_dir/6_route_slow.spef
read_spef -corner fast $results_dir/6_route_fast.spef
set_case_analysis 0 [get_ports scan_en]
write_summary $reports_dir/routed_summary.txt
unset_case_analysis [get_ports scan_en]

# scan_en is free during the slew repair, because sign-off holds its buffer
# tree to the limit too, though case analysis makes it a constant.
global_route -start_incremental
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.1
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports_dir/finish_drc.rpt -droute_end_iter 64 -verbose 1

# Fill
# Plain fill cells only. Decap cells placed after routing can break the
# spacing to wires that now run over the gaps.
filler_placement sky130_fd_sc_hd__fill_*
check_placement -verbose -report_file_name $reports_dir/check_placement_final.rpt
global_connect
check_supply_pins $block

set summary [open $reports_dir/finish_route_summary.txt w]
puts $summary "router_violations [detailed_route_num_drvs]"
puts $summary "antenna_violations [check_antennas -report_file $reports_dir/antenna_final.rpt]"
close $summary
puts [read [open $reports_dir/finish_route_summary.txt]]

# Final views
# They are written before any extraction, which drops the router's patches.
write_db $results_dir/7_final.odb
write_def $results_dir/7_final.def
write_verilog $results_dir/7_final.v

# Extracted timing
# Each corner gets the kit's rules at its own extreme, as in sign-off: the
# slow corner maximum, the typical one nominal and the fast one minimum RC.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {scene rc} {slow max typical nom fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $results_dir/kgeo_$scene.spef
}
foreach scene {slow typical fast} {
    read_spef -corner $scene $results_dir/kgeo_$scene.spef
}

# Slew, load and fanout with scan_en free, as above
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_electrical.rpt

# Timing in the functional mode, as in operation: the constraints are read
# again with scan_en held at 0, and the port budgets follow the extracted
# tree.
set ::scan_en_free 0
read_constraints $reports_dir/sdc_read_finish_final.log
write_summary $reports_dir/final_summary.txt
report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $reports_dir/final_setup_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 3 > $reports_dir/final_hold_paths.rpt
