// Correct native enable behind a reset bypass multiplexer selected by scan_en
module macro_drivers_deselect_function_reset (clk_core, rst_core_n, scan_mode, scan_en, select, write, address, data);
  input clk_core;
  input rst_core_n;
  input scan_mode;
  input scan_en;
  input select;
  input write;
  input address;
  input data;

  wire tie_high;
  wire tie_low;
  wire write_q;
  wire address_q;
  wire data_q;
  wire select_q;
  wire last_q;
  wire held;
  wire enable;
  wire gated_clock;
  wire reset_stage;
  wire reset_edge;
  wire reset_sync_n;

  sky130_fd_sc_hd__conb_1 u_tie (.HI(tie_high), .LO(tie_low));

  // Core reset synchronizer
  sky130_fd_sc_hd__dfrtp_1 \u_reset_core.stage_reg  (.CLK(clk_core), .D(tie_high), .RESET_B(rst_core_n), .Q(reset_stage));
  sky130_fd_sc_hd__dfxtp_1 \u_reset_core.edge_aligned_reg  (.CLK(clk_core), .D(reset_stage), .Q(reset_edge));
  sky130_fd_sc_hd__mux2_1 \u_reset_core.u_bypass_sync  (.A0(reset_edge), .A1(rst_core_n), .S(scan_en), .X(reset_sync_n));

  // Request registers
  sky130_fd_sc_hd__dfxtp_1 u_write_q (.CLK(clk_core), .D(write), .Q(write_q));
  sky130_fd_sc_hd__dfxtp_1 u_address_q (.CLK(clk_core), .D(address), .Q(address_q));
  sky130_fd_sc_hd__dfxtp_1 u_data_q (.CLK(clk_core), .D(data), .Q(data_q));
  sky130_fd_sc_hd__dfxtp_1 u_select_q (.CLK(clk_core), .D(select), .Q(select_q));
  sky130_fd_sc_hd__dfxtp_1 u_last (.CLK(clk_core), .D(select_q), .Q(last_q));

  // Enable and gate
  sky130_fd_sc_hd__and3_1 u_held (.A(reset_sync_n), .B(last_q), .C(select_q), .X(held));
  sky130_fd_sc_hd__nor2_1 u_enable (.A(scan_mode), .B(held), .Y(enable));
  sky130_fd_sc_hd__sdlclkp_1 u_gate (.CLK(clk_core), .GATE(enable), .SCE(tie_low), .GCLK(gated_clock));

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory (
    .clk0(gated_clock), .csb0(select_q), .web0(write_q), .wmask0(tie_high),
    .addr0({10{address_q}}), .din0({8{data_q}}), .dout0(),
    .clk1(tie_low), .csb1(tie_high), .addr1({10{tie_low}}), .dout1()
  );
endmodule
