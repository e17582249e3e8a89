module fbc_slice (clk, scan_en, scan_in, scan_out, rd_valid, ret_valid);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input rd_valid;
  output ret_valid;
  wire clk_buffered;
  wire q0;
  wire q1;
  wire q2;

  BUFx2_ASAP7_75t_R u_clk_buffer (.A(clk), .Y(clk_buffered));
  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk_buffered), .D(rd_valid), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk_buffered), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R u_out_buffer (.A(q1), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_flop2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_R u_flop3 (.CLK(clk), .D(q2), .SE(scan_en), .SI(q2), .QN(scan_out[1]));
  INVx1_ASAP7_75t_R u_ret (.A(scan_out[1]), .Y(ret_valid));
  fakeregfile_64x64 u_mem (.rclk(clk), .wclk(clk));
endmodule
