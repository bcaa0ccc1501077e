# Cells, area and setup endpoints by unit, on a placed or routed database

set stage unit_report
set input_db $::env(INPUT_DB)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
source flow/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4

# Units by instance name
# Cells that repair and the trees add carry no unit in their names, and are
# counted by kind.
set units {
    lane_0        {^u_dispatch\.g_lane\\?\[0\\?\]}
    lane_1        {^u_dispatch\.g_lane\\?\[1\\?\]}
    dispatch      {^u_dispatch\.}
    cordic        {^u_cordic\.}
    rotation      {^u_rotation\.}
    line_of_sight {^u_line_of_sight\.}
    attitude      {^u_attitude\.}
    register_port {^u_register_port\.}
    result        {^u_result\.}
    event_buffer  {^u_event_buffer\.}
    config        {^u_config\.}
    taps          {^TAP_}
    clock_tree    {^(clkbuf|clkload|cts)}
    hold          {^hold}
    port_buffers  {^(input|output)\d+$}
    fill          {^FILLER}
    antenna       {^ANTENNA}
}

proc unit_of_name {name} {
    foreach {label pattern} $::units {
        if {[regexp $pattern $name]} {
            return $label
        }
    }
    return ""
}

# Cells that repair rebuilt or buffered take the unit of a neighbour on
# their nets, nearest first.
set unit_of [dict create]
set pending {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
        dict set unit_of [$inst getName] $unit
    } else {
        lappend pending $inst
    }
}
for {set pass 0} {$pass < 8 && [llength $pending] > 0} {incr pass} {
    set found {}
    set left {}
    foreach inst $pending {
        set unit ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {[dict exists $unit_of $name] && [dict get $unit_of $name] ni {taps clock_tree port_buffers fill antenna}} {
                    set unit [dict get $unit_of $name]
                    break
                }
            }
            if {$unit ne ""} {
                break
            }
        }
        if {$unit ne ""} {
            lappend found [$inst getName] $unit
        } else {
            lappend left $inst
        }
    }
    foreach {name unit} $found {
        dict set unit_of $name $unit
    }
    set pending $left
}

set cells [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "other"}]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr cells $unit
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
}
set out [open $::env(AREA_FILE) w]
puts $out "unit\tcells\tarea_um2"
foreach unit [lsort [dict keys $cells]] {
    puts $out [format "%s\t%d\t%.0f" $unit [dict get $cells $unit] [dict get $areas $unit]]
}
close $out

# Setup endpoints in the functional mode
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
    > $::env(ENDPOINT_FILE)
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $::env(PATH_FILE)

# Worst path of each unit
set worst [dict create]
set file [open $::env(ENDPOINT_FILE)]
set group ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^max_delay/setup group (\S+)} $line -> group]} {
        continue
    }
    if {$group eq "asynchronous"} {
        continue
    }
    if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s+\((?:MET|VIOLATED)\)} $line -> pin slack]} {
        continue
    }
    set unit [unit_of_name $pin]
    if {$unit eq "" || ([dict exists $worst $unit] && [lindex [dict get $worst $unit] 1] <= $slack)} {
        continue
    }
    dict set worst $unit [list $pin $slack]
}
close $file
set out [open $::env(UNIT_PATH_FILE) w]
close $out
dict for {unit found} $worst {
    set pin [lindex $found 0]
    set out [open $::env(UNIT_PATH_FILE) a]
    puts $out "unit $unit"
    close $out
    report_checks -path_delay max -to [get_pins $pin] -format full -digits 3 >> $::env(UNIT_PATH_FILE)
}
