// Memory whose inputs break the driver rule in eight ways
module macro_drivers_bad (clk_core, clk_reg, rst_core_n, select, write, address, data);
  input clk_core;
  input clk_reg;
  input rst_core_n;
  input select;
  input write;
  input address;
  input [2:0] data;

  wire tie_high;
  wire tie_low;
  wire select_q;
  wire write_q;
  wire write_buffered;
  wire address_q;
  wire address_gated;
  wire [2:0] data_q;
  wire data_inverted;
  wire data_first;
  wire data_second;
  wire data_buffered;
  wire port1_q;
  wire [7:0] dout0;
  wire [7:0] dout1;

  sky130_fd_sc_hd__conb_1 u_tie (.HI(tie_high), .LO(tie_low));

  // Asynchronous clear on csb0, asynchronous preset on web0
  sky130_fd_sc_hd__dfrtp_1 u_select_q (.CLK(clk_core), .D(select), .RESET_B(rst_core_n), .Q(select_q));
  sky130_fd_sc_hd__dfstp_1 u_write_q (.CLK(clk_core), .D(write), .SET_B(rst_core_n), .Q(write_q));
  sky130_fd_sc_hd__buf_2 u_write_buffer (.A(write_q), .X(write_buffered));

  // Logic on addr0[3]
  sky130_fd_sc_hd__dfxtp_1 u_address_q (.CLK(clk_core), .D(address), .Q(address_q));
  sky130_fd_sc_hd__nand2_1 u_address_gate (.A(address_q), .B(select_q), .Y(address_gated));

  // One inverter on din0[0]; an inverter pair on din0[1] and a buffer on din0[2] are allowed
  sky130_fd_sc_hd__dfxtp_1 u_data_q0 (.CLK(clk_core), .D(data[0]), .Q(data_q[0]));
  sky130_fd_sc_hd__dfxtp_1 u_data_q1 (.CLK(clk_core), .D(data[1]), .Q(data_q[1]));
  sky130_fd_sc_hd__dfxtp_1 u_data_q2 (.CLK(clk_core), .D(data[2]), .Q(data_q[2]));
  sky130_fd_sc_hd__inv_1 u_data_invert (.A(data_q[0]), .Y(data_inverted));
  sky130_fd_sc_hd__inv_2 u_data_first (.A(data_q[1]), .Y(data_first));
  sky130_fd_sc_hd__inv_2 u_data_second (.A(data_first), .Y(data_second));
  sky130_fd_sc_hd__clkbuf_1 u_data_buffer (.A(data_q[2]), .X(data_buffered));

  // Port 1 driven by a flop and selected
  sky130_fd_sc_hd__dfxtp_1 u_port1_q (.CLK(clk_core), .D(address), .Q(port1_q));

  // Clock from the register port, write mask left open
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_memory (
    .clk0(clk_reg),
    .csb0(select_q),
    .web0(write_buffered),
    .addr0({address_q, address_q, address_q, address_q, address_q, address_q, address_gated, address_q, address_q, address_q}),
    .din0({data_q[2], data_q[2], data_q[2], data_q[2], data_q[2], data_buffered, data_second, data_inverted}),
    .dout0(dout0),
    .clk1(tie_low),
    .csb1(tie_low),
    .addr1({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, port1_q}),
    .dout1(dout1)
  );
endmodule
