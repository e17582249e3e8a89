module fbc_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;

  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(d), .QN(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(d), .Y(n2));
  INVx1_ASAP7_75t_L u_inv (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(n3), .QN(q));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeregfile_64x64 u_mem (.rclk(clk), .wclk(clk));
endmodule
