# Frozen synthesized netlist with the withdrawn cells replaced
# The replacement is the one that the layout ECO makes, so the ECO's layout
# can be proved equal to this netlist as well as to the RTL.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design kgeo
set db [ord::get_db]
set block [ord::get_db_block]

proc read_list {path} {
    set file [open $path]
    set names [read $file]
    close $file
    return $names
}
source [file join [file dirname [info script]] replace_withdrawn.tcl]
lassign [replace_withdrawn [read_list $::env(ECO_KIT_DIR)/withdrawn.txt]] changed removed counts
puts "cells replaced: [llength $removed] split, [expr {[dict size $changed] - 2 * [llength $removed]}] swapped"
write_verilog $::env(ECO_NETLIST)
