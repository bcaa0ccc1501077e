# Clock trees of the 90 MHz grade, timing repair at the slow and fast corners,
# detailed placement

set stage cts
set input_db $::env(RESULTS_DIR)/4_place.odb
source flow/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# Corners
# setup.tcl loads the slow corner. The fast one joins it here, with the
# memories' typical views in both, and the constraints are read again so that
# every scene has them.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set memory_libs [lmap master $sram_masters {file join $kit_dir ${master}_TT_1p8V_25C.lib}]
read_liberty $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
define_scene slow -liberty [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$memory_libs]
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
read_constraints $reports_dir/sdc_read_cts_scenes.log

# Clock trees
# The leaves aim at 140 ps at the slow corner, below the libraries' 163 ps,
# which came out at 151 ps at the typical corner once routed, against a
# limit of 150 ps. The aim is taken back to the design's limit afterwards.
estimate_parasitics -placement
set_max_transition 0.14 -clock_path [all_clocks]
clock_tree_synthesis
set_max_transition 0.75 -clock_path [all_clocks]
report_cts -out_file $reports_dir/cts.rpt

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $reports_dir/sdc_read_cts.log
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports_dir/cts_skew.rpt

# Setup repair
# scan_en is held at 0 as in operation. Left free, its input budget on
# clk_reg reads as a crossing into every core flop.
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]

# Hold repair at both corners
# scan_en is free here, so the chain links get hold repair too. The margin
# covers the gap between these estimates and the extracted wires of sign-off.
repair_timing -hold -hold_margin 0.15

detailed_placement
check_placement -verbose -report_file_name $reports_dir/check_placement_cts.rpt

# Summary
# Setup is read in the functional mode, hold with scan_en free as repaired.
estimate_parasitics -placement
set summary [open $reports_dir/cts_summary.txt w]
foreach scene [sta::scenes] {
    puts $summary [format "hold_wns_%s_ns %.3f" [$scene name] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
set_case_analysis 0 [get_ports scan_en]
set slow [sta::find_scene slow]
puts $summary [format "setup_wns_slow_ns %.3f" [expr {[sta::worst_slack_scene $slow max] * 1e9}]]
puts $summary [format "setup_tns_slow_ns %.3f" [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]]
close $summary
puts [read [open $reports_dir/cts_summary.txt]]
report_checks -path_delay max -scene slow -group_path_count 10 -digits 3 > $reports_dir/cts_setup_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -digits 3 > $reports_dir/cts_hold_paths.rpt

write_db $results_dir/5_cts.odb

# The clock nets and their rules as the tree left them, against which the
# clock report checks the routed design
write_def $results_dir/5_cts.def
