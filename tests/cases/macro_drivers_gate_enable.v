// Memory clock gates with a wrong enable, beside one correct gate
module macro_drivers_gate_enable (clk_core, scan_mode, scan_en, select, write, address, data);
  input clk_core;
  input scan_mode;
  input scan_en;
  input [6:0] select;
  input write;
  input address;
  input data;

  wire tie_high;
  wire tie_low;
  wire write_q;
  wire address_q;
  wire data_q;
  wire [6:0] select_q;
  wire [6:0] enable;
  wire [6:0] gated_clock;
  wire good_gate_clock;
  wire good_gated_clock;
  wire good_select;
  wire good_scan_first;
  wire good_scan_second;
  wire good_enable;
  wire select_inverted;
  wire enable_inverted;
  wire select_gated;

  sky130_fd_sc_hd__conb_1 u_tie (.HI(tie_high), .LO(tie_low));

  // Request registers
  sky130_fd_sc_hd__dfxtp_1 u_write_q (.CLK(clk_core), .D(write), .Q(write_q));
  sky130_fd_sc_hd__dfxtp_1 u_address_q (.CLK(clk_core), .D(address), .Q(address_q));
  sky130_fd_sc_hd__dfxtp_1 u_data_q (.CLK(clk_core), .D(data), .Q(data_q));
  sky130_fd_sc_hd__dfxtp_1 u_select_q0 (.CLK(clk_core), .D(select[0]), .Q(select_q[0]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q1 (.CLK(clk_core), .D(select[1]), .Q(select_q[1]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q2 (.CLK(clk_core), .D(select[2]), .Q(select_q[2]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q3 (.CLK(clk_core), .D(select[3]), .Q(select_q[3]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q4 (.CLK(clk_core), .D(select[4]), .Q(select_q[4]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q5 (.CLK(clk_core), .D(select[5]), .Q(select_q[5]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q6 (.CLK(clk_core), .D(select[6]), .Q(select_q[6]));

  // Correct gate, with buffers and an inverter pair on every path
  sky130_fd_sc_hd__clkbuf_8 u_good_clock_buffer (.A(clk_core), .X(good_gate_clock));
  sky130_fd_sc_hd__buf_1 u_good_select_buffer (.A(select_q[0]), .X(good_select));
  sky130_fd_sc_hd__inv_1 u_good_scan_first (.A(scan_mode), .Y(good_scan_first));
  sky130_fd_sc_hd__inv_1 u_good_scan_second (.A(good_scan_first), .Y(good_scan_second));
  sky130_fd_sc_hd__nor2_2 u_good_enable (.A(good_select), .B(good_scan_second), .Y(good_enable));
  sky130_fd_sc_hd__buf_1 u_good_enable_buffer (.A(good_enable), .X(enable[0]));
  sky130_fd_sc_hd__sdlclkp_4 u_good_gate (.CLK(good_gate_clock), .GATE(enable[0]), .SCE(tie_low), .GCLK(good_gated_clock));
  sky130_fd_sc_hd__clkbuf_2 u_good_memory_buffer (.A(good_gated_clock), .X(gated_clock[0]));

  // NOR on the select register of another memory
  sky130_fd_sc_hd__nor2_1 u_other_flop_enable (.A(select_q[0]), .B(scan_mode), .Y(enable[1]));

  // NOR on scan_en in place of scan_mode
  sky130_fd_sc_hd__nor2_1 u_no_scan_mode_enable (.A(select_q[2]), .B(scan_en), .Y(enable[2]));

  // OR in place of NOR
  sky130_fd_sc_hd__or2_1 u_or_enable (.A(select_q[3]), .B(scan_mode), .X(enable[3]));

  // NOR on the inverted chip select
  sky130_fd_sc_hd__inv_1 u_select_invert (.A(select_q[4]), .Y(select_inverted));
  sky130_fd_sc_hd__nor2_1 u_inverted_select_enable (.A(select_inverted), .B(scan_mode), .Y(enable[4]));

  // NOR inverted on its way to the gate
  sky130_fd_sc_hd__nor2_1 u_inverted_enable_nor (.A(select_q[5]), .B(scan_mode), .Y(enable_inverted));
  sky130_fd_sc_hd__inv_1 u_enable_invert (.A(enable_inverted), .Y(enable[5]));

  // Chip select through logic, so no flop to compare with
  sky130_fd_sc_hd__and2_1 u_select_logic (.A(select_q[6]), .B(tie_high), .X(select_gated));
  sky130_fd_sc_hd__nor2_1 u_select_logic_enable (.A(select_q[6]), .B(scan_mode), .Y(enable[6]));

  // Gates of the wrong enables
  sky130_fd_sc_hd__sdlclkp_1 u_gate1 (.CLK(clk_core), .GATE(enable[1]), .SCE(tie_low), .GCLK(gated_clock[1]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate2 (.CLK(clk_core), .GATE(enable[2]), .SCE(tie_low), .GCLK(gated_clock[2]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate3 (.CLK(clk_core), .GATE(enable[3]), .SCE(tie_low), .GCLK(gated_clock[3]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate4 (.CLK(clk_core), .GATE(enable[4]), .SCE(tie_low), .GCLK(gated_clock[4]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate5 (.CLK(clk_core), .GATE(enable[5]), .SCE(tie_low), .GCLK(gated_clock[5]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate6 (.CLK(clk_core), .GATE(enable[6]), .SCE(tie_low), .GCLK(gated_clock[6]));

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_good (
    .clk0(gated_clock[0]), .csb0(select_q[0]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_other_flop (
    .clk0(gated_clock[1]), .csb0(select_q[1]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_no_scan_mode (
    .clk0(gated_clock[2]), .csb0(select_q[2]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_or (
    .clk0(gated_clock[3]), .csb0(select_q[3]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_inverted_select (
    .clk0(gated_clock[4]), .csb0(select_q[4]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_inverted_enable (
    .clk0(gated_clock[5]), .csb0(select_q[5]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_select_logic (
    .clk0(gated_clock[6]), .csb0(select_gated), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
endmodule
