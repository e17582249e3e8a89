// Proof harness: the write path's W plan is written only on a free slot.
module wr_plan_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         aw_en,
  input logic         w_en,
  input logic         b_en,
  input logic         done_en,
  input logic [33:0]  cfg_slot_base,
  input logic [33:0]  cfg_slot_stride,
  input logic [33:0]  cfg_lt_base,
  input logic [33:0]  cfg_lt_stride,
  input logic         wb_valid,
  input logic         wb_first,
  input logic [3:0]   wb_slot,
  input logic [16:0]  wb_tile,
  input logic [4:0]   wb_entry,
  input logic [3:0]   wb_beats,
  input logic [511:0] wb_data,
  input logic         axi_awready,
  input logic         axi_wready,
  input logic         axi_bvalid,
  input logic [2:0]   axi_bid,
  input logic [1:0]   axi_bresp,
  input logic         inv_ready
);

  fbc_wr u_wr (
    .clk             (clk),
    .rst_n           (rst_n),
    .aw_en           (aw_en),
    .w_en            (w_en),
    .b_en            (b_en),
    .done_en         (done_en),
    .scan_en         (1'b0),
    .cfg_slot_base   (cfg_slot_base),
    .cfg_slot_stride (cfg_slot_stride),
    .cfg_lt_base     (cfg_lt_base),
    .cfg_lt_stride   (cfg_lt_stride),
    .wb_valid        (wb_valid),
    .wb_first        (wb_first),
    .wb_slot         (wb_slot),
    .wb_tile         (wb_tile),
    .wb_entry        (wb_entry),
    .wb_beats        (wb_beats),
    .wb_data         (wb_data),
    .wb_credit       (),
    .axi_awvalid     (),
    .axi_awready     (axi_awready),
    .axi_awid        (),
    .axi_awaddr      (),
    .axi_awlen       (),
    .axi_wvalid      (),
    .axi_wready      (axi_wready),
    .axi_wdata       (),
    .axi_wstrb       (),
    .axi_wlast       (),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .drop_valid      (),
    .drop_slot       (),
    .drop_tile       (),
    .inv_valid       (),
    .inv_slot        (),
    .inv_tile        (),
    .inv_ready       (inv_ready),
    .rec_done_valid  (),
    .rec_done_slot   (),
    .rec_done_tile   ()
  );

  // START IN RESET
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_comb
    if (!reset_seen)
      assume (!rst_n);

  // PROPERTIES
  // plan_room is exactly "fewer than four entries", and a write lands on the slot after the
  // last one held, so the plan memory is written only on a free slot. The head is read only
  // through w_take, which needs an entry. The broken case claims a bound that the W channel's
  // back-pressure exceeds, to see the proof fail.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (u_wr.plan_room == (u_wr.plan_count != 3'd4));
`ifdef BROKEN_BOUND
      assert (u_wr.plan_count <= 3'd3);
`else
      assert (u_wr.plan_count <= 3'd4);
`endif
      assert (u_wr.plan_wp == u_wr.plan_rp + u_wr.plan_count[1:0]);
      assert (!u_wr.w_take || u_wr.plan_count != 3'd0);
    end
  end

endmodule
