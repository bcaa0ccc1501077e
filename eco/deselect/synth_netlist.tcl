# Synthesized netlist of release 1.2
# The 1.1 synthesized netlist with the deselect registers and enables added
# by the layout's own procedure, with plain flops as synthesis gives them
# before scan is inserted, so that the layout is proved equal to a netlist
# that it was not written from.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(MEMCLK_NETLIST)
link_design kgeo
set block [ord::get_db_block]

source [file join [file dirname [info script]] deselect_memories.tcl]
lassign [add_memory_deselect $block sky130_fd_sc_hd__dfxtp_1] added removed registers
puts "memory deselect: [llength $added] cells added, [llength $removed] removed"
write_verilog $::env(DESELECT_NETLIST)
