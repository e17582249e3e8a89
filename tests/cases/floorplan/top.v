module fbc_top (clk, rst_n, mc_req_valid, mc_req_ready, rec_valid, axi_arvalid, axi_rready, ring_clk, ring_sdi,
    scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input mc_req_valid;
  output mc_req_ready;
  input rec_valid;
  output axi_arvalid;
  output axi_rready;
  input ring_clk;
  input ring_sdi;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0;
  wire q1;
  wire ts_cs_n;

  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(mc_req_valid), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(rec_valid), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R u_out0 (.A(q1), .Y(scan_out[0]));
  INVx1_ASAP7_75t_R u_ready (.A(q0), .Y(mc_req_ready));
  INVx1_ASAP7_75t_R u_arvalid (.A(q1), .Y(axi_arvalid));
  INVx1_ASAP7_75t_R u_rready (.A(rst_n), .Y(axi_rready));
  SDFHx1_ASAP7_75t_R u_ring0 (.CLK(ring_clk), .D(ring_sdi), .SE(scan_en), .SI(scan_in[1]), .QN(ts_cs_n));
  BUFx2_ASAP7_75t_R u_out1 (.A(ts_cs_n), .Y(scan_out[1]));
  fbc_tsense u_tsense (.ts_clk(ring_clk), .ts_cs_n(ts_cs_n));
  fakeram7_256x256 u_cache (.clk(clk));
  fbc_slice u_slice0 (.clk(clk));
  fbc_slice u_slice1 (.clk(clk));
  fbc_slice u_slice2 (.clk(clk));
  fbc_slice u_slice3 (.clk(clk));
  fbc_enc u_enc (.clk(clk));
endmodule
