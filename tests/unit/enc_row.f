rtl/fbc_pkg.sv
rtl/fbc_clk_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/fbc_enc_fifo.sv
rtl/fbc_enc_predict.sv
rtl/fbc_enc_rice.sv
rtl/fbc_enc_pack.sv
rtl/fbc_enc_row.sv
tests/unit/enc_model_pkg.sv
tests/unit/enc_row_tb.sv
