# Memory deselect of release 1.2, for a netlist or a routed database
# Each wrapper gets a register csb_last that takes the memory's chip select,
# and its gate's enable becomes ~((csb_q & csb_last & rst_sync_n) |
# scan_mode) in one a31oi_2, in place of the 1.1 nor2. The procedures return
# the names of the new and removed cells.

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets that carry rst_sync_n
# The edge-aligned core reset leaves the synchronizer's bypass multiplexer
# and reaches the wrappers through buffers and inverter pairs. The search
# follows both and keeps the nets of the multiplexer's own polarity.
proc reset_sync_nets {block} {
    set root [[[$block findInst u_reset_core.u_bypass_sync] findITerm X] getNet]
    set pending [list [list $root 0]]
    set seen [dict create]
    set found {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {!$inverted} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master]} {
                set flip 0
            } elseif {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
                set flip 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
    return $found
}

proc nearest_net {nets location} {
    lassign $location x y
    set best [lindex $nets 0]
    set best_distance 1e18
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [pin_location $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# Leaves of the free-running clock tree
# A leaf net drives flop clock pins alone, and its drivers lead back to the
# clock port through buffers and inverters only, so no clock gate stands in
# between. Leaves that span more than max_extent microns (half perimeter)
# are left out, since they have little clock slew to spare.
proc extent {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc free_clock_leaves {block port {max_extent 250}} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 3} {
            continue
        }
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                set leaf 0
                break
            }
        }
        if {!$leaf} {
            continue
        }
        set source $net
        set inverted 0
        for {set depth 0} {$depth < 40 && [llength [$source getBTerms]] == 0} {incr depth} {
            set driver [net_driver $source]
            if {$driver eq "NULL"} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[regexp {__(clkinv|inv)_[0-9]+$} $master]} {
                set inverted [expr {!$inverted}]
            } elseif {![regexp {__(clkbuf|buf)_[0-9]+$} $master]} {
                break
            }
            set input NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                }
            }
            if {$input eq "NULL"} {
                break
            }
            set source $input
        }
        set bterms [$source getBTerms]
        if {!$inverted && [llength $bterms] == 1 && [[lindex $bterms 0] getName] eq $port
                && [extent $net] <= $max_extent} {
            lappend leaves $net
        }
    }
    if {[llength $leaves] == 0} {
        error "no leaf of the $port tree found"
    }
    return $leaves
}

# The leaf with a sink nearest to a place, and that sink's place
proc nearest_leaf {leaves location} {
    lassign $location x y
    set best ""
    set best_place ""
    set best_distance 1e18
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set place [[$iterm getInst] getLocation]
            lassign $place px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_place $place
                set best_distance $distance
            }
        }
    }
    return [list $best $best_place]
}

