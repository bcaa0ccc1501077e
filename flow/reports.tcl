# Timing, utilization, density and congestion of the placed design

set stage reports
set ::scan_en_free 0
set input_db $::env(RESULTS_DIR)/4_place.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set summary [open $reports_dir/place_summary.txt w]

# Timing with placement parasitics
estimate_parasitics -placement
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $reports_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/electrical.rpt
puts $summary [format "setup_wns_ns %.3f" [expr {$setup_wns * 1e9}]]
puts $summary [format "setup_tns_ns %.3f" [expr {$setup_tns * 1e9}]]
puts $summary [format "hold_wns_ns %.3f" [expr {$hold_wns * 1e9}]]

# Utilization
# Cells and taps over the core that the memories leave, as the floorplan
# counts it. Fill and decap are not counted.
set cell_area 0
set macro_area 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {__(fill|decap)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary [format "cells %d" $cell_count]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Density
# Cell area over row area in 50 um bins, so the regions between the memories
# can be held to the plan's 65%.
set bin [ord::microns_to_dbu 50]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set rows [expr {([$core dy] + $bin - 1) / $bin}]
array set row_area {}
array set used_area {}
proc add_area {table x0 y0 x1 y1} {
    upvar $table area
    global bin core columns rows
    set x0 [expr {$x0 - [$core xMin]}]
    set x1 [expr {$x1 - [$core xMin]}]
    set y0 [expr {$y0 - [$core yMin]}]
    set y1 [expr {$y1 - [$core yMin]}]
    for {set column [expr {max(0, $x0 / $bin)}]} {$column <= min($columns - 1, ($x1 - 1) / $bin)} {incr column} {
        for {set row [expr {max(0, $y0 / $bin)}]} {$row <= min($rows - 1, ($y1 - 1) / $bin)} {incr row} {
            set dx [expr {min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)}]
            set dy [expr {min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)}]
            if {$dx > 0 && $dy > 0} {
                set key $column,$row
                if {![info exists area($key)]} {
                    set area($key) 0.0
                }
                set area($key) [expr {$area($key) + double($dx) * $dy}]
            }
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    add_area row_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    add_area used_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set densities {}
foreach key [array names row_area] {
    # Bins that are mostly macro or halo would read high on a sliver of rows.
    if {$row_area($key) < 0.25 * double($bin) * $bin} {
        continue
    }
    set used [expr {[info exists used_area($key)] ? $used_area($key) : 0.0}]
    lappend densities [expr {$used / $row_area($key)}]
}
set densities [lsort -real $densities]
set count [llength $densities]
puts $summary [format "density_max_pct %.1f" [expr {100.0 * [lindex $densities end]}]]
puts $summary [format "density_p95_pct %.1f" [expr {100.0 * [lindex $densities [expr {int(0.95 * ($count - 1))}]]}]]
set over 0
foreach density $densities {
    if {$density > 0.65} {
        incr over
    }
}
puts $summary [format "density_bins_over_65_pct %d of %d" $over $count]

# Congestion
# A trial global route gives the overflow and the timing on routed wires.
# The database keeps no routes from here.
global_route -allow_congestion -congestion_report_file $reports_dir/congestion.rpt \
    -verbose
estimate_parasitics -global_routing
puts $summary [format "setup_wns_grt_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "setup_tns_grt_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

close $summary
puts [read [open $reports_dir/place_summary.txt]]
