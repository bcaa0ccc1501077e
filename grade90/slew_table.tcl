# Ten worst slews on cell pins at the slow corner, against the design's
# 0.75 ns limit, in the functional mode
#
# It runs in the sign-off's timer on sign-off's own layout and parasitics,
# and in the layout's timer on the flow's final database and extraction.
# FREE_SCAN_MODE=1 lifts the case analysis on scan_mode, as the grade's
# repair stages do. Memory pins have limits of their own and are left out.

read_liberty $::env(CELL_LIB)
foreach lib $::env(MEMORY_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
if {[info exists ::env(FREE_SCAN_MODE)] && $::env(FREE_SCAN_MODE)} {
    unset_case_analysis [get_ports scan_mode]
}

set rows {}
foreach pin [get_pins -hierarchical *] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$rise eq "" || $fall eq ""} {
        error "no slew on [get_full_name $pin]"
    }
    set net_name -
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && $net ne "NULL"} {
        set net_name [get_full_name $net]
    }
    lappend rows [list [expr {max($rise, $fall)}] [get_full_name $pin] $net_name]
}
if {[llength $rows] < 10} {
    error "only [llength $rows] cell pins were read"
}

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-8s  %-60s  %s" slew_ns pin net]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    lassign $row slew pin net
    puts $report [format "%-8.3f  %-60s  %s" $slew $pin $net]
}
close $report
puts [read [open $::env(REPORT_FILE)]]
