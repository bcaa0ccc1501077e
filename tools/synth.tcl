# gatesyn tools/synth.tcl OUT_DIR LANES THREADS SDC RTL_FILE...
lassign $argv out_dir lanes threads sdc
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $threads

# Libraries
# The slow corner comes first, since the first library sets the units. The
# memories' typical views follow it.
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
} {
    read_liberty $pdk/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}

# Without the technology LEF the wire estimate falls back on the library's
# wire load model, which overstates the wires of a block this size badly.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef

# Cells
# Scan flops are swapped in after the floorplan, so synthesis maps plain ones.
set_dont_use {
    sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
}

# Registers
# Every register of the RTL keeps its name and its polarity, so the netlist
# can be matched to the RTL register by register. The clock gates that the
# RTL instantiates stay as they are, and no others are inferred.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Hierarchy
# The units keep their place in the names of the flat netlist, for cell
# counts by unit and for placement regions. Logic is still optimised across
# their borders.
set_keep_hierarchy -all -across

read_rtl -top kgeo -parameter LANES=$lanes $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Units for the reports: every module instance of the top, and each solver
# lane apart from the dispatcher that holds it
set units {}
set lanes {}
foreach inst [get_cells * -filter "is_hierarchical == true"] {
    lappend units [get_full_name $inst]
}
foreach inst [get_cells -hierarchical * -filter "is_hierarchical == true"] {
    if {[get_property $inst ref_name] eq "kgeo_solver_lane"} {
        lappend lanes [get_full_name $inst]
    }
}
set units [lsort -decreasing [concat $units $lanes]]

# Lane reserve
# The kit update removes the cells that the lane compressors use most and
# adds wire capacitance, so the lanes' own paths are built 0.6 ns short of
# the period. A synthesis on the updated kit itself sees both, and sets
# LANE_RESERVE_NS to 0.
set lane_reserve 0.6
if {[info exists ::env(LANE_RESERVE_NS)]} {
    set lane_reserve $::env(LANE_RESERVE_NS)
}
set lane_registers {}
foreach register [all_registers] {
    set name [get_full_name $register]
    foreach lane $lanes {
        if {[string first $lane/ $name] == 0} {
            lappend lane_registers $register
        }
    }
}
if {$lane_reserve > 0} {
    set_path_margin $lane_reserve -from $lane_registers -to $lane_registers
}

proc unit_of {name} {
    foreach unit $::units {
        if {[string first $unit/ $name] == 0} {
            return $unit
        }
    }
    return kgeo
}

synthesize -effort high -stages $out_dir/stages

# Netlist and reports
write_netlist -flat -paths $out_dir/kgeo.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
report_checks -path_count 100000 -format end > $out_dir/endpoints.txt

# Standard cells, their area and the worst setup endpoint by unit
set counts [dict create]
set areas [dict create]
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        continue
    }
    set unit [unit_of [get_full_name $cell]]
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
}

set worst [dict create]
set endpoint_file [open $out_dir/endpoints.txt]
foreach line [split [read $endpoint_file] "\n"] {
    if {[regexp {^Endpoint (\S+), slack ([-+0-9.eE]+)} $line -> endpoint slack]} {
        set unit [unit_of $endpoint]
        if {![dict exists $worst $unit]} {
            dict set worst $unit [list $endpoint $slack]
        }
    }
}
close $endpoint_file

set unit_file [open $out_dir/units.tsv w]
puts $unit_file "unit\tcells\tarea_um2\tworst_slack_ns\tworst_endpoint"
foreach unit [lsort [dict keys $counts]] {
    lassign {- -} endpoint slack
    if {[dict exists $worst $unit]} {
        lassign [dict get $worst $unit] endpoint slack
    }
    puts $unit_file [format "%s\t%d\t%.1f\t%s\t%s" $unit [dict get $counts $unit] [dict get $areas $unit] $slack $endpoint]
}
close $unit_file

report_checks -path_count 3 > $out_dir/paths.txt
dict for {unit found} $worst {
    report_checks -to [lindex $found 0] >> $out_dir/paths.txt
}
