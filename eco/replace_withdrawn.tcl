# Replacement of withdrawn cells, shared by the layout and the netlist ECO

# A drive-1 AOI or OAI cell becomes the drive-2 cell of the same name, which
# has the same pins. Three-input XOR and XNOR cells become two two-input
# cells, and a four-input multiplexer three two-input ones. The last cell of
# a split keeps the old drive strength.
#
# Where a group of inputs has setup slack to spare, six AOI and OAI cells
# are split instead: the group goes through a small gate ahead of a smaller
# AOI or OAI, for 10 to 40% less area than the drive-2 cell. X names the
# inputs put behind the gate and D the others, A or B by the split's choice.
set split_recipes {
    a22oi   {nand2_1 {A X1 B X2}         a21boi_1 {A1 D1 A2 D2 B1_N @}}
    o22ai   {nor2_1  {A X1 B X2}         o21bai_1 {A1 D1 A2 D2 B1_N @}}
    a221oi  {a21oi_1 {A1 X1 A2 X2 B1 C1} a21boi_1 {A1 D1 A2 D2 B1_N @}}
    o221ai  {o21ai_1 {A1 X1 A2 X2 B1 C1} o21bai_1 {A1 D1 A2 D2 B1_N @}}
    a2bb2oi {nor2_1  {A A1_N B A2_N}     a21oi_1  {A1 B1 A2 B2 B1 @}}
    o2bb2ai {nand2_1 {A A1_N B A2_N}     o21ai_1  {A1 B1 A2 B2 B1 @}}
}

# A new cell takes the place of the cell that it replaces, if that was placed.
proc new_cell {master_name name old} {
    set master [$::db findMaster sky130_fd_sc_hd__$master_name]
    set inst [odb::dbInst_create $::block $master $name]
    if {[$old isPlaced]} {
        $inst setOrient [$old getOrient]
        $inst setLocation {*}[$old getLocation]
        $inst setPlacementStatus PLACED
    }
    return $inst
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# The procedure returns the changed and new cells, the removed cells, and
# the count of each withdrawn cell found. split gives, by cell name, the
# side (A or B) to put behind the gate.
proc replace_withdrawn {withdrawn {split {}}} {
    set db $::db
    set block $::block
    set changed [dict create]
    set removed {}
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $withdrawn} {
            continue
        }
        dict incr counts $master
        set name [$inst getName]
        set pins [dict create]
        foreach iterm [$inst getITerms] {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
        regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} $master -> function drive

        if {$function ni {xor3 xnor3 mux4} && ![dict exists $split $name]} {
            $inst swapMaster [$db findMaster sky130_fd_sc_hd__${function}_2]
            dict set changed $name 1
            continue
        }

        if {[dict exists $split $name]} {
            set behind [dict get $split $name]
            set direct [expr {$behind eq "A" ? "B" : "A"}]
            lassign [dict get $::split_recipes $function] first_cell first_pins second_cell second_pins
            set inner [odb::dbNet_create $block ${name}_inner]
            set parts {}
            foreach {cell pin_map suffix} [list $first_cell $first_pins first $second_cell $second_pins second] {
                set part [new_cell $cell ${name}_$suffix $inst]
                foreach {pin source} [string map [list X $behind D $direct] $pin_map] {
                    connect $part $pin [expr {$source eq "@" ? $inner : [dict get $pins $source]}]
                }
                lappend parts $part
            }
            connect [lindex $parts 0] Y $inner
            connect [lindex $parts 1] Y [dict get $pins Y]
        } elseif {$function in {xor3 xnor3}} {
            set partial [odb::dbNet_create $block ${name}_partial]
            set first [new_cell xor2_1 ${name}_first $inst]
            # The kit's XNOR2 drives Y, its XOR2 drives X.
            lassign [expr {$function eq "xor3" ? {xor2 X} : {xnor2 Y}}] second_function second_output
            set second [new_cell ${second_function}_$drive ${name}_second $inst]
            connect $first A [dict get $pins A]
            connect $first B [dict get $pins B]
            connect $first X $partial
            connect $second A $partial
            connect $second B [dict get $pins C]
            connect $second $second_output [dict get $pins X]
            set parts [list $first $second]
        } else {
            set low [odb::dbNet_create $block ${name}_low]
            set high [odb::dbNet_create $block ${name}_high]
            set first [new_cell mux2_1 ${name}_low_select $inst]
            set second [new_cell mux2_1 ${name}_high_select $inst]
            set last [new_cell mux2_$drive ${name}_select $inst]
            foreach {cell in0 in1 select out} [list $first A0 A1 S0 $low $second A2 A3 S0 $high] {
                connect $cell A0 [dict get $pins $in0]
                connect $cell A1 [dict get $pins $in1]
                connect $cell S [dict get $pins $select]
                connect $cell X $out
            }
            connect $last A0 $low
            connect $last A1 $high
            connect $last S [dict get $pins S1]
            connect $last X [dict get $pins X]
            set parts [list $first $second $last]
        }
        odb::dbInst_destroy $inst
        lappend removed $name
        foreach part $parts {
            dict set changed [$part getName] 1
        }
    }
    return [list $changed $removed $counts]
}
