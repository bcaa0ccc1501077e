# Outline, macros, keep-outs, pins and taps

set stage floorplan
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Outline
# A 2:1 core in which the routed cells and taps of the RTL freeze, about
# 596,000 um2, take 45% of the area that the memories leave. CORE_WIDTH and
# CORE_HEIGHT in the environment try another outline.
set core_width 2475
set core_height 1238
if {[info exists ::env(CORE_WIDTH)]} {
    set core_width $::env(CORE_WIDTH)
}
if {[info exists ::env(CORE_HEIGHT)]} {
    set core_height $::env(CORE_HEIGHT)
}
set core_margin 10

set site [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]
set core_x1 [expr {$core_x0 + [snap $core_width $site_width]}]
set core_y1 [expr {$core_y0 + [snap $core_height $row_height]}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# Macro rows
# Two rows face a central street, each listed from west to east. The upper
# row holds the even attitude slots, the even knot rows and the low height
# map, the lower row the odd ones and the high height map.
set upper_row {u_att_even u_knot_ee u_knot_eo u_height_lo}
set lower_row {u_att_odd u_knot_oe u_knot_oo u_height_hi}

set west_strip 80
set south_gap 14
set north_band 80
set halo_x 8
set halo_y 6
set mouth_depth 30

# The memories' top edges sit 0.8 um above a multiple of 6.9 um, the global
# router's cell. Other offsets have been seen to overflow at their edges.
set macro_grid 6.9
set macro_grid_offset 0.8

proc find_macro {block name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one memory named $name, found [llength $found]"
    }
    return [lindex $found 0]
}

