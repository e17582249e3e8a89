rtl/fbc_pkg.sv
rtl/fbc_clk_gate.sv
rtl/fbc_rst_sync.sv
rtl/fbc_sram_sp256x256.sv
views/sram/fakeram7_256x256.v
rtl/fbc_lt_cache.sv
rtl/fbc_front.sv
rtl/fbc_rd_arb.sv
rtl/fbc_rd_ret.sv
rtl/fbc_xbar.sv
rtl/fbc_rst_tree.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/front_tb_slice.sv
tests/unit/front_tb.sv
