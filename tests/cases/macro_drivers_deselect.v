// Memory deselect enables with one wrong term each, beside one correct enable
module macro_drivers_deselect (clk_core, rst_core_n, scan_mode, scan_en, select, write, address, data);
  input clk_core;
  input rst_core_n;
  input scan_mode;
  input scan_en;
  input [10:0] select;
  input write;
  input address;
  input data;

  wire tie_high;
  wire tie_low;
  wire write_q;
  wire address_q;
  wire data_q;
  wire [10:0] select_q;
  wire [10:0] last_q;
  wire [10:0] enable;
  wire [10:0] gated_clock;
  wire reset_stage;
  wire reset_edge;
  wire reset_sync_n;
  wire good_gate_clock;
  wire good_gated_clock;
  wire good_select;
  wire good_last_data;
  wire good_last;
  wire good_reset_buffered;
  wire good_reset_first;
  wire good_reset_second;
  wire good_scan_first;
  wire good_scan_second;
  wire good_enable;
  wire reset_inverted;

  sky130_fd_sc_hd__conb_1 u_tie (.HI(tie_high), .LO(tie_low));

  // Core reset synchronizer
  sky130_fd_sc_hd__dfrtp_1 \u_reset_core.stage_reg  (.CLK(clk_core), .D(tie_high), .RESET_B(rst_core_n), .Q(reset_stage));
  sky130_fd_sc_hd__dfxtp_1 \u_reset_core.edge_aligned_reg  (.CLK(clk_core), .D(reset_stage), .Q(reset_edge));
  sky130_fd_sc_hd__mux2_1 \u_reset_core.u_bypass_sync  (.A0(reset_edge), .A1(rst_core_n), .S(scan_mode), .X(reset_sync_n));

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
  sky130_fd_sc_hd__dfxtp_1 u_select_q7 (.CLK(clk_core), .D(select[7]), .Q(select_q[7]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q8 (.CLK(clk_core), .D(select[8]), .Q(select_q[8]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q9 (.CLK(clk_core), .D(select[9]), .Q(select_q[9]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q10 (.CLK(clk_core), .D(select[10]), .Q(select_q[10]));

  // Correct enable, with its terms on other pins than in the layout, and
  // buffers and an inverter pair on the paths
  sky130_fd_sc_hd__clkbuf_8 u_good_clock_buffer (.A(clk_core), .X(good_gate_clock));
  sky130_fd_sc_hd__buf_1 u_good_select_buffer (.A(select_q[0]), .X(good_select));
  sky130_fd_sc_hd__buf_2 u_good_last_data_buffer (.A(select_q[0]), .X(good_last_data));
  sky130_fd_sc_hd__dfxtp_1 u_good_last (.CLK(clk_core), .D(good_last_data), .Q(last_q[0]));
  sky130_fd_sc_hd__buf_1 u_good_last_buffer (.A(last_q[0]), .X(good_last));
  sky130_fd_sc_hd__buf_4 u_good_reset_buffer (.A(reset_sync_n), .X(good_reset_buffered));
  sky130_fd_sc_hd__inv_1 u_good_reset_first (.A(good_reset_buffered), .Y(good_reset_first));
  sky130_fd_sc_hd__inv_1 u_good_reset_second (.A(good_reset_first), .Y(good_reset_second));
  sky130_fd_sc_hd__inv_1 u_good_scan_first (.A(scan_mode), .Y(good_scan_first));
  sky130_fd_sc_hd__inv_1 u_good_scan_second (.A(good_scan_first), .Y(good_scan_second));
  sky130_fd_sc_hd__a31oi_2 u_good_enable (.A1(good_reset_second), .A2(good_last), .A3(good_select), .B1(good_scan_second), .Y(good_enable));
  sky130_fd_sc_hd__buf_1 u_good_enable_buffer (.A(good_enable), .X(enable[0]));
  sky130_fd_sc_hd__sdlclkp_4 u_good_gate (.CLK(good_gate_clock), .GATE(enable[0]), .SCE(tie_low), .GCLK(good_gated_clock));
  sky130_fd_sc_hd__clkbuf_2 u_good_memory_buffer (.A(good_gated_clock), .X(gated_clock[0]));

  // Release 1.1 NOR
  sky130_fd_sc_hd__nor2_1 u_nor_enable (.A(select_q[1]), .B(scan_mode), .Y(enable[1]));

  // Reset term tied high
  sky130_fd_sc_hd__dfxtp_1 u_last2 (.CLK(clk_core), .D(select_q[2]), .Q(last_q[2]));
  sky130_fd_sc_hd__a31oi_2 u_reset_tied_enable (.A1(select_q[2]), .A2(last_q[2]), .A3(tie_high), .B1(scan_mode), .Y(enable[2]));

  // Reset term from the synchronizer's first stage
  sky130_fd_sc_hd__dfxtp_1 u_last3 (.CLK(clk_core), .D(select_q[3]), .Q(last_q[3]));
  sky130_fd_sc_hd__a31oi_2 u_reset_stage_enable (.A1(select_q[3]), .A2(last_q[3]), .A3(reset_stage), .B1(scan_mode), .Y(enable[3]));

  // Reset term from the reset pin
  sky130_fd_sc_hd__dfxtp_1 u_last4 (.CLK(clk_core), .D(select_q[4]), .Q(last_q[4]));
  sky130_fd_sc_hd__a31oi_2 u_reset_pin_enable (.A1(select_q[4]), .A2(last_q[4]), .A3(rst_core_n), .B1(scan_mode), .Y(enable[4]));

  // Reset term inverted once
  sky130_fd_sc_hd__inv_2 u_reset_invert (.A(reset_sync_n), .Y(reset_inverted));
  sky130_fd_sc_hd__dfxtp_1 u_last5 (.CLK(clk_core), .D(select_q[5]), .Q(last_q[5]));
  sky130_fd_sc_hd__a31oi_2 u_reset_inverted_enable (.A1(select_q[5]), .A2(last_q[5]), .A3(reset_inverted), .B1(scan_mode), .Y(enable[5]));

  // Last select taken from the correct memory's select register
  sky130_fd_sc_hd__dfxtp_1 u_last6 (.CLK(clk_core), .D(select_q[0]), .Q(last_q[6]));
  sky130_fd_sc_hd__a31oi_2 u_last_other_enable (.A1(select_q[6]), .A2(last_q[6]), .A3(reset_sync_n), .B1(scan_mode), .Y(enable[6]));

  // Select register in place of the last select
  sky130_fd_sc_hd__a31oi_2 u_last_missing_enable (.A1(select_q[7]), .A2(select_q[7]), .A3(reset_sync_n), .B1(scan_mode), .Y(enable[7]));

  // Scan term on scan_en
  sky130_fd_sc_hd__dfxtp_1 u_last8 (.CLK(clk_core), .D(select_q[8]), .Q(last_q[8]));
  sky130_fd_sc_hd__a31oi_2 u_scan_en_enable (.A1(select_q[8]), .A2(last_q[8]), .A3(reset_sync_n), .B1(scan_en), .Y(enable[8]));

  // Last select register with an asynchronous reset
  sky130_fd_sc_hd__dfrtp_1 u_last9 (.CLK(clk_core), .D(select_q[9]), .RESET_B(rst_core_n), .Q(last_q[9]));
  sky130_fd_sc_hd__a31oi_2 u_last_reset_enable (.A1(select_q[9]), .A2(last_q[9]), .A3(reset_sync_n), .B1(scan_mode), .Y(enable[9]));

  // AND-OR without the inversion
  sky130_fd_sc_hd__dfxtp_1 u_last10 (.CLK(clk_core), .D(select_q[10]), .Q(last_q[10]));
  sky130_fd_sc_hd__a31o_1 u_and_or_enable (.A1(select_q[10]), .A2(last_q[10]), .A3(reset_sync_n), .B1(scan_mode), .X(enable[10]));

  // Gates of the wrong enables
  sky130_fd_sc_hd__sdlclkp_1 u_gate1 (.CLK(clk_core), .GATE(enable[1]), .SCE(tie_low), .GCLK(gated_clock[1]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate2 (.CLK(clk_core), .GATE(enable[2]), .SCE(tie_low), .GCLK(gated_clock[2]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate3 (.CLK(clk_core), .GATE(enable[3]), .SCE(tie_low), .GCLK(gated_clock[3]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate4 (.CLK(clk_core), .GATE(enable[4]), .SCE(tie_low), .GCLK(gated_clock[4]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate5 (.CLK(clk_core), .GATE(enable[5]), .SCE(tie_low), .GCLK(gated_clock[5]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate6 (.CLK(clk_core), .GATE(enable[6]), .SCE(tie_low), .GCLK(gated_clock[6]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate7 (.CLK(clk_core), .GATE(enable[7]), .SCE(tie_low), .GCLK(gated_clock[7]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate8 (.CLK(clk_core), .GATE(enable[8]), .SCE(tie_low), .GCLK(gated_clock[8]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate9 (.CLK(clk_core), .GATE(enable[9]), .SCE(tie_low), .GCLK(gated_clock[9]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate10 (.CLK(clk_core), .GATE(enable[10]), .SCE(tie_low), .GCLK(gated_clock[10]));

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_good (
    .clk0(gated_clock[0]), .csb0(select_q[0]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_nor (
    .clk0(gated_clock[1]), .csb0(select_q[1]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_reset_tied (
    .clk0(gated_clock[2]), .csb0(select_q[2]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_reset_stage (
    .clk0(gated_clock[3]), .csb0(select_q[3]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_reset_pin (
    .clk0(gated_clock[4]), .csb0(select_q[4]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_reset_inverted (
    .clk0(gated_clock[5]), .csb0(select_q[5]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_last_other (
    .clk0(gated_clock[6]), .csb0(select_q[6]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_last_missing (
    .clk0(gated_clock[7]), .csb0(select_q[7]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_scan_en (
    .clk0(gated_clock[8]), .csb0(select_q[8]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_last_reset (
    .clk0(gated_clock[9]), .csb0(select_q[9]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_and_or (
    .clk0(gated_clock[10]), .csb0(select_q[10]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
endmodule