proc add_memory_deselect {block flop_master} {
    set db [ord::get_db]
    set flop_cell [$db findMaster $flop_master]
    set enable_cell [$db findMaster sky130_fd_sc_hd__a31oi_2]
    foreach master [list $flop_cell $enable_cell] {
        if {$master eq "NULL"} {
            error "a cell of the memory deselect is missing from the library"
        }
    }
    set scan_flop [expr {[$flop_cell findMTerm SCD] ne "NULL"}]
    set reset_nets [reset_sync_nets $block]
    set leaves {}

    set added {}
    set removed {}
    set registers {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach macro $macros {
        set wrapper [regsub {\.u_macro$} [$macro getName] {}]
        set select_net [[$macro findITerm csb0] getNet]
        set request [$block findInst "$wrapper.csb_q\$_SDFF_PP1_"]
        set gate [$block findInst $wrapper.u_macro_clock_gate.u_cell]
        set old_enable [$block findInst $wrapper.macro_clock_enable_nor]
        if {$request eq "NULL" || $gate eq "NULL" || $old_enable eq "NULL"} {
            error "$wrapper lacks its request register, clock gate or 1.1 enable"
        }
        set placed [expr {[$gate getPlacementStatus] ni {NONE UNPLACED}}]
        set location [$gate getLocation]
        set scan_mode [[$old_enable findITerm B] getNet]
        set enable_net [[$old_enable findITerm Y] getNet]
        lappend removed [$old_enable getName]
        odb::dbInst_destroy $old_enable

        # Chip select at the edge before
        # The register joins the free-running clk_core leaf with a sink
        # nearest to the gate, and is placed beside that sink. The request
        # register's own leaf can come from a buffer several hundred microns
        # away, the gate's small leaf buffer has no slew to spare for a second
        # sink, and beside the west memories the nearest leaf is up to 200 um
        # off, so the register's data wires are stretched instead of a clock
        # leaf.
        set clock_net [[$gate findITerm CLK] getNet]
        set register_location $location
        if {$placed} {
            if {[llength $leaves] == 0} {
                set leaves [free_clock_leaves $block clk_core]
            }
            lassign [nearest_leaf $leaves $location] clock_net register_location
        }
        set last_net [odb::dbNet_create $block $wrapper.csb_last]
        set flop [odb::dbInst_create $block $flop_cell "$wrapper.csb_last\$_DFF_P_"]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm D] connect $select_net
        [$flop findITerm Q] connect $last_net
        if {$scan_flop} {
            [$flop findITerm SCE] connect [[$request findITerm SCE] getNet]
        }

        # Enable
        if {$placed} {
            set reset_net [nearest_net $reset_nets $location]
        } else {
            set reset_net [lindex $reset_nets 0]
        }
        set enable [odb::dbInst_create $block $enable_cell $wrapper.macro_clock_enable_aoi]
        [$enable findITerm A1] connect $select_net
        [$enable findITerm A2] connect $last_net
        [$enable findITerm A3] connect $reset_net
        [$enable findITerm B1] connect $scan_mode
        [$enable findITerm Y] connect $enable_net

        foreach inst [list $flop $enable] place [list $register_location $location] {
            if {$placed} {
                $inst setLocation {*}$place
                $inst setPlacementStatus PLACED
            }
            lappend added [$inst getName]
        }
        lappend registers $flop
    }
    if {[llength $registers] != 8} {
        error "expected eight memories, changed [llength $registers]"
    }
    return [list $added $removed $registers]
}

# Scan stitching of the new registers
# The chains must stay within one register of each other, so the shares
# are fixed first: every chain ends at the floor or the ceiling of the new
# mean length. Within them each register goes to the link, between two
# registers of a chain, that adds the least wire, by an exhaustive search
# over the eight registers. A new register never begins or ends a chain.
proc read_chain_report {path} {
    set chains {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
            lappend chains [list $index $clock $length {}]
        } elseif {[string trim $line] ne ""} {
            set last [lindex $chains end]
            lset chains end 3 [concat [lindex $last 3] [list [string trim $line]]]
        }
    }
    close $file
    foreach chain $chains {
        if {[llength [lindex $chain 3]] != [lindex $chain 2]} {
            error "chain [lindex $chain 0] lists [llength [lindex $chain 3]] registers, not [lindex $chain 2]"
        }
    }
    return $chains
}

