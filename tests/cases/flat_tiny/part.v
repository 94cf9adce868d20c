// One port register behind its own clock buffer.
module flat_tiny_part (clk, a, y);
  input clk;
  input a;
  output y;

  wire clk_buf;
  wire a_buf;
  wire q;

  BUFx4_ASAP7_75t_R u_clock (.A(clk), .Y(clk_buf));
  BUFx2_ASAP7_75t_R u_in (.A(a), .Y(a_buf));
  DFFHQNx1_ASAP7_75t_R r_hold (.CLK(clk_buf), .D(a_buf), .QN(q));
  BUFx2_ASAP7_75t_R u_out (.A(q), .Y(y));
endmodule
