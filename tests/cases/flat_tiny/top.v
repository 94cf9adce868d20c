// Two copies of a one-register partition between three top registers.
module flat_tiny_top (core_clk, din, dout);
  input core_clk;
  input din;
  output dout;

  wire clk_top;
  wire din_hold;
  wire a0;
  wire y0;
  wire a1;
  wire y1;
  wire dout_n;

  BUFx4_ASAP7_75t_R u_clock (.A(core_clk), .Y(clk_top));
  HB4xp67_ASAP7_75t_R u_hold (.A(din), .Y(din_hold));
  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk_top), .D(din_hold), .QN(a0));
  flat_tiny_part u_part0 (.clk(core_clk), .a(a0), .y(y0));
  DFFHQNx1_ASAP7_75t_R r_mid (.CLK(clk_top), .D(y0), .QN(a1));
  flat_tiny_part u_part1 (.clk(core_clk), .a(a1), .y(y1));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk_top), .D(y1), .QN(dout_n));
  BUFx2_ASAP7_75t_R u_out (.A(dout_n), .Y(dout));
endmodule
