module kgeo(clk_core, a, b, c, d, y, z);
  input clk_core;
  input a;
  input b;
  input c;
  input d;
  output y;
  output z;
  wire sum;
  wire carry_n;
  sky130_fd_sc_hd__xor3_1 \u_dispatch.g_lane[0].u_lane._101_  (
    .A(a),
    .B(b),
    .C(c),
    .X(sum)
  );
  sky130_fd_sc_hd__a22oi_1 \u_line_of_sight._202_  (
    .A1(a),
    .A2(b),
    .B1(c),
    .B2(d),
    .Y(carry_n)
  );
  sky130_fd_sc_hd__xor2_1 \u_dispatch.g_lane[0].u_lane._102_  (
    .A(sum),
    .B(d),
    .X(y)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_line_of_sight.carry_q_reg  (
    .CLK(clk_core),
    .D(carry_n),
    .Q(z)
  );
endmodule
