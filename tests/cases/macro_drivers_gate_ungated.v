// Memory clocks that do not come from a clock gate on the core clock
module macro_drivers_gate_ungated (clk_core, clk_reg, scan_mode, select, write, address, data);
  input clk_core;
  input clk_reg;
  input scan_mode;
  input [3:0] select;
  input write;
  input address;
  input data;

  wire tie_high;
  wire tie_low;
  wire write_q;
  wire address_q;
  wire data_q;
  wire [3:0] select_q;
  wire [3:0] enable;
  wire direct_clock;
  wire and_clock;
  wire inverted_gated;
  wire inverted_clock;
  wire register_clock;

  sky130_fd_sc_hd__conb_1 u_tie (.HI(tie_high), .LO(tie_low));

  // Request registers
  sky130_fd_sc_hd__dfxtp_1 u_write_q (.CLK(clk_core), .D(write), .Q(write_q));
  sky130_fd_sc_hd__dfxtp_1 u_address_q (.CLK(clk_core), .D(address), .Q(address_q));
  sky130_fd_sc_hd__dfxtp_1 u_data_q (.CLK(clk_core), .D(data), .Q(data_q));
  sky130_fd_sc_hd__dfxtp_1 u_select_q0 (.CLK(clk_core), .D(select[0]), .Q(select_q[0]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q1 (.CLK(clk_core), .D(select[1]), .Q(select_q[1]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q2 (.CLK(clk_core), .D(select[2]), .Q(select_q[2]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q3 (.CLK(clk_core), .D(select[3]), .Q(select_q[3]));

  // Enables
  sky130_fd_sc_hd__nor2_1 u_enable0 (.A(select_q[0]), .B(scan_mode), .Y(enable[0]));
  sky130_fd_sc_hd__nor2_1 u_enable1 (.A(select_q[1]), .B(scan_mode), .Y(enable[1]));
  sky130_fd_sc_hd__nor2_1 u_enable2 (.A(select_q[2]), .B(scan_mode), .Y(enable[2]));
  sky130_fd_sc_hd__nor2_1 u_enable3 (.A(select_q[3]), .B(scan_mode), .Y(enable[3]));

  // Release 1.0 clock through a tree buffer
  sky130_fd_sc_hd__clkbuf_4 u_direct_buffer (.A(clk_core), .X(direct_clock));

  // An AND gate named like a clock gate
  sky130_fd_sc_hd__and2_1 u_and_clock_gate (.A(clk_core), .B(enable[1]), .X(and_clock));

  // Gated clock inverted on its way to the memory
  sky130_fd_sc_hd__sdlclkp_1 u_inverted_gate (.CLK(clk_core), .GATE(enable[2]), .SCE(tie_low), .GCLK(inverted_gated));
  sky130_fd_sc_hd__clkinv_1 u_inverted_clock (.A(inverted_gated), .Y(inverted_clock));

  // Gate on the register port clock
  sky130_fd_sc_hd__sdlclkp_2 u_register_gate (.CLK(clk_reg), .GATE(enable[3]), .SCE(tie_low), .GCLK(register_clock));

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_direct (
    .clk0(direct_clock), .csb0(select_q[0]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_and (
    .clk0(and_clock), .csb0(select_q[1]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_inverted (
    .clk0(inverted_clock), .csb0(select_q[2]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_register_clock (
    .clk0(register_clock), .csb0(select_q[3]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
endmodule
