rtl/fbc_sram_sp256x256.sv
rtl/fbc_sram_2c128x64.sv
rtl/fbc_sram_2c64x64.sv
rtl/fbc_clk_gate.sv
rtl/fbc_sync2.sv
rtl/fbc_rst_sync.sv
views/sram/fakeram7_256x256.v
views/sram/fakeregfile_128x64.v
views/sram/fakeregfile_64x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/wrappers_tb.sv
