rtl/fbc_pkg.sv
rtl/fbc_clk_gate.sv
rtl/fbc_sram_2c128x64.sv
rtl/fbc_sram_2c64x64.sv
rtl/fbc_row_dec.sv
rtl/fbc_bs_ring.sv
rtl/fbc_tile_seq.sv
rtl/fbc_wavefront.sv
rtl/fbc_line_buf.sv
rtl/fbc_slice_ret.sv
rtl/fbc_slice.sv
views/sram/fakeregfile_128x64.v
views/sram/fakeregfile_64x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/slice_tb.sv
