  // A clock buffer of the low-power set, whose KAPWR pin no supply rule joins
  sky130_fd_sc_hd__lpflow_clkbufkapwr_1 open_supply_probe (.A(clk_core));
