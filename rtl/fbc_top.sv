// Top level of the reference-frame compressor: front end, cache, AXI master, return crossbar and partitions.
module fbc_top
  import fbc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // TILE REQUESTS
  input  logic                   mc_req_valid,
  output logic                   mc_req_ready,
  input  logic [3:0]             mc_req_slot,
  input  logic [16:0]            mc_req_tile,
  input  logic [5:0]             mc_req_tag,

  // TILE RETURN
  output logic                   mc_ret_valid,
  output logic [5:0]             mc_ret_tag,
  output logic [3:0]             mc_ret_beat,
  output logic                   mc_ret_err,
  output logic [319:0]           mc_ret_data,

  // RECONSTRUCTED SAMPLES
  input  logic                   rec_valid,
  output logic                   rec_ready,
  input  logic [3:0]             rec_slot,
  input  logic [16:0]            rec_tile,
  input  logic [79:0]            rec_data,
  output logic                   rec_done_valid,
  output logic [3:0]             rec_done_slot,
  output logic [16:0]            rec_done_tile,

  // AXI READ
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [2:0]             axi_arid,
  output logic [39:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [2:0]             axi_rid,
  input  logic [511:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  // AXI WRITE
  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [2:0]             axi_awid,
  output logic [39:0]            axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic [2:0]             axi_awsize,
  output logic [1:0]             axi_awburst,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [511:0]           axi_wdata,
  output logic [63:0]            axi_wstrb,
  output logic                   axi_wlast,
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  input  logic [2:0]             axi_bid,
  input  logic [1:0]             axi_bresp,

  // CONFIGURATION RING
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_sdi,
  input  logic                   ring_ld,
  output logic                   ring_sdo,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  // The valid and ready outputs of each edge are gated with a synchronized reset of their
  // own, which asserts at once, so no port accepts a transfer from the first moment of a
  // reset. One synchronizer serves each edge, so that rst_n has few loads and reaches the
  // south edge down the spine. Both are kept apart from the synchronizer that feeds the trees
  // and the configuration block.
  logic       rst_sync_n;
  logic       north_en;     // mc_req_ready, mc_ret_valid, rec_ready, rec_done_valid
  logic       south_en;     // axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready
  logic [3:0] slice_rst_n;
  logic       enc_rst_n;
  logic       west_rst_n;
  logic       spine_rst_n;
  logic       south_rst_n;

  fbc_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  fbc_rst_sync u_north_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (north_en)
  );

  fbc_rst_sync u_south_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (south_en)
  );

  fbc_rst_tree u_rst_tree (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .slice_rst_n (slice_rst_n),
    .enc_rst_n   (enc_rst_n),
    .west_rst_n  (west_rst_n),
    .spine_rst_n (spine_rst_n),
    .south_rst_n (south_rst_n)
  );

  // UNIT RESETS
  // Each unit takes its region's reset through a register of its own, placed beside it, so
  // that no register drives the resets of units that lie apart. The read return and the write
  // path take theirs straight from the synchronizer, which keeps axi_rready and axi_bready
  // within their recovery time.
  logic front_rst_n;
  logic cache_rst_n;
  logic rec_rst_n;
  logic ret_rst_n;
  logic xbar_rst_n;
  logic arb_rst_n;
  logic wr_rst_n;

  always_ff @(posedge clk) begin
    front_rst_n <= west_rst_n;
    cache_rst_n <= west_rst_n;
    rec_rst_n <= west_rst_n;
    ret_rst_n <= rst_sync_n;
    xbar_rst_n <= spine_rst_n;
    arb_rst_n <= south_rst_n;
    wr_rst_n <= rst_sync_n;
  end

  // CONFIGURATION
  logic        main_idle;
  logic        front_quiet;
  logic        rec_quiet;
  logic        cfg_ready;
  logic        cfg_hold;
  logic        cfg_apply;
  logic        cfg_dec_en;
  logic        cfg_enc_en;
  logic [33:0] cfg_slot_base;
  logic [33:0] cfg_slot_stride;
  logic [33:0] cfg_lt_base;
  logic [33:0] cfg_lt_stride;
  logic        ts_clk;
  logic        ts_cs_n;
  logic        ts_dout;

  assign main_idle = front_quiet & rec_quiet;

  fbc_cfg u_cfg (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_sdi        (ring_sdi),
    .ring_ld         (ring_ld),
    .ring_sdo        (ring_sdo),
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .main_idle       (main_idle),
    .cfg_ready       (cfg_ready),
    .cfg_hold        (cfg_hold),
    .cfg_apply       (cfg_apply),
    .cfg_dec_en      (cfg_dec_en),
    .cfg_enc_en      (cfg_enc_en),
    .cfg_slot_base   (cfg_slot_base),
    .cfg_slot_stride (cfg_slot_stride),
    .cfg_lt_base     (cfg_lt_base),
    .cfg_lt_stride   (cfg_lt_stride),
    .ts_clk          (ts_clk),
    .ts_cs_n         (ts_cs_n),
    .ts_dout         (ts_dout)
  );

  fbc_tsense u_tsense (
    .ts_clk  (ts_clk),
    .ts_cs_n (ts_cs_n),
    .ts_dout (ts_dout)
  );

  // FRONT END
  logic               lk_valid;
  logic [7:0]         lk_set;
  logic [7:0]         lk_tag;
  logic [4:0]         lk_index;
  logic               lk_peek;
  logic               res_hit;
  logic [4:0]         res_entry;
  logic               ins_valid;
  logic [7:0]         ins_set;
  logic [7:0]         ins_tag;
  logic [159:0]       ins_entries;
  logic               ins_ready;
  logic               pr_valid;
  logic [7:0]         pr_set;
  logic [7:0]         pr_tag;
  logic               pr_ready;
  logic               pr_hit;
  logic               drop_valid;
  logic [3:0]         drop_slot;
  logic [16:0]        drop_tile;
  logic               inv_valid;
  logic [3:0]         inv_slot;
  logic [16:0]        inv_tile;
  logic               inv_ready;
  logic               fill_req_valid;
  logic [33:0]        fill_req_addr;
  logic [1:0]         fill_req_id;
  logic               fill_req_half;
  logic               fill_req_ready;
  logic               fill_valid;
  logic [1:0]         fill_id;
  logic               fill_err;
  logic [159:0]       fill_data;
  logic [3:0]         fr_push;
  logic               hit_push;
  logic [1:0]         hit_slice;
  logic [33:0]        hit_addr;
  logic [4:0]         hit_ring;
  logic               hit_room;
  logic [3:0][33:0]   fr_addr;
  logic [3:0][4:0]    fr_ring;
  logic [3:0]         fr_busy;
  logic [3:0]         cont_push;
  logic [3:0][33:0]   cont_addr;
  logic [3:0]         cont_fresh;
  logic [3:0][5:0]    cont_ring;
  logic [3:0][5:0]    ring_freed;
  logic [3:0]         first_soon;
  logic [3:0][3:0]    cont_beats;
  logic [3:0]         desc_valid;
  logic [3:0][5:0]    desc_tag;
  logic [3:0][4:0]    desc_base;
  logic [3:0][3:0]    desc_beats;
  logic [3:0]         desc_raw;
  logic [3:0]         desc_err;
  logic [3:0][4:0]    desc_entry;
  logic [3:0]         free_valid;
  logic               tile_returned;

  fbc_front u_front (
    .clk             (clk),
    .rst_n           (front_rst_n),
    .port_en         (north_en),
    .scan_en         (scan_en),
    .mc_req_valid    (mc_req_valid),
    .mc_req_ready    (mc_req_ready),
    .mc_req_slot     (mc_req_slot),
    .mc_req_tile     (mc_req_tile),
    .mc_req_tag      (mc_req_tag),
    .cfg_ready       (cfg_ready),
    .cfg_hold        (cfg_hold),
    .cfg_dec_en      (cfg_dec_en),
    .cfg_apply       (cfg_apply),
    .cfg_slot_base   (cfg_slot_base),
    .cfg_slot_stride (cfg_slot_stride),
    .cfg_lt_base     (cfg_lt_base),
    .cfg_lt_stride   (cfg_lt_stride),
    .tile_returned   (tile_returned),
    .front_quiet     (front_quiet),
    .lk_valid        (lk_valid),
    .lk_set          (lk_set),
    .lk_tag          (lk_tag),
    .lk_index        (lk_index),
    .lk_peek         (lk_peek),
    .res_hit         (res_hit),
    .res_entry       (res_entry),
    .ins_valid       (ins_valid),
    .ins_set         (ins_set),
    .ins_tag         (ins_tag),
    .ins_entries     (ins_entries),
    .ins_ready       (ins_ready),
    .pr_valid        (pr_valid),
    .pr_set          (pr_set),
    .pr_tag          (pr_tag),
    .pr_ready        (pr_ready),
    .pr_hit          (pr_hit),
    .drop_valid      (drop_valid),
    .drop_slot       (drop_slot),
    .drop_tile       (drop_tile),
    .fill_req_valid  (fill_req_valid),
    .fill_req_addr   (fill_req_addr),
    .fill_req_id     (fill_req_id),
    .fill_req_half   (fill_req_half),
    .fill_req_ready  (fill_req_ready),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_err        (fill_err),
    .fill_data       (fill_data),
    .fr_push         (fr_push),
    .hit_push        (hit_push),
    .hit_slice       (hit_slice),
    .hit_addr        (hit_addr),
    .hit_ring        (hit_ring),
    .hit_room        (hit_room),
    .fr_addr         (fr_addr),
    .fr_ring         (fr_ring),
    .fr_busy         (fr_busy),
    .cont_push       (cont_push),
    .cont_addr       (cont_addr),
    .cont_fresh      (cont_fresh),
    .cont_ring       (cont_ring),
    .cont_beats      (cont_beats),
    .ring_freed      (ring_freed),
    .first_soon      (first_soon),
    .desc_valid      (desc_valid),
    .desc_tag        (desc_tag),
    .desc_base       (desc_base),
    .desc_beats      (desc_beats),
    .desc_raw        (desc_raw),
    .desc_err        (desc_err),
    .desc_entry      (desc_entry),
    .free_valid      (free_valid)
  );

  // LENGTH-TABLE CACHE
  logic [1:0]   sram_ce;
  logic [1:0]   sram_we;
  logic [7:0]   sram_addr;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata0;
  logic [255:0] sram_rdata1;

  fbc_lt_cache u_cache (
    .clk         (clk),
    .rst_n       (cache_rst_n),
    .cfg_apply   (cfg_apply),
    .lk_valid    (lk_valid),
    .lk_set      (lk_set),
    .lk_tag      (lk_tag),
    .lk_index    (lk_index),
    .lk_peek     (lk_peek),
    .res_hit     (res_hit),
    .res_entry   (res_entry),
    .ins_valid   (ins_valid),
    .ins_set     (ins_set),
    .ins_tag     (ins_tag),
    .ins_entries (ins_entries),
    .ins_ready   (ins_ready),
    .pr_valid    (pr_valid),
    .pr_set      (pr_set),
    .pr_tag      (pr_tag),
    .pr_ready    (pr_ready),
    .pr_hit      (pr_hit),
    .inv_valid   (inv_valid),
    .inv_set     (inv_tile[12:5]),
    .inv_tag     ({inv_slot, inv_tile[16:13]}),
    .inv_ready   (inv_ready),
    .sram_ce     (sram_ce),
    .sram_we     (sram_we),
    .sram_addr   (sram_addr),
    .sram_wdata  (sram_wdata),
    .sram_rdata0 (sram_rdata0),
    .sram_rdata1 (sram_rdata1)
  );

  fbc_sram_sp256x256 u_lt_way0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata0)
  );

  fbc_sram_sp256x256 u_lt_way1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata1)
  );

  // AXI READ ADDRESS
  logic [3:0]      ring_ready;
  logic [3:0][4:0] ring_head;
  logic [3:0]      ring_pop;
  logic            fillq_ready;
  logic [1:0]      fillq_id;
  logic            fillq_half;
  logic            fillq_pop;

  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd6;
  assign axi_arburst = 2'b01;

  fbc_rd_arb u_rd_arb (
    .clk            (clk),
    .rst_n          (arb_rst_n),
    .port_en        (south_en),
    .scan_en        (scan_en),
    .fr_push        (fr_push),
    .hit_push       (hit_push),
    .hit_slice      (hit_slice),
    .hit_addr       (hit_addr),
    .hit_ring       (hit_ring),
    .hit_room       (hit_room),
    .fr_addr        (fr_addr),
    .fr_ring        (fr_ring),
    .fr_busy        (fr_busy),
    .cont_push      (cont_push),
    .cont_addr      (cont_addr),
    .cont_fresh     (cont_fresh),
    .cont_ring      (cont_ring),
    .cont_beats     (cont_beats),
    .ring_freed     (ring_freed),
    .first_soon     (first_soon),
    .fill_req_valid (fill_req_valid),
    .fill_req_addr  (fill_req_addr),
    .fill_req_id    (fill_req_id),
    .fill_req_half  (fill_req_half),
    .fill_req_ready (fill_req_ready),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .ring_ready     (ring_ready),
    .ring_head      (ring_head),
    .ring_pop       (ring_pop),
    .fillq_ready    (fillq_ready),
    .fillq_id       (fillq_id),
    .fillq_half     (fillq_half),
    .fillq_pop      (fillq_pop)
  );

  // AXI READ DATA
  logic [3:0]        rd_valid;
  logic [3:0][4:0]   rd_addr;
  logic [3:0]        rd_err;
  logic [3:0][511:0] rd_data;

  fbc_rd_ret u_rd_ret (
    .clk         (clk),
    .rst_n       (ret_rst_n),
    .port_en     (south_en),
    .scan_en     (scan_en),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .ring_ready  (ring_ready),
    .ring_head   (ring_head),
    .ring_pop    (ring_pop),
    .fillq_ready (fillq_ready),
    .fillq_id    (fillq_id),
    .fillq_half  (fillq_half),
    .fillq_pop   (fillq_pop),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_err      (rd_err),
    .rd_data     (rd_data),
    .fill_valid  (fill_valid),
    .fill_id     (fill_id),
    .fill_err    (fill_err),
    .fill_data   (fill_data)
  );

  // DECODE SLICES
  logic [3:0]        ret_valid;
  logic [3:0][5:0]   ret_tag;
  logic [3:0][3:0]   ret_beat;
  logic [3:0]        ret_err;
  logic [3:0][319:0] ret_data;
  logic [3:0]        ret_credit;

  fbc_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0 +: SLICE_CHAINS]),
    .scan_out   (scan_out[0 +: SLICE_CHAINS]),
    .desc_valid (desc_valid[0]),
    .desc_tag   (desc_tag[0]),
    .desc_base  (desc_base[0]),
    .desc_beats (desc_beats[0]),
    .desc_raw   (desc_raw[0]),
    .desc_err   (desc_err[0]),
    .desc_entry (desc_entry[0]),
    .rd_valid   (rd_valid[0]),
    .rd_addr    (rd_addr[0]),
    .rd_err     (rd_err[0]),
    .rd_data    (rd_data[0]),
    .free_valid (free_valid[0]),
    .ret_valid  (ret_valid[0]),
    .ret_tag    (ret_tag[0]),
    .ret_beat   (ret_beat[0]),
    .ret_err    (ret_err[0]),
    .ret_data   (ret_data[0]),
    .ret_credit (ret_credit[0])
  );

  fbc_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[SLICE_CHAINS +: SLICE_CHAINS]),
    .desc_valid (desc_valid[1]),
    .desc_tag   (desc_tag[1]),
    .desc_base  (desc_base[1]),
    .desc_beats (desc_beats[1]),
    .desc_raw   (desc_raw[1]),
    .desc_err   (desc_err[1]),
    .desc_entry (desc_entry[1]),
    .rd_valid   (rd_valid[1]),
    .rd_addr    (rd_addr[1]),
    .rd_err     (rd_err[1]),
    .rd_data    (rd_data[1]),
    .free_valid (free_valid[1]),
    .ret_valid  (ret_valid[1]),
    .ret_tag    (ret_tag[1]),
    .ret_beat   (ret_beat[1]),
    .ret_err    (ret_err[1]),
    .ret_data   (ret_data[1]),
    .ret_credit (ret_credit[1])
  );

  fbc_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .desc_valid (desc_valid[2]),
    .desc_tag   (desc_tag[2]),
    .desc_base  (desc_base[2]),
    .desc_beats (desc_beats[2]),
    .desc_raw   (desc_raw[2]),
    .desc_err   (desc_err[2]),
    .desc_entry (desc_entry[2]),
    .rd_valid   (rd_valid[2]),
    .rd_addr    (rd_addr[2]),
    .rd_err     (rd_err[2]),
    .rd_data    (rd_data[2]),
    .free_valid (free_valid[2]),
    .ret_valid  (ret_valid[2]),
    .ret_tag    (ret_tag[2]),
    .ret_beat   (ret_beat[2]),
    .ret_err    (ret_err[2]),
    .ret_data   (ret_data[2]),
    .ret_credit (ret_credit[2])
  );

  fbc_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .desc_valid (desc_valid[3]),
    .desc_tag   (desc_tag[3]),
    .desc_base  (desc_base[3]),
    .desc_beats (desc_beats[3]),
    .desc_raw   (desc_raw[3]),
    .desc_err   (desc_err[3]),
    .desc_entry (desc_entry[3]),
    .rd_valid   (rd_valid[3]),
    .rd_addr    (rd_addr[3]),
    .rd_err     (rd_err[3]),
    .rd_data    (rd_data[3]),
    .free_valid (free_valid[3]),
    .ret_valid  (ret_valid[3]),
    .ret_tag    (ret_tag[3]),
    .ret_beat   (ret_beat[3]),
    .ret_err    (ret_err[3]),
    .ret_data   (ret_data[3]),
    .ret_credit (ret_credit[3])
  );

  // RETURN CROSSBAR
  fbc_xbar u_xbar (
    .clk           (clk),
    .rst_n         (xbar_rst_n),
    .port_en       (north_en),
    .scan_en       (scan_en),
    .ret_valid     (ret_valid),
    .ret_tag       (ret_tag),
    .ret_beat      (ret_beat),
    .ret_err       (ret_err),
    .ret_data      (ret_data),
    .ret_credit    (ret_credit),
    .mc_ret_valid  (mc_ret_valid),
    .mc_ret_tag    (mc_ret_tag),
    .mc_ret_beat   (mc_ret_beat),
    .mc_ret_err    (mc_ret_err),
    .mc_ret_data   (mc_ret_data),
    .tile_returned (tile_returned)
  );

  // ENCODE PATH
  logic         in_valid;
  logic [3:0]   in_slot;
  logic [16:0]  in_tile;
  logic [79:0]  in_data;
  logic         in_credit;
  logic         wb_valid;
  logic         wb_first;
  logic         wb_last;
  logic [3:0]   wb_slot;
  logic [16:0]  wb_tile;
  logic [4:0]   wb_entry;
  logic [3:0]   wb_beats;
  logic [511:0] wb_data;
  logic         wb_credit;

  fbc_rec_in u_rec_in (
    .clk        (clk),
    .rst_n      (rec_rst_n),
    .port_en    (north_en),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_slot   (rec_slot),
    .rec_tile   (rec_tile),
    .rec_data   (rec_data),
    .cfg_ready  (cfg_ready),
    .cfg_hold   (cfg_hold),
    .cfg_enc_en (cfg_enc_en),
    .tile_done  (rec_done_valid),
    .rec_quiet  (rec_quiet),
    .in_valid   (in_valid),
    .in_slot    (in_slot),
    .in_tile    (in_tile),
    .in_data    (in_data),
    .in_credit  (in_credit)
  );

  fbc_enc u_enc (
    .clk       (clk),
    .rst_n     (enc_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[4 * SLICE_CHAINS +: ENC_CHAINS]),
    .scan_out  (scan_out[4 * SLICE_CHAINS +: ENC_CHAINS]),
    .in_valid  (in_valid),
    .in_slot   (in_slot),
    .in_tile   (in_tile),
    .in_data   (in_data),
    .in_credit (in_credit),
    .wb_valid  (wb_valid),
    .wb_first  (wb_first),
    .wb_last   (wb_last),
    .wb_slot   (wb_slot),
    .wb_tile   (wb_tile),
    .wb_entry  (wb_entry),
    .wb_beats  (wb_beats),
    .wb_data   (wb_data),
    .wb_credit (wb_credit)
  );

  assign axi_awsize = 3'd6;
  assign axi_awburst = 2'b01;

  fbc_wr u_wr (
    .clk             (clk),
    .rst_n           (wr_rst_n),
    .aw_en           (south_en),
    .w_en            (south_en),
    .b_en            (south_en),
    .done_en         (north_en),
    .scan_en         (scan_en),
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
    .wb_credit       (wb_credit),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .drop_valid      (drop_valid),
    .drop_slot       (drop_slot),
    .drop_tile       (drop_tile),
    .inv_valid       (inv_valid),
    .inv_slot        (inv_slot),
    .inv_tile        (inv_tile),
    .inv_ready       (inv_ready),
    .rec_done_valid  (rec_done_valid),
    .rec_done_slot   (rec_done_slot),
    .rec_done_tile   (rec_done_tile)
  );

  // TOP SCAN CHAINS
  // The top's own chains and the ring chain are stitched in layout.
  assign scan_out[SCAN_CHAINS-1 : 4 * SLICE_CHAINS + ENC_CHAINS] = '0;

endmodule
