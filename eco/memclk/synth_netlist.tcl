# Synthesized netlist of release 1.1
# The ECO's synthesized netlist with the memory clock gates added by the
# layout's own procedure, so that the layout is proved equal to a netlist
# that it was not written from.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design kgeo
set block [ord::get_db_block]

source [file join [file dirname [info script]] gate_memories.tcl]
lassign [add_memory_clock_gates $block sky130_fd_sc_hd__sdlclkp_1] added removed
puts "memory clock gates: [llength $added] cells added, [llength $removed] removed"
write_verilog $::env(MEMCLK_NETLIST)
