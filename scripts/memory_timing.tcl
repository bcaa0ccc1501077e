# Clock arrival at each memory and the worst slack of its paths, by corner

set_thread_count $::env(FLOW_THREADS)
read_db $::env(INPUT_DB)

# Corners
set cell_libs $::env(CELL_LIB_DIR)
set memory_libs $::env(MEMORY_LIBS)
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
}
foreach lib $memory_libs {
    read_liberty $lib
}
define_scene slow -liberty [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$memory_libs]
define_scene typical -liberty [list $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib {*}$memory_libs]
define_scene fast -liberty [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$memory_libs]
foreach scene {slow typical fast} {
    read_spef -corner $scene $::env(SPEF_PREFIX)$scene.spef
}

# Functional mode, as in operation
set ::clock_tree_built 1
set ::scan_en_free 0
read_sdc $::env(SDC_FILE)

proc arrival {pin scene} {
    tee -quiet -variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [format %.3f [expr {($early + $late) / 2.0}]]
    }
    error "no clk_core arrival at $pin in $scene"
}

proc worst_slack {direction pins delay scene} {
    tee -quiet -variable text [list report_checks $direction $pins -path_delay $delay -scene $scene \
        -format end -group_path_count 1 -digits 3]
    set slacks [regexp -all -inline {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text]
    if {[llength $slacks] == 0} {
        error "no $delay path $direction the memory in $scene"
    }
    return [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
}

set report [open $::env(REPORT_FILE) w]
# The gate enable columns hold the setup and hold slack into the memory's
# clock gate, where it has one.
set columns "%-38s %7s %7s %7s  %7s %7s %7s %7s  %7s %7s %7s %7s  %7s %7s %7s %7s"
puts $report [format $columns memory clk_ss clk_tt clk_ff in_s_ss in_s_ff in_h_ss in_h_ff \
    out_s_ss out_s_ff out_h_ss out_h_ff en_s_ss en_s_ff en_h_ss en_h_ff]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set inputs [get_pins -quiet "$name/csb0 $name/web0 $name/addr0* $name/din0*"]
    set outputs [get_pins $name/dout0*]
    set row [list $name [arrival $name/clk0 slow] [arrival $name/clk0 typical] [arrival $name/clk0 fast]]
    foreach {delay scene} {max slow max fast min slow min fast} {
        lappend row [worst_slack -to $inputs $delay $scene]
    }
    foreach {delay scene} {max slow max fast min slow min fast} {
        lappend row [worst_slack -from $outputs $delay $scene]
    }
    set gate [[ord::get_db_block] findInst [regsub {u_macro$} $name u_macro_clock_gate.u_cell]]
    foreach {delay scene} {max slow max fast min slow min fast} {
        if {$gate eq "NULL"} {
            lappend row -
        } else {
            lappend row [worst_slack -to [get_pins [$gate getName]/GATE] $delay $scene]
        }
    }
    puts $report [format $columns {*}$row]
}
close $report
puts [read [open $::env(REPORT_FILE)]]
