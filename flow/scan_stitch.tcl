# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set core_chains 7

# Clock domains
proc scan_flops_of {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

set reg_flops [scan_flops_of clk_reg]
set core_flops [scan_flops_of clk_core]
foreach inst $reg_flops {
    set domain($inst) clk_reg
}
foreach inst $core_flops {
    set domain($inst) clk_core
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![info exists domain($inst)]} {
        error "scan flop [$inst getName] is on neither clk_core nor clk_reg"
    }
}

# Synchronizer first stages
# A flop whose data comes from the other clock domain, or from a constant
# alone (a reset synchronizer), may sit anywhere in a chain but at its end,
# where it would drive scan_out straight from a metastable node.
proc data_sources {inst} {
    set sources {}
    set seen {}
    set nets [list [[$inst findITerm D] getNet]]
    while {[llength $nets] > 0 && [llength $seen] < 400} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend sources port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[[$driver getMaster] isBlock]} {
                lappend sources memory
            } elseif {[[$driver getMaster] findMTerm SCD] ne "NULL"} {
                lappend sources $driver
            } elseif {[regexp {__conb_} [[$driver getMaster] getName]]} {
                lappend sources constant
            } else {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
    }
    return $sources
}

proc first_stage {inst} {
    global domain
    set sources [data_sources $inst]
    if {[llength $sources] > 0 && [lsort -unique $sources] eq "constant"} {
        return 1
    }
    foreach source $sources {
        if {$source ni {port constant memory} && $domain($source) ne $domain($inst)} {
            return 1
        }
    }
    return 0
}

# Order
# Each chain takes its flops nearest first, starting from the most westerly,
# so that links stay short and seldom cross a row of memories. Flops are
# binned by location to keep the search local.
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc nearest_first {flops} {
    set bin_size 50.0
    array set bins {}
    set start ""
    set start_x 1e9
    foreach inst $flops {
        lassign [location $inst] x y
        set place($inst) [list $x $y]
        lappend bins([expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]) $inst
        if {$x < $start_x} {
            set start $inst
            set start_x $x
        }
    }
    set order {}
    set current $start
    set left [llength $flops]
    while {$current ne ""} {
        lappend order $current
        lassign $place($current) cx cy
        set key [expr {int($cx / $bin_size)}],[expr {int($cy / $bin_size)}]
        set bins($key) [lsearch -all -inline -not -exact $bins($key) $current]
        incr left -1
        set best ""
        set best_distance 1e18
        set column [expr {int($cx / $bin_size)}]
        set row [expr {int($cy / $bin_size)}]
        for {set ring 0} {$left > 0 && $ring < 100} {incr ring} {
            # A flop in ring r lies at least (r - 1) bins away.
            if {$best ne "" && ($ring - 1) * $bin_size > $best_distance} {
                break
            }
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                    if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists bins($i,$j)]} {
                        continue
                    }
                    foreach inst $bins($i,$j) {
                        lassign $place($inst) x y
                        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                        if {$distance < $best_distance} {
                            set best $inst
                            set best_distance $distance
                        }
                    }
                }
            }
        }
        if {$best eq "" && $left > 0} {
            foreach key [array names bins] {
                foreach inst $bins($key) {
                    lassign $place($inst) x y
                    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                    if {$distance < $best_distance} {
                        set best $inst
                        set best_distance $distance
                    }
                }
            }
        }
        set current $best
    }
    return $order
}

set chains [list [nearest_first $reg_flops]]
set by_y [lsort -real -index 1 [lmap inst $core_flops {list $inst {*}[location $inst]}]]
set per_chain [expr {double([llength $by_y]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {round($chain * $per_chain)}]
    set last [expr {round(($chain + 1) * $per_chain) - 1}]
    lappend chains [nearest_first [lmap entry [lrange $by_y $first $last] {lindex $entry 0}]]
}

# Chain ends
# A chain ends on a flop with an asynchronous reset or set that is not a
# synchronizer's first stage, so scan_out is known as soon as reset acts in
# functional mode and never comes from a metastable node.
proc cleared_by_reset {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm RESET_B] ne "NULL" || [$master findMTerm SET_B] ne "NULL"}]
}

proc can_end {inst} {
    return [expr {![first_stage $inst] && [cleared_by_reset $inst]}]
}

# A clk_core band with no such flop trades its last flop for the nearest one
# of another clk_core chain, which keeps at least one, so that the chains
# keep their lengths.
proc borrow_end {chain} {
    global chains
    set flops [lindex $chains $chain]
    lassign [location [lindex $flops end]] ex ey
    set best ""
    set best_distance 1e18
    for {set other 1} {$other < [llength $chains]} {incr other} {
        if {$other == $chain} {
            continue
        }
        set candidates [lmap inst [lindex $chains $other] {expr {[can_end $inst] ? $inst : [continue]}}]
        foreach inst [lrange $candidates 0 end-1] {
            lassign [location $inst] x y
            set distance [expr {abs($x - $ex) + abs($y - $ey)}]
            if {$distance < $best_distance} {
                set best [list $other $inst]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "chain $chain has no flop with a reset to end on, and no other chain can spare one"
    }
    lassign $best other inst
    set donor [lindex $chains $other]
    set position [lsearch -exact $donor $inst]
    lset chains $other [lreplace $donor $position $position [lindex $flops end]]
    lset chains $chain [lreplace $flops end end $inst]
    puts "chain $chain: no flop with a reset to end on, [$inst getName] taken from chain $other,\
        [format %.1f $best_distance] um away"
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set end [expr {[llength $flops] - 1}]
    set index $end
    while {$index >= 0 && ![can_end [lindex $flops $index]]} {
        incr index -1
    }
    if {$index < 0 && $chain > 0} {
        borrow_end $chain
        set flops [lindex $chains $chain]
        set index $end
    }
    if {$index < 0} {
        error "chain $chain has no flop with a reset to end on"
    }
    if {$index != $end} {
        set last [lindex $flops $index]
        set flops [linsert [lreplace $flops $index $index] end $last]
        lset chains $chain $flops
    }
}

# Stitch
set report [open $reports_dir/scan_chains.rpt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set clock [expr {$chain == 0 ? "clk_reg" : "clk_core"}]
    puts $report "chain $chain $clock [llength $flops]"

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set index 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_$index"]
            $q connect $net
        }
        puts $report "  [$inst getName]"
        incr index
    }

    # The RTL ties scan_out low, and that tie cell goes once unused.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 &&
        [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
        set used 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
}
close $report
puts "scan chains: [join [lmap flops $chains {llength $flops}] {, }]"
