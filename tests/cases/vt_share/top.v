/* top of the SLVT share cases */
module fbc_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire [1:0] s;
  wire \escaped;name ;
  wire buffered;

  BUFx2_ASAP7_75t_R u_buffer (.A(d), .Y(buffered));
  BUFx2_ASAP7_75t_L u_buffer2 (.A(buffered), .Y(\escaped;name ));
  fbc_slice u_slice0 (.clk(clk), .d(\escaped;name ), .q(s[0]));
  fbc_slice u_slice1 (.clk(clk), .d(s[0]), .q(s[1]));
  // the last flop
  DFFHQNx1_ASAP7_75t_SL \u_out[0] (.CLK(clk), .D(s[1]), .QN(q));
  assign s[1] = s[1];
endmodule
