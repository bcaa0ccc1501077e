# Synthesized netlist of the releases that take the reg_ack clear
# The start release's synthesized netlist with the clear changed by the
# layout's own procedure, with plain flops as synthesis gives them before
# scan is inserted, so that the layout is proved equal to a netlist that it
# was not written from.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(START_NETLIST)
link_design kgeo
set block [ord::get_db_block]

source [file join [file dirname [info script]] regack_clear.tcl]
lassign [add_regack_clear $block sky130_fd_sc_hd__dfrtp_1] added removed register flops nets
puts "reg_ack clear: [llength $added] cells added, [llength $removed] removed ([join $removed {, }])"
write_verilog $::env(REGACK_NETLIST)