# Port 0 sides, read from the macro's own pins
proc pin_side {master pattern} {
    set xs 0
    set ys 0
    set count 0
    foreach mterm [$master getMTerms] {
        if {![regexp $pattern [$mterm getName]]} {
            continue
        }
        set box [$mterm getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "[$master getName] has no pin matching $pattern"
    }
    set x [expr {$xs / $count / [$master getWidth]}]
    set y [expr {$ys / $count / [$master getHeight]}]
    if {abs($y - 0.5) >= abs($x - 0.5)} {
        return [expr {$y < 0.5 ? "south" : "north"}]
    }
    return [expr {$x < 0.5 ? "west" : "east"}]
}

proc orientation {flip_x flip_y} {
    return [lindex {R0 MX MY R180} [expr {$flip_x * 2 + $flip_y}]]
}

# Data faces the street, control faces the channel to the west
proc row_orientation {master row} {
    set data_side [pin_side $master {^dout0\[}]
    set control_side [pin_side $master {^csb0$}]
    if {$data_side ni {north south} || $control_side ni {east west}} {
        error "[$master getName]: port 0 data on the $data_side, control on the $control_side side"
    }
    set street_side [expr {$row eq "upper" ? "south" : "north"}]
    return [orientation [expr {$control_side eq "east"}] [expr {$data_side ne $street_side}]]
}

set upper_insts {}
set lower_insts {}
foreach name $upper_row {
    lappend upper_insts [find_macro $block $name]
}
foreach name $lower_row {
    lappend lower_insts [find_macro $block $name]
}

proc width_um {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
proc height_um {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Columns
# Both rows hold the same widths column by column. What the outline leaves
# beyond the west strip is shared by the three channels and the east channel.
set row_width 0
foreach inst $upper_insts {
    set row_width [expr {$row_width + [width_um $inst]}]
}
set channel [expr {($core_x1 - $core_x0 - $west_strip - $row_width) / 4.0}]
if {$channel < 14 + 2 * $halo_x} {
    error "channels of [format %.1f $channel] um leave rows under 14 um"
}
set column_x {}
set x [expr {$core_x0 + $west_strip}]
foreach inst $upper_insts {
    lappend column_x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
    set x [expr {$x + [width_um $inst] + $channel}]
}

# Rows
# Each row sits flush with its outer band, so the shorter memories leave the
# street wider in front of them. Every top edge is then raised onto the
# macro grid, which moves a lower memory up by less than one grid step.
proc macro_grid_above {y} {
    global macro_grid macro_grid_offset
    return [expr {ceil(($y - $macro_grid_offset) / $macro_grid - 1e-9) * $macro_grid + $macro_grid_offset}]
}
proc macro_grid_below {y} {
    global macro_grid macro_grid_offset
    return [expr {floor(($y - $macro_grid_offset) / $macro_grid + 1e-9) * $macro_grid + $macro_grid_offset}]
}

set upper_top [macro_grid_below [expr {$core_y1 - $north_band}]]
foreach inst $upper_insts x $column_x {
    set y [expr {$upper_top - [height_um $inst]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [row_orientation [$inst getMaster] upper] -exact
}
foreach inst $lower_insts x $column_x {
    set top [macro_grid_above [expr {$core_y0 + $south_gap + [height_um $inst]}]]
    set y [expr {$top - [height_um $inst]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [row_orientation [$inst getMaster] lower] -exact
}

# Macro legality
set macros [concat $upper_insts $lower_insts]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Channel mouths
# Soft blockages keep global placement out of the ends of the channels, where
# the routes into the street and the north band crowd together. The legalizer
# may still use them.
proc soft_blockage {block x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setSoft
}

set channels {}
foreach insts [list $upper_insts $lower_insts] {
    for {set i 0} {$i < [llength $insts]} {incr i} {
        set box [[lindex $insts $i] getBBox]
        set x0 [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}]
        set bottom [ord::dbu_to_microns [$box yMin]]
        set top [ord::dbu_to_microns [$box yMax]]
        if {$i + 1 < [llength $insts]} {
            set next [[lindex $insts [expr {$i + 1}]] getBBox]
            set x1 [expr {[ord::dbu_to_microns [$next xMin]] - $halo_x}]
            set bottom [expr {max($bottom, [ord::dbu_to_microns [$next yMin]])}]
            set top [expr {min($top, [ord::dbu_to_microns [$next yMax]])}]
        } else {
            set x1 $core_x1
        }
        soft_blockage $block $x0 $bottom $x1 [expr {$bottom + $mouth_depth}]
        soft_blockage $block $x0 [expr {$top - $mouth_depth}] $x1 $top
        lappend channels [list $x0 [expr {$bottom + $mouth_depth}] $x1 [expr {$top - $mouth_depth}]]
    }
}

# Outer bands
# The band under the pin field is for the link registers and their buffers,
# and the south gap for the ties of the memories' second ports. Partial
# blockages keep global placement from filling them with core logic, whose
# wires would then cross a row of memories.
set north_band_density 60
set south_gap_density 30
proc partial_blockage {block x0 y0 x1 y1 density} {
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setMaxDensity $density
}
partial_blockage $block $core_x0 $upper_top $core_x1 $core_y1 $north_band_density
set gap_top $core_y1
foreach inst $lower_insts {
    set gap_top [expr {min($gap_top, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
}
partial_blockage $block [expr {$core_x0 + $west_strip}] $core_y0 $core_x1 $gap_top $south_gap_density

# Channels
# Street logic that global placement spreads into a channel talks back to the
# street over the channel's own vertical tracks. Those then fill up at the
# mouth, and a net that starts there is taken round a row of memories. The
# cap leaves the channels to routing, the memories' ties and the drivers of
# their control pins.
set channel_density 25
foreach channel $channels {
    partial_blockage $block {*}$channel $channel_density
}

# Pins
# North edge from west to east and west edge from north to south, in the
# order of the pin order file. A link's pins stay together, each group
# anchored at its end of the edge or centred on its region.
set pin_groups [dict create]
set pin_file [open $::env(PIN_ORDER)]
foreach line [split [read $pin_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line edge group pin
    dict lappend pin_groups $edge/$group $pin
}
close $pin_file

set north_pitch 10.12
set west_pitch 6.12
set pin_margin 40

proc place_group {pins layer edge start step} {
    global die_x1 die_y1
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge eq "north"} {
        lassign [$grid getGridPatternX 0] origin count spacing
    } else {
        lassign [$grid getGridPatternY 0] origin count spacing
    }
    set origin [ord::dbu_to_microns $origin]
    set spacing [ord::dbu_to_microns $spacing]
    set position [expr {$origin + [snap [expr {$start - $origin}] $spacing]}]
    foreach pin $pins {
        if {$edge eq "north"} {
            place_pin -pin_name $pin -layer $layer -pin_size {0.28 1.0} \
                -location [list $position [expr {$die_y1 - 0.5}]]
        } else {
            place_pin -pin_name $pin -layer $layer -pin_size {1.0 0.30} \
                -location [list 0.5 $position]
        }
        set position [expr {$position + $step}]
    }
}

set att_pins [dict get $pin_groups north/att]
set ev_pins [dict get $pin_groups north/ev]
set res_pins [dict get $pin_groups north/res]
set att_end [expr {$core_x0 + $pin_margin + [llength $att_pins] * $north_pitch}]
set res_start [expr {$core_x1 - $pin_margin - [llength $res_pins] * $north_pitch}]
set ev_start [expr {($att_end + $res_start - [llength $ev_pins] * $north_pitch) / 2}]
place_group $att_pins met2 north [expr {$core_x0 + $pin_margin}] $north_pitch
place_group $ev_pins met2 north $ev_start $north_pitch
place_group $res_pins met2 north $res_start $north_pitch

# The core clock and reset enter at the street, the middle of the tree.
set street_bottom $core_y0
foreach inst $lower_insts {
    set street_bottom [expr {max($street_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}
set street_top $core_y1
foreach inst $upper_insts {
    set street_top [expr {min($street_top, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
}
set street_middle [expr {($street_bottom + $street_top) / 2}]
set reg_pins [dict get $pin_groups west/reg]
set core_pins [dict get $pin_groups west/core]
set scan_pins [dict get $pin_groups west/scan]
place_group $reg_pins met3 west [expr {$core_y1 - $pin_margin}] -$west_pitch
place_group $core_pins met3 west [expr {$street_middle + ([llength $core_pins] - 1) * $west_pitch / 2}] -$west_pitch
place_group $scan_pins met3 west [expr {$core_y0 + $pin_margin + ([llength $scan_pins] - 1) * $west_pitch}] -$west_pitch

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is not in the pin order file"
    }
}

# Taps
# Rows are cut back from the macros by the halo, which is the keep-out for
# pin access on the control and data sides.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo_x -halo_width_y $halo_y

report_design_area
write_db $results_dir/1_floorplan.odb
