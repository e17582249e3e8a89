module fbc_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_buffered;
  wire clk_read;
  wire clk_write;
  wire q0;
  wire q0_inverted;

  BUFx12f_ASAP7_75t_R u_clk_buffer (.A(clk), .Y(clk_buffered));
  BUFx12f_ASAP7_75t_R u_read_buffer (.A(clk), .Y(clk_read));
  BUFx12f_ASAP7_75t_R u_write_buffer (.A(clk), .Y(clk_write));
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clk_buffered), .D(d), .QN(q0));
  INVx1_ASAP7_75t_R u_inv (.A(q0), .Y(q0_inverted));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clk_buffered), .D(q0_inverted), .QN(q));
  fakeregfile_64x64 u_mem (.rclk(clk_read), .wclk(clk_write));
endmodule