proc inst_location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc best_links {block members location} {
    lassign $location x y
    set best_cost 1e18
    set best_index -1
    set previous [inst_location [$block findInst [lindex $members 0]]]
    for {set i 1} {$i < [llength $members]} {incr i} {
        set inst [$block findInst [lindex $members $i]]
        if {$inst eq "NULL"} {
            error "chain register [lindex $members $i] is not in the layout"
        }
        set next [inst_location $inst]
        lassign $previous px py
        lassign $next nx ny
        set cost [expr {abs($px - $x) + abs($py - $y) + abs($nx - $x) + abs($ny - $y) - abs($nx - $px) - abs($ny - $py)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_index $i
        }
        set previous $next
    }
    return [list $best_cost $best_index]
}

proc search_shares {register count costs low high taken cost} {
    global share_best share_best_cost
    if {$cost >= $share_best_cost} {
        return
    }
    set chains [llength $low]
    if {$register == $count} {
        for {set c 0} {$c < $chains} {incr c} {
            if {[lindex $taken $c] < [lindex $low $c]} {
                return
            }
        }
        set share_best_cost $cost
        set share_best $::share_current
        return
    }
    set missing 0
    for {set c 0} {$c < $chains} {incr c} {
        set missing [expr {$missing + max(0, [lindex $low $c] - [lindex $taken $c])}]
    }
    if {$missing > $count - $register} {
        return
    }
    set order [lsort -real -indices [lindex $costs $register]]
    foreach c $order {
        if {[lindex $taken $c] >= [lindex $high $c]} {
            continue
        }
        lset taken $c [expr {[lindex $taken $c] + 1}]
        lappend ::share_current $c
        search_shares [expr {$register + 1}] $count $costs $low $high $taken \
            [expr {$cost + [lindex $costs $register $c]}]
        set ::share_current [lrange $::share_current 0 end-1]
        lset taken $c [expr {[lindex $taken $c] - 1}]
    }
}

proc stitch_new_registers {block registers chains} {
    global share_best share_best_cost share_current
    set core {}
    set total 0
    foreach chain $chains {
        if {[lindex $chain 1] eq "clk_core"} {
            lappend core $chain
            incr total [lindex $chain 2]
        }
    }
    incr total [llength $registers]
    set floor [expr {$total / [llength $core]}]
    set ceiling [expr {$floor + ($total % [llength $core] ? 1 : 0)}]
    set low {}
    set high {}
    foreach chain $core {
        lappend low [expr {max(0, $floor - [lindex $chain 2])}]
        lappend high [expr {max(0, $ceiling - [lindex $chain 2])}]
    }

    set costs {}
    set links {}
    foreach register $registers {
        set row_costs {}
        set row_links {}
        foreach chain $core {
            lassign [best_links $block [lindex $chain 3] [inst_location $register]] cost index
            lappend row_costs $cost
            lappend row_links $index
        }
        lappend costs $row_costs
        lappend links $row_links
    }
    set share_best {}
    set share_best_cost 1e18
    set share_current {}
    set taken [lrepeat [llength $core] 0]
    search_shares 0 [llength $registers] $costs $low $high $taken 0.0
    if {[llength $share_best] != [llength $registers]} {
        error "no share of the new registers keeps the chains balanced"
    }

    # Insertion, the furthest position first in each chain so that earlier
    # indexes stay valid
    set insertions {}
    foreach register $registers c $share_best row_links $links row_costs $costs {
        lappend insertions [list $c [lindex $row_links $c] $register [lindex $row_costs $c]]
    }
    set rejoined {}
    foreach insertion [lsort -integer -decreasing -index 1 $insertions] {
        lassign $insertion c index register cost
        set chain [lindex $core $c]
        set members [lindex $chain 3]
        set next [$block findInst [lindex $members $index]]
        set link [[$next findITerm SCD] getNet]
        [$next findITerm SCD] disconnect
        [$register findITerm SCD] connect $link
        [$next findITerm SCD] connect [[$register findITerm Q] getNet]
        lset chain 3 [linsert $members $index [$register getName]]
        lset chain 2 [expr {[lindex $chain 2] + 1}]
        lset core $c $chain
        lappend rejoined [list [lindex $chain 0] [$register getName] [lindex $members [expr {$index - 1}]] \
            [$next getName] [$link getName] $cost]
    }

    set result {}
    foreach chain $chains {
        if {[lindex $chain 1] eq "clk_core"} {
            set chain [lindex $core 0]
            set core [lrange $core 1 end]
        }
        lappend result $chain
    }
    return [list $result $rejoined]
}

proc write_chain_report {chains path} {
    set file [open $path w]
    foreach chain $chains {
        puts $file "chain [lindex $chain 0] [lindex $chain 1] [lindex $chain 2]"
        foreach name [lindex $chain 3] {
            puts $file "  $name"
        }
    }
    close $file
}
