// Eight stitched chains of three flops, chain 5 cut after its first flop
module kgeo (clk_core, clk_reg, rst_core_n, rst_reg_n, ev_valid, ev_ready, ev_data, att_valid,
    att_ready, att_last, att_data, res_valid, res_ready, res_data, reg_req, reg_we,
    reg_addr, reg_wdata, reg_ack, reg_rdata, scan_en, scan_mode, scan_in, scan_out);
  input clk_core;
  input clk_reg;
  input rst_core_n;
  input rst_reg_n;
  input ev_valid;
  output ev_ready;
  input [63:0] ev_data;
  input att_valid;
  output att_ready;
  input att_last;
  input [31:0] att_data;
  output res_valid;
  input res_ready;
  output [95:0] res_data;
  input reg_req;
  input reg_we;
  input [11:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire tie_low;
  wire [7:0] first;
  wire [7:0] second;

  sky130_fd_sc_hd__conb_1 u_tie (.HI(), .LO(tie_low));

  sky130_fd_sc_hd__sdfxtp_1 u_chain0_0 (.CLK(clk_reg), .D(tie_low), .SCD(scan_in[0]), .SCE(scan_en), .Q(first[0]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain0_1 (.CLK(clk_reg), .D(tie_low), .SCD(first[0]), .SCE(scan_en), .Q(second[0]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain0_2 (.CLK(clk_reg), .D(tie_low), .SCD(second[0]), .SCE(scan_en), .Q(scan_out[0]));

  sky130_fd_sc_hd__sdfxtp_1 u_chain1_0 (.CLK(clk_core), .D(tie_low), .SCD(scan_in[1]), .SCE(scan_en), .Q(first[1]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain1_1 (.CLK(clk_core), .D(tie_low), .SCD(first[1]), .SCE(scan_en), .Q(second[1]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain1_2 (.CLK(clk_core), .D(tie_low), .SCD(second[1]), .SCE(scan_en), .Q(scan_out[1]));

  sky130_fd_sc_hd__sdfxtp_1 u_chain2_0 (.CLK(clk_core), .D(tie_low), .SCD(scan_in[2]), .SCE(scan_en), .Q(first[2]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain2_1 (.CLK(clk_core), .D(tie_low), .SCD(first[2]), .SCE(scan_en), .Q(second[2]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain2_2 (.CLK(clk_core), .D(tie_low), .SCD(second[2]), .SCE(scan_en), .Q(scan_out[2]));

  sky130_fd_sc_hd__sdfxtp_1 u_chain3_0 (.CLK(clk_core), .D(tie_low), .SCD(scan_in[3]), .SCE(scan_en), .Q(first[3]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain3_1 (.CLK(clk_core), .D(tie_low), .SCD(first[3]), .SCE(scan_en), .Q(second[3]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain3_2 (.CLK(clk_core), .D(tie_low), .SCD(second[3]), .SCE(scan_en), .Q(scan_out[3]));

  sky130_fd_sc_hd__sdfxtp_1 u_chain4_0 (.CLK(clk_core), .D(tie_low), .SCD(scan_in[4]), .SCE(scan_en), .Q(first[4]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain4_1 (.CLK(clk_core), .D(tie_low), .SCD(first[4]), .SCE(scan_en), .Q(second[4]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain4_2 (.CLK(clk_core), .D(tie_low), .SCD(second[4]), .SCE(scan_en), .Q(scan_out[4]));

  // The cut: the second flop shifts in a constant
  sky130_fd_sc_hd__sdfxtp_1 u_chain5_0 (.CLK(clk_core), .D(tie_low), .SCD(scan_in[5]), .SCE(scan_en), .Q(first[5]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain5_1 (.CLK(clk_core), .D(tie_low), .SCD(tie_low), .SCE(scan_en), .Q(second[5]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain5_2 (.CLK(clk_core), .D(tie_low), .SCD(second[5]), .SCE(scan_en), .Q(scan_out[5]));

  sky130_fd_sc_hd__sdfxtp_1 u_chain6_0 (.CLK(clk_core), .D(tie_low), .SCD(scan_in[6]), .SCE(scan_en), .Q(first[6]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain6_1 (.CLK(clk_core), .D(tie_low), .SCD(first[6]), .SCE(scan_en), .Q(second[6]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain6_2 (.CLK(clk_core), .D(tie_low), .SCD(second[6]), .SCE(scan_en), .Q(scan_out[6]));

  sky130_fd_sc_hd__sdfxtp_1 u_chain7_0 (.CLK(clk_core), .D(tie_low), .SCD(scan_in[7]), .SCE(scan_en), .Q(first[7]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain7_1 (.CLK(clk_core), .D(tie_low), .SCD(first[7]), .SCE(scan_en), .Q(second[7]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain7_2 (.CLK(clk_core), .D(tie_low), .SCD(second[7]), .SCE(scan_en), .Q(scan_out[7]));
endmodule
