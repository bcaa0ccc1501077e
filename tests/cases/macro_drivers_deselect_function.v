// Memory deselect enables built from other cells, five correct and the rest with one fault each
module macro_drivers_deselect_function (clk_core, rst_core_n, scan_mode, scan_en, select, write, address, data,
    extra, latch_data);
  input clk_core;
  input rst_core_n;
  input scan_mode;
  input scan_en;
  input [17:0] select;
  input write;
  input address;
  input data;
  input [7:0] extra;
  input latch_data;

  wire tie_high;
  wire tie_low;
  wire write_q;
  wire address_q;
  wire data_q;
  wire [17:0] select_q;
  wire [17:0] last_q;
  wire [17:0] held;
  wire [17:0] enable;
  wire [17:0] gated_clock;
  wire reset_stage;
  wire reset_edge;
  wire reset_sync_n;
  wire reset_buffered;
  wire reset_low;
  wire scan_low;
  wire scan_high;
  wire native_held;
  wire o21a_held;
  wire masked_scan;
  wire last_low;
  wire select_low;
  wire inverted_any;
  wire scan_open_held;
  wire extra_q;
  wire reset_inverted;
  wire latch_q;
  wire [1:0] wide_quarter;
  wire wide_extra;
  wire wide_close;
  wire loop_first;
  wire loop_second;

  sky130_fd_sc_hd__conb_1 u_tie (.HI(tie_high), .LO(tie_low));

  // Core reset synchronizer
  sky130_fd_sc_hd__dfrtp_1 \u_reset_core.stage_reg  (.CLK(clk_core), .D(tie_high), .RESET_B(rst_core_n), .Q(reset_stage));
  sky130_fd_sc_hd__dfxtp_1 \u_reset_core.edge_aligned_reg  (.CLK(clk_core), .D(reset_stage), .Q(reset_edge));
  sky130_fd_sc_hd__mux2_1 \u_reset_core.u_bypass_sync  (.A0(reset_edge), .A1(rst_core_n), .S(scan_mode), .X(reset_sync_n));
  sky130_fd_sc_hd__buf_1 u_reset_buffer (.A(reset_sync_n), .X(reset_buffered));
  sky130_fd_sc_hd__inv_1 u_reset_low (.A(reset_sync_n), .Y(reset_low));
  sky130_fd_sc_hd__inv_1 u_scan_low (.A(scan_mode), .Y(scan_low));
  sky130_fd_sc_hd__inv_1 u_scan_high (.A(scan_low), .Y(scan_high));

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
  sky130_fd_sc_hd__dfxtp_1 u_select_q11 (.CLK(clk_core), .D(select[11]), .Q(select_q[11]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q12 (.CLK(clk_core), .D(select[12]), .Q(select_q[12]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q13 (.CLK(clk_core), .D(select[13]), .Q(select_q[13]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q14 (.CLK(clk_core), .D(select[14]), .Q(select_q[14]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q15 (.CLK(clk_core), .D(select[15]), .Q(select_q[15]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q16 (.CLK(clk_core), .D(select[16]), .Q(select_q[16]));
  sky130_fd_sc_hd__dfxtp_1 u_select_q17 (.CLK(clk_core), .D(select[17]), .Q(select_q[17]));

  // Last selects, each taking its own memory's select register
  sky130_fd_sc_hd__dfxtp_1 u_last0 (.CLK(clk_core), .D(select_q[0]), .Q(last_q[0]));
  sky130_fd_sc_hd__dfxtp_1 u_last1 (.CLK(clk_core), .D(select_q[1]), .Q(last_q[1]));
  sky130_fd_sc_hd__dfxtp_1 u_last2 (.CLK(clk_core), .D(select_q[2]), .Q(last_q[2]));
  sky130_fd_sc_hd__dfxtp_1 u_last3 (.CLK(clk_core), .D(select_q[3]), .Q(last_q[3]));
  sky130_fd_sc_hd__dfxtp_1 u_last5 (.CLK(clk_core), .D(select_q[5]), .Q(last_q[5]));
  sky130_fd_sc_hd__dfxtp_1 u_last7 (.CLK(clk_core), .D(select_q[7]), .Q(last_q[7]));
  sky130_fd_sc_hd__dfxtp_1 u_last8 (.CLK(clk_core), .D(select_q[8]), .Q(last_q[8]));
  sky130_fd_sc_hd__dfxtp_1 u_last9 (.CLK(clk_core), .D(select_q[9]), .Q(last_q[9]));
  sky130_fd_sc_hd__dfxtp_1 u_last10 (.CLK(clk_core), .D(select_q[10]), .Q(last_q[10]));
  sky130_fd_sc_hd__dfxtp_1 u_last11 (.CLK(clk_core), .D(select_q[11]), .Q(last_q[11]));
  sky130_fd_sc_hd__dfxtp_1 u_last14 (.CLK(clk_core), .D(select_q[14]), .Q(last_q[14]));
  sky130_fd_sc_hd__dfxtp_1 u_last15 (.CLK(clk_core), .D(select_q[15]), .Q(last_q[15]));
  sky130_fd_sc_hd__dfxtp_1 u_last16 (.CLK(clk_core), .D(select_q[16]), .Q(last_q[16]));
  sky130_fd_sc_hd__dfxtp_1 u_last17 (.CLK(clk_core), .D(select_q[17]), .Q(last_q[17]));

  // Correct, as synthesis built it for the attitude memories
  sky130_fd_sc_hd__and3_1 u_native_held (.A(reset_buffered), .B(last_q[0]), .C(select_q[0]), .X(native_held));
  sky130_fd_sc_hd__nor2_1 u_native_enable (.A(scan_high), .B(native_held), .Y(enable[0]));

  // Correct, as synthesis built it for u_knot_oo
  sky130_fd_sc_hd__nand2_1 u_o21a_held (.A(last_q[1]), .B(select_q[1]), .Y(o21a_held));
  sky130_fd_sc_hd__o21a_1 u_o21a_enable (.A1(reset_low), .A2(o21a_held), .B1(scan_low), .X(enable[1]));

  // Correct, the release 1.2 cell
  sky130_fd_sc_hd__a31oi_2 u_and_or_invert_enable (.A1(reset_sync_n), .A2(last_q[2]), .A3(select_q[2]), .B1(scan_mode), .Y(enable[2]));

  // Correct, with a port in the cone that cannot change the enable
  sky130_fd_sc_hd__and3_1 u_masked_held (.A(reset_sync_n), .B(last_q[3]), .C(select_q[3]), .X(held[3]));
  sky130_fd_sc_hd__a21o_1 u_masked_scan (.A1(scan_mode), .A2(extra[0]), .B1(scan_mode), .X(masked_scan));
  sky130_fd_sc_hd__nor2_1 u_masked_enable (.A(held[3]), .B(masked_scan), .Y(enable[3]));

  // Correct, with the last select taken from the complement output
  sky130_fd_sc_hd__dfxbp_1 u_last4 (.CLK(clk_core), .D(select_q[4]), .Q(), .Q_N(last_low));
  sky130_fd_sc_hd__inv_1 u_select_low (.A(select_q[4]), .Y(select_low));
  sky130_fd_sc_hd__or3_1 u_inverted_any (.A(last_low), .B(select_low), .C(reset_low), .X(inverted_any));
  sky130_fd_sc_hd__and2_1 u_inverted_enable (.A(inverted_any), .B(scan_low), .X(enable[4]));

  // Reset term left out
  sky130_fd_sc_hd__and2_1 u_reset_missing_held (.A(last_q[5]), .B(select_q[5]), .X(held[5]));
  sky130_fd_sc_hd__nor2_1 u_reset_missing_enable (.A(scan_mode), .B(held[5]), .Y(enable[5]));

  // Last select taken from another memory's select register
  sky130_fd_sc_hd__dfxtp_1 u_last6 (.CLK(clk_core), .D(select_q[0]), .Q(last_q[6]));
  sky130_fd_sc_hd__and3_1 u_last_other_held (.A(reset_sync_n), .B(last_q[6]), .C(select_q[6]), .X(held[6]));
  sky130_fd_sc_hd__nor2_1 u_last_other_enable (.A(scan_mode), .B(held[6]), .Y(enable[6]));

  // Scan mode left out
  sky130_fd_sc_hd__nand3_1 u_scan_missing_enable (.A(reset_sync_n), .B(last_q[7]), .C(select_q[7]), .Y(enable[7]));

  // Scan mode opening the gate instead of closing it
  sky130_fd_sc_hd__nand3_1 u_scan_open_held (.A(reset_sync_n), .B(last_q[8]), .C(select_q[8]), .Y(scan_open_held));
  sky130_fd_sc_hd__or2_1 u_scan_open_enable (.A(scan_open_held), .B(scan_mode), .X(enable[8]));

  // Another flop in the held term
  sky130_fd_sc_hd__dfxtp_1 u_extra9 (.CLK(clk_core), .D(data), .Q(extra_q));
  sky130_fd_sc_hd__and4_1 u_extra_flop_held (.A(reset_sync_n), .B(last_q[9]), .C(select_q[9]), .D(extra_q), .X(held[9]));
  sky130_fd_sc_hd__nor2_1 u_extra_flop_enable (.A(scan_mode), .B(held[9]), .Y(enable[9]));

  // Reset term inverted
  sky130_fd_sc_hd__inv_1 u_reset_inverted (.A(reset_sync_n), .Y(reset_inverted));
  sky130_fd_sc_hd__and3_1 u_reset_inverted_held (.A(reset_inverted), .B(last_q[10]), .C(select_q[10]), .X(held[10]));
  sky130_fd_sc_hd__nor2_1 u_reset_inverted_enable (.A(scan_mode), .B(held[10]), .Y(enable[10]));

  // Closed by scan_en
  sky130_fd_sc_hd__and3_1 u_scan_en_held (.A(reset_sync_n), .B(last_q[11]), .C(select_q[11]), .X(held[11]));
  sky130_fd_sc_hd__nor2_1 u_scan_en_enable (.A(scan_en), .B(held[11]), .Y(enable[11]));

  // Last select register with an asynchronous reset
  sky130_fd_sc_hd__dfrtp_1 u_last12 (.CLK(clk_core), .D(select_q[12]), .RESET_B(rst_core_n), .Q(last_q[12]));
  sky130_fd_sc_hd__and3_1 u_last_reset_held (.A(reset_sync_n), .B(last_q[12]), .C(select_q[12]), .X(held[12]));
  sky130_fd_sc_hd__nor2_1 u_last_reset_enable (.A(scan_mode), .B(held[12]), .Y(enable[12]));

  // Release 1.1 enable
  sky130_fd_sc_hd__nor2_1 u_nor_enable (.A(select_q[13]), .B(scan_mode), .Y(enable[13]));

  // Latch in the cone
  sky130_fd_sc_hd__dlxtp_1 u_latch14 (.GATE(clk_core), .D(latch_data), .Q(latch_q));
  sky130_fd_sc_hd__and4_1 u_latch_held (.A(reset_sync_n), .B(last_q[14]), .C(select_q[14]), .D(latch_q), .X(held[14]));
  sky130_fd_sc_hd__nor2_1 u_latch_enable (.A(scan_mode), .B(held[14]), .Y(enable[14]));

  // Eight ports more in the scan term, twelve leaves in all
  sky130_fd_sc_hd__and4_1 u_wide_first (.A(extra[0]), .B(extra[1]), .C(extra[2]), .D(extra[3]), .X(wide_quarter[0]));
  sky130_fd_sc_hd__and4_1 u_wide_second (.A(extra[4]), .B(extra[5]), .C(extra[6]), .D(extra[7]), .X(wide_quarter[1]));
  sky130_fd_sc_hd__and2_1 u_wide_extra (.A(wide_quarter[0]), .B(wide_quarter[1]), .X(wide_extra));
  sky130_fd_sc_hd__or2_1 u_wide_close (.A(scan_mode), .B(wide_extra), .X(wide_close));
  sky130_fd_sc_hd__and3_1 u_wide_held (.A(reset_sync_n), .B(last_q[15]), .C(select_q[15]), .X(held[15]));
  sky130_fd_sc_hd__nor2_1 u_wide_enable (.A(wide_close), .B(held[15]), .Y(enable[15]));

  // Reset term from the reset pin
  sky130_fd_sc_hd__and3_1 u_reset_pin_held (.A(rst_core_n), .B(last_q[16]), .C(select_q[16]), .X(held[16]));
  sky130_fd_sc_hd__nor2_1 u_reset_pin_enable (.A(scan_mode), .B(held[16]), .Y(enable[16]));

  // Cross-coupled NOR pair in the scan term
  sky130_fd_sc_hd__nor2_1 u_loop_first (.A(scan_mode), .B(loop_second), .Y(loop_first));
  sky130_fd_sc_hd__nor2_1 u_loop_second (.A(loop_first), .B(scan_en), .Y(loop_second));
  sky130_fd_sc_hd__and3_1 u_loop_held (.A(reset_sync_n), .B(last_q[17]), .C(select_q[17]), .X(held[17]));
  sky130_fd_sc_hd__nor2_1 u_loop_enable (.A(loop_second), .B(held[17]), .Y(enable[17]));

  // Gates
  sky130_fd_sc_hd__sdlclkp_1 u_gate0 (.CLK(clk_core), .GATE(enable[0]), .SCE(tie_low), .GCLK(gated_clock[0]));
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
  sky130_fd_sc_hd__sdlclkp_1 u_gate11 (.CLK(clk_core), .GATE(enable[11]), .SCE(tie_low), .GCLK(gated_clock[11]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate12 (.CLK(clk_core), .GATE(enable[12]), .SCE(tie_low), .GCLK(gated_clock[12]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate13 (.CLK(clk_core), .GATE(enable[13]), .SCE(tie_low), .GCLK(gated_clock[13]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate14 (.CLK(clk_core), .GATE(enable[14]), .SCE(tie_low), .GCLK(gated_clock[14]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate15 (.CLK(clk_core), .GATE(enable[15]), .SCE(tie_low), .GCLK(gated_clock[15]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate16 (.CLK(clk_core), .GATE(enable[16]), .SCE(tie_low), .GCLK(gated_clock[16]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate17 (.CLK(clk_core), .GATE(enable[17]), .SCE(tie_low), .GCLK(gated_clock[17]));

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_native (
    .clk0(gated_clock[0]), .csb0(select_q[0]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_native_o21a (
    .clk0(gated_clock[1]), .csb0(select_q[1]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_and_or_invert (
    .clk0(gated_clock[2]), .csb0(select_q[2]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_masked (
    .clk0(gated_clock[3]), .csb0(select_q[3]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_complement (
    .clk0(gated_clock[4]), .csb0(select_q[4]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_reset_missing (
    .clk0(gated_clock[5]), .csb0(select_q[5]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_last_other (
    .clk0(gated_clock[6]), .csb0(select_q[6]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_scan_missing (
    .clk0(gated_clock[7]), .csb0(select_q[7]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_scan_open (
    .clk0(gated_clock[8]), .csb0(select_q[8]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_extra_flop (
    .clk0(gated_clock[9]), .csb0(select_q[9]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_reset_inverted (
    .clk0(gated_clock[10]), .csb0(select_q[10]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_scan_en (
    .clk0(gated_clock[11]), .csb0(select_q[11]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_last_reset (
    .clk0(gated_clock[12]), .csb0(select_q[12]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_nor (
    .clk0(gated_clock[13]), .csb0(select_q[13]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_latch (
    .clk0(gated_clock[14]), .csb0(select_q[14]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_wide (
    .clk0(gated_clock[15]), .csb0(select_q[15]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_reset_pin (
    .clk0(gated_clock[16]), .csb0(select_q[16]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory_loop (
    .clk0(gated_clock[17]), .csb0(select_q[17]), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
endmodule
