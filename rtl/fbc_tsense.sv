// Thermal sensor black box: ports only, the layout and timing come from its own views.
module fbc_tsense (
  input  logic ts_clk,
  input  logic ts_cs_n,
  output logic ts_dout
);
endmodule
