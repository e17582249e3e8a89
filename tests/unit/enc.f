rtl/fbc_pkg.sv
rtl/fbc_clk_gate.sv
rtl/fbc_sram_2c64x64.sv
rtl/fbc_sram_2c128x64.sv
views/sram/fakeregfile_64x64.v
views/sram/fakeregfile_128x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/fbc_enc_fifo.sv
rtl/fbc_enc_predict.sv
rtl/fbc_enc_rice.sv
rtl/fbc_enc_pack.sv
rtl/fbc_enc_row.sv
rtl/fbc_enc_in_buf.sv
rtl/fbc_enc_code_buf.sv
rtl/fbc_enc_raw.sv
rtl/fbc_enc_merge.sv
rtl/fbc_enc_credit.sv
rtl/fbc_enc.sv
tests/unit/enc_model_pkg.sv
tests/unit/enc_tb.sv
