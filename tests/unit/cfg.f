views/tsense/fbc_tsense_pkg.sv
views/tsense/fbc_tsense_model.sv
rtl/fbc_sync2.sv
rtl/fbc_rst_sync.sv
rtl/fbc_clk_gate.sv
rtl/fbc_ring_node.sv
rtl/fbc_ts_ctrl.sv
rtl/fbc_cfg_xfer.sv
rtl/fbc_cfg.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/cfg_tb.sv
