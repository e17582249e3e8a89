module sensor_top (ring_clk, q);
  input ring_clk;
  output q;
  wire ring_clk_buffered;
  wire cs_n_q;
  wire cs_next;
  wire cs_n;
  wire dout;

  BUFx4_ASAP7_75t_R u_ring_buffer (.A(ring_clk), .Y(ring_clk_buffered));
  DFFHQNx1_ASAP7_75t_R u_cs (.CLK(ring_clk_buffered), .D(cs_next), .QN(cs_n_q));
  INVx1_ASAP7_75t_R u_cs_toggle (.A(cs_n_q), .Y(cs_next));
  BUFx2_ASAP7_75t_R u_cs_buffer (.A(cs_n_q), .Y(cs_n));
  fbc_tsense u_tsense (.ts_clk(ring_clk_buffered), .ts_cs_n(cs_n), .ts_dout(dout));
  DFFHQNx1_ASAP7_75t_R u_dout (.CLK(ring_clk_buffered), .D(dout), .QN(q));
endmodule
