# Release 1.3: the two clk_reg nets drawn again on the clock rule
#
# The nets' new wires come from eco/metal/route.txt. While the router moves
# the signal nets that lie too close to them, the new wires stand as special
# wires widened by the rule's extra spacing, so that every other net keeps
# the rule's spacing from them. Every clock net and every net on a memory
# pin is held as special wires too and keeps its 1.2 wires. Other signal
# nets stay regular: held as well, the freed nets found no room near the
# new wires and took detours of up to 3 mm. The router times its routes, so
# that a signal net that it moves keeps within the slew limit. No cell is
# touched. The DEF written here carries the routed regular nets alone, which
# scripts/splice_nets.py puts into the 1.2 DEF.

set stage metal
set input_db $::env(START_DB)
source [file join [file dirname [info script]] .. setup.tcl]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set ndr [$block findNonDefaultRule CTS_NDR_0]
if {$ndr eq "NULL"} {
    error "the layout has no rule CTS_NDR_0"
}

# Drawn wires
# Each item becomes a list of {layer rule xmin ymin xmax ymax} in database
# units, with the rule's width for a wire on the rule.
proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc item_shapes {item} {
    lassign $item kind name rule
    if {$rule ni {rule taper}} {
        error "route file: '$rule' is neither rule nor taper in '$item'"
    }
    if {$kind eq "wire"} {
        if {[llength $item] != 7} {
            error "route file: a wire needs a layer, rule or taper and four coordinates: '$item'"
        }
        lassign [lmap value [lrange $item 3 6] {to_dbu $value}] x1 y1 x2 y2
        if {$x1 != $x2 && $y1 != $y2} {
            error "route file: wire is not straight: '$item'"
        }
        set layer [$::tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            error "route file: no routing layer $name"
        }
        set width [$layer getWidth]
        if {$rule eq "rule"} {
            set width [[$::ndr getLayerRule $layer] getWidth]
        }
        set half [expr {$width / 2}]
        return [list [list $layer $rule [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
    }
    if {[llength $item] != 5} {
        error "route file: a via needs a name, rule or taper and a centre: '$item'"
    }
    set via [$::tech findVia $name]
    if {$via eq "NULL"} {
        error "route file: no via $name"
    }
    set x [to_dbu [lindex $item 3]]
    set y [to_dbu [lindex $item 4]]
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
            lappend shapes [list $layer $rule [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $shapes
}

set routes [dict create]
set file [open $::env(METAL_ROUTE)]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
        net {
            set net [$block findNet [lindex $fields 1]]
            if {$net eq "NULL" || [$net getNonDefaultRule] ne $ndr} {
                error "route file: [lindex $fields 1] is no net of the rule CTS_NDR_0"
            }
            dict set routes [lindex $fields 1] {}
        }
        wire - via {
            item_shapes $fields
            dict lappend routes [$net getName] $fields
        }
        default {
            error "route file: cannot read '$line'"
        }
    }
}
close $file
puts "drawn nets: [dict keys $routes]"

# Keep-out of each drawn shape
# A shape on the rule keeps the rule's spacing, a taper stub the layer's own.
# Stand-in shapes grow by the difference, so that the router's own spacing
# from them is the rule's. The two nets' own stand-ins must keep the
# layer's spacing from each other, so their wires lie further apart than the
# rule asks.
proc spacing_of {layer rule} {
    if {$rule eq "rule"} {
        return [[$::ndr getLayerRule $layer] getSpacing]
    }
    return [$layer getSpacing]
}

set keepout {}
set stand_in [dict create]
dict for {name items} $routes {
    foreach item $items {
        foreach shape [item_shapes $item] {
            lassign $shape layer rule x1 y1 x2 y2
            set space [spacing_of $layer $rule]
            lappend keepout [list [$layer getName] [expr {$x1 - $space}] [expr {$y1 - $space}] \
                [expr {$x2 + $space}] [expr {$y2 + $space}]]
            set grow [expr {$space - [$layer getSpacing]}]
            dict lappend stand_in $name [list $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
                [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
        }
        if {[lindex $item 0] eq "via"} {
            set x [to_dbu [lindex $item 3]]
            set y [to_dbu [lindex $item 4]]
            foreach box [[$tech findVia [lindex $item 1]] getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    dict lappend stand_in $name [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        }
    }
}

proc in_keepout {layer x1 y1 x2 y2} {
    foreach box $::keepout {
        lassign $box name a b c d
        if {$name eq $layer && $x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
            return 1
        }
    }
    return 0
}

# Shapes of a wire, vias split by layer
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                    [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# Held nets
# Every clock net and every net on a memory pin keeps its wires, as special
# wires that the router cannot move.
proc held {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            return 1
        }
    }
    return 0
}

proc hold_wire {net} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

# Cells before routing, to show that none was added, removed, resized or
# moved
proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return $places
}
set cells_before [cell_places]

global_route -start_incremental
set held_nets {}
set freed {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {[dict exists $routes $name]} {
        odb::dbWire_destroy $wire
        set special [odb::dbSWire_create $net ROUTED]
        foreach box [dict get $stand_in $name] {
            odb::dbSBox_create $special {*}$box NONE
        }
        $net setSpecial
        lappend held_nets $net
    } elseif {[held $net]} {
        hold_wire $net
        lappend held_nets $net
    } else {
        foreach shape [wire_shapes $wire] {
            if {[in_keepout {*}$shape]} {
                odb::dbWire_destroy $wire
                lappend freed $name
                break
            }
        }
    }
}
foreach name [dict keys $routes] {
    if {![[$block findNet $name] isSpecial]} {
        error "$name had no wires in the start layout"
    }
}
puts "held nets: [llength $held_nets]"
puts "plain nets routed again: [llength $freed]"
set file [open $results_dir/metal_freed.txt w]
puts $file [join $freed "\n"]
close $file

# Routing of the freed nets
# Global routing counts each held wire against its whole gcell, so it may
# end with overflow around them. The detailed router decides, and a
# violation left when its rounds end stops the stage.
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion_metal.rpt
detailed_route -output_drc $reports_dir/metal_drc.rpt -droute_end_iter 64 -verbose 1 {*}$::env(METAL_ROUTE_ARGS)
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations > 0} {
    error "the router ended with $violations violations, see $reports_dir/metal_drc.rpt"
}
foreach name $freed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "$name was left unrouted"
    }
}
if {[cell_places] ne $cells_before} {
    error "the router added, removed, resized or moved cells"
}

# Held nets give up their special wires, and the drawn nets get their wires
# on the rule.
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
dict for {name items} $routes {
    set net [$block findNet $name]
    $net clearSpecial
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
        lassign $item kind layer_or_via rule
        if {$kind eq "wire"} {
            set layer [$tech findLayer $layer_or_via]
            lassign [lmap value [lrange $item 3 6] {to_dbu $value}] x1 y1 x2 y2
        } else {
            set via [$tech findVia $layer_or_via]
            set layer [$via getBottomLayer]
            set x1 [to_dbu [lindex $item 3]]
            set y1 [to_dbu [lindex $item 4]]
        }
        if {$rule eq "rule"} {
            $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
        } else {
            $encoder newPath $layer ROUTED
        }
        $encoder addPoint $x1 $y1
        if {$kind eq "wire"} {
            $encoder addPoint $x2 $y2
        } else {
            $encoder addTechVia $via
        }
    }
    $encoder end
}

# Antennas of the nets with new wires
set antennas [check_antennas -report_file $reports_dir/antenna_metal.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
    error "$antennas nets with new wires break the antenna rule"
}
write_def $results_dir/metal_routed.def
