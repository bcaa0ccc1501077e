// Memory clock gates whose test input is not tied low
module macro_drivers_gate_test (clk_core, scan_mode, scan_en, select, write, address, data);
  input clk_core;
  input scan_mode;
  input scan_en;
  input [2:0] select;
  input write;
  input address;
  input data;

  wire tie_high;
  wire tie_low;
  wire write_q;
  wire address_q;
  wire data_q;
  wire [2:0] select_q;
  wire [2:0] enable;
  wire [2:0] gated_clock;
  wire test_inverted;

  sky130_fd_sc_hd__conb_1 u_tie (.HI(tie_high), .LO(tie_low));

  // Request registers
  sky130_fd_sc_hd__dfxtp_1 u_write_q (.CLK(clk_core), .D(write), .Q(write_q));
  sky130_fd_sc_hd__dfxtp_1 u_address_q (.CLK(clk_core), .D(address), .Q(address_q));
  sky130_fd_sc_hd__dfxtp_1 u_data_q (.CLK(clk_core), .D(data), .Q(data_q));
  sky130_fd_sc_hd__dfxtp_1 u_select_q0 (.CLK(clk_core), .D(select[0]), .Q(select_q[0]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q1 (.CLK(clk_core), .D(select[1]), .Q(select_q[1]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q2 (.CLK(clk_core), .D(select[2]), .Q(select_q[2]));

  // Enables
  sky130_fd_sc_hd__nor2_1 u_enable0 (.A(select_q[0]), .B(scan_mode), .Y(enable[0]));
  sky130_fd_sc_hd__nor2_1 u_enable1 (.A(select_q[1]), .B(scan_mode), .Y(enable[1]));
  sky130_fd_sc_hd__nor2_1 u_enable2 (.A(select_q[2]), .B(scan_mode), .Y(enable[2]));

  // Test input on scan_en as in the other clock gates, tied high, and tied low through an inverter
  sky130_fd_sc_hd__sdlclkp_1 u_scan_en_gate (.CLK(clk_core), .GATE(enable[0]), .SCE(scan_en), .GCLK(gated_clock[0]));
  sky130_fd_sc_hd__sdlclkp_1 u_high_gate (.CLK(clk_core), .GATE(enable[1]), .SCE(tie_high), .GCLK(gated_clock[1]));
  sky130_fd_sc_hd__inv_1 u_test_invert (.A(tie_low), .Y(test_inverted));
  sky130_fd_sc_hd__sdlclkp_1 u_inverted_gate (.CLK(clk_core), .GATE(enable[2]), .SCE(test_inverted), .GCLK(gated_clock[2]));

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_scan_en (
    .clk0(gated_clock[0]), .csb0(select_q[0]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_high (
    .clk0(gated_clock[1]), .csb0(select_q[1]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_inverted (
    .clk0(gated_clock[2]), .csb0(select_q[2]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
endmodule
