module fbc_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_buffered;
  wire clk_top;
  wire d0;
  wire d1;
  wire hold0;
  wire hold1;
  wire d2;
  wire s0;
  wire s1;

  BUFx4_ASAP7_75t_R u_clk_buffer (.A(clk), .Y(clk_buffered));
  BUFx4_ASAP7_75t_R u_clk_top (.A(clk_buffered), .Y(clk_top));
  DFFHQNx1_ASAP7_75t_R u_in (.CLK(clk_top), .D(d), .QN(d0));
  INVx1_ASAP7_75t_R u_inv (.A(d0), .Y(d1));
  BUFx2_ASAP7_75t_R u_hold0 (.A(d1), .Y(hold0));
  BUFx2_ASAP7_75t_R u_hold1 (.A(hold0), .Y(hold1));
  BUFx2_ASAP7_75t_R u_hold2 (.A(hold1), .Y(d2));
  fbc_slice u_slice0 (.clk(clk_buffered), .d(d2), .q(s0));
  fbc_slice u_slice1 (.clk(clk_buffered), .d(s0), .q(s1));
  DFFHQNx1_ASAP7_75t_R u_out (.CLK(clk_top), .D(s1), .QN(q));
endmodule
