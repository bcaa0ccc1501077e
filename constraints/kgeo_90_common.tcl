# Environment, derates and asynchronous bounds shared by every mode of the
# 90 MHz grade of kgeo

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The memories' Liberty limits address and mask pins to 0.04 ns, which no
# cell meets. The whole block, those pins included, is held to 0.75 ns
# instead. The memories' setup tables are flat in slew.
set_max_transition 0.75 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they get twice the margin.
set sram_masters {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
}
foreach master $sram_masters {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# Clock crossings
# clk_core and clk_reg are asynchronous. Every path between them is a
# synchronizer input or a field held still by the request/acknowledge
# handshake, so it gets a bound of one core period and no hold check.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Reset pins
# Both resets are asserted asynchronously and released through two-flop
# synchronizers, so they are bounded like a crossing and have no hold check.
set reset_ports [get_ports {rst_core_n rst_reg_n}]
set_max_delay 11.111 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
