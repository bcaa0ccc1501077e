# Frozen routed database timed with the updated kit's extraction rules

set input_db $::env(INPUT_DB)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir
set_thread_count $::env(FLOW_THREADS)
read_db $input_db

# Corners
# The frozen netlist still holds withdrawn cells, so the cells are timed with
# the kit's own Liberty. Only the wires take the updated rules.
set cell_libs $::env(CELL_LIB_DIR)
set memory_libs [glob $::env(KIT_DIR)/*_TT_1p8V_25C.lib]
foreach lib [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$memory_libs] {
    read_liberty $lib
}
define_scene slow -liberty [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$memory_libs]
define_scene fast -liberty [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$memory_libs]
set ::clock_tree_built 1
set ::scan_en_free 0
read_sdc $::env(SDC_FILE)

# Extraction
foreach {scene rc} {slow max fast min} {
    extract_parasitics -ext_model_file $::env(RCX_DIR)/rules.openrcx.sky130A.$rc.calibre
    write_spef $reports_dir/$::env(LABEL)_$scene.spef
}
foreach scene {slow fast} {
    read_spef -corner $scene $reports_dir/$::env(LABEL)_$scene.spef
}

# Reports
source [file join [file dirname [info script]] summary.tcl]
write_summary $reports_dir/$::env(LABEL)_summary.txt
report_checks -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $reports_dir/$::env(LABEL)_setup_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    > $reports_dir/$::env(LABEL)_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/$::env(LABEL)_electrical.rpt

# Worst setup slack of every endpoint, for the slack by unit
report_checks -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
    > $reports_dir/$::env(LABEL)_setup_endpoints.rpt

# Setup slack at each input of the AOI and OAI cells that the swap stage
# can split, from which it decides where a gate can stand ahead of them
set splittable {a22oi_1 o22ai_1 a221oi_1 o221ai_1 a2bb2oi_1 o2bb2ai_1}
set file [open $reports_dir/$::env(LABEL)_input_slack.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    if {$master ni $splittable} {
        continue
    }
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    set line [list [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [[$iterm getMTerm] getName]
            set slack [get_property [get_pins $name/$pin] slack_max]
            lappend line $pin [expr {$slack eq "INF" ? 1000 : [format %.3f $slack]}]
        }
    }
    puts $file $line
}
close $file
