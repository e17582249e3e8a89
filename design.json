{
  "top": "fbc_top",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_sram_2c128x64.sv",
    "rtl/fbc_sram_2c64x64.sv",
    "rtl/fbc_clk_gate.sv",
    "rtl/fbc_bs_ring.sv",
    "rtl/fbc_tile_seq.sv",
    "rtl/fbc_row_dec.sv",
    "rtl/fbc_wavefront.sv",
    "rtl/fbc_line_buf.sv",
    "rtl/fbc_slice_ret.sv",
    "rtl/fbc_slice.sv",
    "rtl/fbc_enc_credit.sv",
    "rtl/fbc_enc_fifo.sv",
    "rtl/fbc_enc_in_buf.sv",
    "rtl/fbc_enc_predict.sv",
    "rtl/fbc_enc_rice.sv",
    "rtl/fbc_enc_pack.sv",
    "rtl/fbc_enc_row.sv",
    "rtl/fbc_enc_code_buf.sv",
    "rtl/fbc_enc_merge.sv",
    "rtl/fbc_enc_raw.sv",
    "rtl/fbc_enc.sv",
    "rtl/fbc_sram_sp256x256.sv",
    "rtl/fbc_sync2.sv",
    "rtl/fbc_rst_sync.sv",
    "rtl/fbc_rst_tree.sv",
    "rtl/fbc_ring_node.sv",
    "rtl/fbc_cfg_xfer.sv",
    "rtl/fbc_ts_ctrl.sv",
    "rtl/fbc_cfg.sv",
    "rtl/fbc_tsense.sv",
    "rtl/fbc_lt_cache.sv",
    "rtl/fbc_front.sv",
    "rtl/fbc_rd_arb.sv",
    "rtl/fbc_rd_ret.sv",
    "rtl/fbc_rec_in.sv",
    "rtl/fbc_wr.sv",
    "rtl/fbc_xbar.sv",
    "rtl/fbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "views/tsense/fbc_tsense_pkg.sv",
      "tb/fbc_ref_pkg.sv",
      "tb/fbc_tb_pkg.sv",
      "tb/fbc_tb_mem.sv",
      "tb/fbc_tb_mc.sv",
      "tb/fbc_tb_rec.sv",
      "tb/fbc_tb_ring.sv",
      "tb/fbc_tb_checks.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=raw_workload +seed=2",
      "+test=latency_coded +seed=3",
      "+test=latency_raw +seed=4",
      "+test=errors +seed=5",
      "+test=codes +seed=6",
      "+test=slot_stride +seed=7",
      "+test=cache +seed=8",
      "+test=reset_main +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_ring +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_both +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=ring +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/fbc_ref_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fbc_tsense",
    "fbc_slice",
    "fbc_enc"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fbc_top/config.mk",
    "sdc": [
      "constraints/fbc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
