// Unit testbench of the front end, length-table cache, read arbiter, read fan-out and return crossbar.
module front_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fbc_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   now = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    now <= now + 1;
  end

  logic       rst_sync_n;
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

  fbc_rst_tree u_rst_tree (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .slice_rst_n (slice_rst_n),
    .enc_rst_n   (enc_rst_n),
    .west_rst_n  (west_rst_n),
    .spine_rst_n (spine_rst_n),
    .south_rst_n (south_rst_n)
  );

  // CONFIGURATION
  logic        cfg_ready = 1'b0;
  logic        cfg_hold = 1'b0;
  logic        cfg_dec_en = 1'b0;
  logic        cfg_apply = 1'b0;
  logic [33:0] cfg_slot_base;
  logic [33:0] cfg_slot_stride;
  logic [33:0] cfg_lt_base;
  logic [33:0] cfg_lt_stride;

  // DEVICE UNDER TEST
  logic               mc_req_valid = 1'b0;
  logic               mc_req_ready;
  logic [3:0]         mc_req_slot = '0;
  logic [16:0]        mc_req_tile = '0;
  logic [5:0]         mc_req_tag = '0;
  logic               mc_ret_valid;
  logic [5:0]         mc_ret_tag;
  logic [3:0]         mc_ret_beat;
  logic               mc_ret_err;
  logic [319:0]       mc_ret_data;
  logic               axi_arvalid;
  logic               axi_arready = 1'b0;
  logic [2:0]         axi_arid;
  logic [39:0]        axi_araddr;
  logic               axi_rvalid = 1'b0;
  logic               axi_rready;
  logic [2:0]         axi_rid = '0;
  logic [511:0]       axi_rdata = '0;
  logic [1:0]         axi_rresp = '0;
  logic               axi_rlast = 1'b0;

  logic               front_quiet;
  logic               tile_returned;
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
  logic               drop_valid = 1'b0;
  logic [3:0]         drop_slot = '0;
  logic [16:0]        drop_tile = '0;
  logic               inv_valid = 1'b0;
  logic [3:0]         inv_slot = '0;
  logic [16:0]        inv_tile = '0;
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
  logic [1:0]         sram_ce;
  logic [1:0]         sram_we;
  logic [7:0]         sram_addr;
  logic [255:0]       sram_wdata;
  logic [255:0]       sram_rdata0;
  logic [255:0]       sram_rdata1;
  logic [3:0]         ring_ready;
  logic [3:0][4:0]    ring_head;
  logic [3:0]         ring_pop;
  logic               fillq_ready;
  logic [1:0]         fillq_id;
  logic               fillq_half;
  logic               fillq_pop;
  logic [3:0]         rd_valid;
  logic [3:0][4:0]    rd_addr;
  logic [3:0]         rd_err;
  logic [3:0][511:0]  rd_data;
  logic [3:0]         ret_valid;
  logic [3:0][5:0]    ret_tag;
  logic [3:0][3:0]    ret_beat;
  logic [3:0]         ret_err;
  logic [3:0][319:0]  ret_data;
  logic [3:0]         ret_credit;
  int                 slice_errors [4];
  logic [3:0]         slice_hold = '0;

  fbc_front u_front (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .port_en         (rst_sync_n),
    .scan_en         (1'b0),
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

  fbc_lt_cache u_cache (
    .clk         (clk),
    .rst_n       (west_rst_n),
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

  fbc_rd_arb u_rd_arb (
    .clk            (clk),
    .rst_n          (south_rst_n),
    .port_en        (rst_sync_n),
    .scan_en        (1'b0),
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

  fbc_rd_ret u_rd_ret (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .port_en     (rst_sync_n),
    .scan_en     (1'b0),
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

  for (genvar k = 0; k < 4; k++) begin : g_slice
    front_tb_slice #(.ID(k)) u_slice (
      .clk        (clk),
      .rst_n      (slice_rst_n[k]),
      .desc_valid (desc_valid[k]),
      .desc_tag   (desc_tag[k]),
      .desc_base  (desc_base[k]),
      .desc_beats (desc_beats[k]),
      .desc_raw   (desc_raw[k]),
      .desc_err   (desc_err[k]),
      .desc_entry (desc_entry[k]),
      .rd_valid   (rd_valid[k]),
      .rd_addr    (rd_addr[k]),
      .rd_err     (rd_err[k]),
      .rd_data    (rd_data[k]),
      .free_valid (free_valid[k]),
      .ret_valid  (ret_valid[k]),
      .ret_tag    (ret_tag[k]),
      .ret_beat   (ret_beat[k]),
      .ret_err    (ret_err[k]),
      .ret_data   (ret_data[k]),
      .ret_credit (ret_credit[k]),
      .hold       (slice_hold[k]),
      .errors     (slice_errors[k])
    );
  end

  fbc_xbar u_xbar (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .port_en       (rst_sync_n),
    .scan_en       (1'b0),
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

  // MEMORY MODEL
  // Length-table bytes live in an associative array with a hashed default. Tile beats carry
  // their own byte address in every 64-bit lane. Listed lines and tiles answer with SLVERR.
  byte unsigned lt_mem [longint];
  int           rewritten_at [longint];  // entries rewritten by an entry write, and their old values
  byte unsigned old_entry [longint];
  bit           bad_line [longint];     // 64-byte table lines whose fill fails
  bit           bad_tile [longint];     // tile byte addresses whose beat 1 fails
  int           lat_min = 8;
  int           lat_max = 8;
  int           fill_lat_extra = 0;
  int           ar_ready_pct = 100;
  bit           reorder = 1'b0;
  bit           bursty = 1'b0;         // hold R back at times, then drain one ID at a time
  int           hold_until = 0;
  int           last_rid = 0;

  function automatic byte unsigned entry_default(input longint addr);
    int h;
    h = int'((addr * 2654435761) >> 7) & 255;
    if (h < 150) begin
      return byte'(1 + h % 20);
    end else if (h < 200) begin
      return 8'd31;
    end else if (h < 240) begin
      return byte'(1 + h % 4);
    end else if (h < 248) begin
      return 8'd0;
    end else begin
      return byte'(21 + h % 10);
    end
  endfunction

  function automatic byte unsigned lt_read(input longint addr);
    if (lt_mem.exists(addr)) begin
      return lt_mem[addr];
    end
    return entry_default(addr);
  endfunction

  function automatic longint tile_addr(input int slot, input int tile);
    return longint'(34'(cfg_slot_base + 34'(slot) * cfg_slot_stride + 34'(tile) * 34'd10)) * 64;
  endfunction

  function automatic longint entry_addr(input int slot, input int tile);
    return longint'(34'(cfg_lt_base + 34'(slot) * cfg_lt_stride)) * 64 + longint'(tile);
  endfunction

  typedef struct {
    logic [2:0]   id;
    logic [511:0] data;
    logic         err;
    int           due;
  } beat_t;

  beat_t rq [8][$];
  int    fills_seen = 0;
  int    fills_of_line [longint];

  always @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      beat_t  b;
      longint a;
      a = longint'(axi_araddr);
      b.id = axi_arid;
      b.due = now + $urandom_range(lat_min, lat_max);
      b.err = 1'b0;
      if (axi_arid == 3'd4) begin
        if (a[5:0] != 0) begin
          $display("ERROR %0d: fill address %h not line aligned", now, a);
          errors++;
        end
        for (int i = 0; i < 64; i++) begin
          b.data[8 * i +: 8] = lt_read(a + i);
        end
        b.err = bad_line.exists(a);
        b.due += fill_lat_extra;
        fills_seen++;
        if (fills_of_line.exists(a)) begin
          fills_of_line[a]++;
        end else begin
          fills_of_line[a] = 1;
        end
      end else begin
        b.data = {8{64'(a)}};
        b.err = 1'b0;
        foreach (bad_tile[t]) begin
          if (a == t + 64) begin
            b.err = 1'b1;
          end
        end
      end
      rq[axi_arid].push_back(b);
    end
    axi_arready <= ($urandom_range(0, 99) < ar_ready_pct);
  end

  // Read data: in order per ID, and in order overall unless reordering is on.
  int rd_seq [8][$];
  int ar_seq = 0;

  always @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      rd_seq[axi_arid].push_back(ar_seq);
      ar_seq <= ar_seq + 1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        rq[i].delete();
        rd_seq[i].delete();
      end
    end else if (!axi_rvalid || axi_rready) begin
      int pick;
      int best;
      pick = -1;
      best = 1 << 30;
      if (bursty && now >= hold_until && $urandom_range(0, 99) == 0) begin
        hold_until = now + $urandom_range(10, 60);
      end
      for (int i = 0; i < 8; i++) begin
        if (bursty && now < hold_until) begin
          break;
        end
        if (rq[i].size() != 0 && rq[i][0].due <= now) begin
          if (bursty && i == last_rid) begin
            pick = i;
            break;
          end else if (reorder) begin
            if (pick < 0 || $urandom_range(0, 1) == 1) begin
              pick = i;
            end
          end else if (rd_seq[i][0] < best) begin
            best = rd_seq[i][0];
            pick = i;
          end
        end
      end
      if (!reorder && pick >= 0) begin
        for (int i = 0; i < 8; i++) begin
          if (rq[i].size() != 0 && rd_seq[i][0] < rd_seq[pick][0]) begin
            pick = -1;
          end
        end
      end
      if (pick >= 0) begin
        beat_t b;
        b = rq[pick].pop_front();
        void'(rd_seq[pick].pop_front());
        last_rid = pick;
        axi_rvalid <= 1'b1;
        axi_rid <= b.id;
        axi_rdata <= b.data;
        axi_rresp <= b.err ? 2'b10 : 2'b00;
        axi_rlast <= 1'b1;
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast <= 1'b0;
      end
    end
  end

  // A copy is applied only with no table fill or probe in flight, since it clears the miss table.
  int fills_back = 0;
  int last_fill_back = 0;
  int last_apply = 0;

  always @(posedge clk) begin
    if (fill_valid) begin
      fills_back++;
      last_fill_back = now;
    end
    if (cfg_apply) begin
      last_apply = now;
      if (fills_seen != fills_back || fill_req_valid || u_rd_arb.fill_v || pr_valid) begin
        $display("ERROR %0d: copy applied with %0d table fills out, fill request %0d, probe %0d",
                 now, fills_seen - fills_back + int'(u_rd_arb.fill_v), fill_req_valid, pr_valid);
        errors++;
      end
    end
  end

  // R channel waits for a slice's beat registers
  int r_waits = 0;

  always @(posedge clk) begin
    if (axi_rvalid && !axi_rready) begin
      r_waits++;
    end
  end

  // SCOREBOARD
  typedef struct {
    int          slot;
    int          tile;
    int          accepted;
    int          slice;
    longint      addr;
    byte unsigned entry;
    bit          desc_seen;
    int          desc_at;
    bit          first_seen;
    int          first_at;
    bit          fill_err;
    int          next_beat;
    bit          expect_hit;
    bit          hit;
    int          reserve;
    bit          has_alt;         // its entry was rewritten just before, either value may come
    byte unsigned alt_entry;
    bit          converted;       // its reservation has become its beats
    bit          short_tile;
    int          short_from;      // first edge at which no request may be taken for it
  } req_t;

  req_t   outstanding [64];
  bit     busy_tag [64];
  int     accepted_count = 0;
  int     retired = 0;
  int     hit_cycles [$];
  int     hit_worst = 0;
  int     ar_busy [4];        // cycles of beat writing ahead of each slice, as the AR port sees it
  bit     ar_busy_add [4];
  int     ready_hits = 0;
  int     all_hits = 0;
  int     all_hit_worst = 0;
  int     ready_hit_worst = 0;

  localparam int HIT_EDGES = 6;   // request handshake to AR handshake of a hit, AR always ready
  int     response_gaps [2] = '{2, 9};

  function automatic bit entry_error(input byte unsigned e);
    return (e == 0) || (e > 20 && e != 31);
  endfunction

  function automatic int entry_beats(input byte unsigned e);
    if (entry_error(e)) begin
      return 0;
    end
    if (e == 31) begin
      return 10;
    end
    return (e + 1) / 2;
  endfunction

  // request acceptance
  always @(posedge clk) begin
    if (mc_req_valid && mc_req_ready) begin
      req_t r;
      if (busy_tag[mc_req_tag]) begin
        $display("ERROR %0d: tag %0d reused while outstanding", now, mc_req_tag);
        errors++;
      end
      if (cfg_hold_seen) begin
        $display("ERROR %0d: request accepted while a copy waits", now);
        errors++;
      end
      r.slot = mc_req_slot;
      r.tile = mc_req_tile;
      r.accepted = now;
      r.slice = u_front.choice;
      r.addr = tile_addr(mc_req_slot, mc_req_tile);
      r.entry = lt_read(entry_addr(mc_req_slot, mc_req_tile));
      r.desc_seen = 1'b0;
      r.desc_at = 0;
      r.first_seen = 1'b0;
      r.first_at = 0;
      r.fill_err = 1'b0;
      r.next_beat = 0;
      r.expect_hit = expect_hit_next;
      r.hit = 1'b0;
      r.reserve = int'(u_front.next_reserve);
      r.has_alt = rewritten_at.exists(entry_addr(mc_req_slot, mc_req_tile))
                  && now - rewritten_at[entry_addr(mc_req_slot, mc_req_tile)] < 100;
      r.alt_entry = r.has_alt ? old_entry[entry_addr(mc_req_slot, mc_req_tile)] : 8'd0;
      r.converted = 1'b0;
      r.short_tile = 1'b0;
      r.short_from = 0;
      outstanding[mc_req_tag] = r;
      busy_tag[mc_req_tag] = 1'b1;
      accepted_count++;
    end
  end

  // SLICE CHOICE AND CREDITS
  // The bench keeps each slice's credit registers from the events it sees. A credit goes below
  // zero when a slice takes a request whose reservation it does not hold. A request's
  // reservation is charged three cycles after its edge, a hit that fits its reservation gives
  // back the difference two cycles after it is classified, any other tile gives it back as it
  // issues, a cycle before its descriptor register, and each free gives its beats back two
  // cycles later, a raw tile's first 8 before the rest. The choice also takes off the
  // reservations of the requests of the last two edges, and ready counts a free a cycle earlier.
  typedef struct {
    int due;
    int slice;
    int beats;
    int descs;
  } credit_t;

  localparam int CREDIT_FLOOR = -9;  // a 10-beat reservation taken on a credit of 1

  credit_t credit_due [$];
  int  ring_model [4];
  int  credit_low = 0;         // lowest credit after charges
  int  desc_model [4];
  int  ring_before [4];        // ring_model in the cycle before
  int  free_beats_now [4];     // free of the last cycle, counted by ready only
  int  free_desc_now [4];
  int  owed_beats [4][$];
  bit  owed_raw [4][$];
  bit  owed_part [4];
  int  take1_slice = -1;       // requests taken at the last edge and the one before
  int  take1_reserve = 0;
  int  take2_slice = -1;
  int  take2_reserve = 0;
  int  take1_at = -10;         // cycle that ended with a taken request
  int  take2_at = -10;
  int  last_chosen = 3;
  int  run_slice = -1;
  int  run_length = 0;
  int  run_longest = 0;
  int  taken_by [4];
  int  first_after_reset = -1;
  bit  reset_seen = 1'b0;
  int  credit_taken [64];      // credit of the slice chosen, after the charges and before its own
  int  choice_tier [7];        // alone, by the whole reservation, by descriptors, by the least credit, by the most credit in debt, by rotation, away from the last edge's slice
  int  shorts_seen = 0;
  int  shorts_hit = 0;         // found short at their lookup, not at a fill
  int  shorts_waited = 0;      // found their slice without the beats they lack

  // RESERVATION MODEL
  // A request waiting while ready is low is looked at in every cycle. The look's result, two
  // cycles later, sets the reservation for the coming edge only while a request was pending at
  // both edges since, and only while ready stays low. Ready high puts it back to 10 beats, and
  // so does a configuration copy, after which the looks made up to its apply cycle do not count.
  // Pending means valid high and mc_req_ready low at the pins. Ready that rises on a look's
  // reservation under 10 beats shows on mc_req_ready only while a request has been pending at
  // both edges before, so a withdrawal in those edges holds the pin low for the transfer edge.
  int  reserve_model = 10;
  bit  pending_now = 1'b0;     // a request was on the pins at the last edge and not taken
  bit  pending_before = 1'b0;
  bit  ready_model = 1'b0;     // ready as the room gives it, ahead of the pin's gate
  bit  ready_sized = 1'b0;     // ready rose at the last edge on a reservation under 10 beats
  int  ready_gated = 0;        // edges at which the gate held mc_req_ready low
  bit  look_made [3];          // looks of this cycle, the last and the one before
  bit [2:0] apply_recent;      // a copy applied in this cycle, the last or the one before
  bit  look_served [3];
  int  look_slot [3];
  int  look_tile [3];
  int  pin_slot = 0;
  int  pin_tile = 0;
  int  looks = 0;
  int  looks_given = 0;
  int  looks_refused [3];      // by an invalidation, a probe, an install

  // the arbiter's pacing count stays within the bound that the plan derives
  int busy_max = 0;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (u_rd_arb.rst_n && int'(u_rd_arb.busy[k]) > busy_max) begin
        busy_max = int'(u_rd_arb.busy[k]);
      end
    end
  end

  // Among the slices with a beat of credit and a descriptor: those whose credit holds the whole
  // reservation, then the most descriptors left, then the least credit among slices that hold
  // the reservation or the most credit among slices in debt, then the first in rotation after
  // the slice chosen last.
  function automatic int expect_slice(input int need, input int start, input int credit [4],
                                      input int descs_left [4], input int recent, output int tier);
    bit cand [4];
    int count;
    bit fits;
    int top_desc;
    int target;
    count = 0;
    fits = 1'b0;
    for (int k = 0; k < 4; k++) begin
      cand[k] = credit[k] >= 1 && descs_left[k] >= 1;
      count += int'(cand[k]);
      fits |= cand[k] && credit[k] >= need;
    end
    tier = 0;
    if (count > 1) begin
      tier = 5;

      // whole reservation
      if (fits) begin
        count = 0;
        for (int k = 0; k < 4; k++) begin
          cand[k] &= credit[k] >= need;
          count += int'(cand[k]);
        end
        tier = (count == 1) ? 1 : tier;
      end

      // not the slice that took the request at the last edge
      if (count > 1 && recent >= 0 && cand[recent]) begin
        count -= 1;
        cand[recent] = 1'b0;
        tier = (count == 1) ? 6 : tier;
      end

      // descriptors
      if (count > 1) begin
        top_desc = -1;
        for (int k = 0; k < 4; k++) begin
          if (cand[k] && descs_left[k] > top_desc) begin
            top_desc = descs_left[k];
          end
        end
        count = 0;
        for (int k = 0; k < 4; k++) begin
          cand[k] &= descs_left[k] == top_desc;
          count += int'(cand[k]);
        end
        tier = (count == 1) ? 2 : tier;
      end

      // credit
      if (count > 1) begin
        target = fits ? 1 << 30 : -(1 << 30);
        for (int k = 0; k < 4; k++) begin
          if (cand[k] && (fits ? credit[k] < target : credit[k] > target)) begin
            target = credit[k];
          end
        end
        count = 0;
        for (int k = 0; k < 4; k++) begin
          cand[k] &= credit[k] == target;
          count += int'(cand[k]);
        end
        tier = (count == 1) ? (fits ? 3 : 4) : tier;
      end
    end
    for (int i = 1; i <= 4; i++) begin
      if (cand[(start + i) % 4]) begin
        return (start + i) % 4;
      end
    end
    return -1;
  endfunction

  // While the port is off the pins show no ready, and the block is reset two edges later.
  always @(posedge clk) begin
    if (west_rst_n !== 1'b1 || rst_sync_n !== 1'b1) begin
      for (int k = 0; k < 4; k++) begin
        ring_model[k] = RING_BEATS;
        desc_model[k] = SLICE_DESCS;
        ring_before[k] = RING_BEATS;
        free_beats_now[k] = 0;
        free_desc_now[k] = 0;
        owed_beats[k].delete();
        owed_raw[k].delete();
        owed_part[k] = 1'b0;
      end
      credit_due.delete();
      take1_slice = -1;
      take2_slice = -1;
      take1_at = -10;
      take2_at = -10;
      last_chosen = 3;
      run_slice = -1;
      run_length = 0;
      reset_seen = 1'b1;
      reserve_model = 10;
      pending_now = 1'b0;
      pending_before = 1'b0;
      ready_model = 1'b0;
      ready_sized = 1'b0;
      apply_recent = '0;
      for (int i = 0; i < 3; i++) begin
        look_made[i] = 1'b0;
        look_served[i] = 1'b0;
      end
    end else begin
      int  charged [4];
      int  charges [4];
      int  ring_left [4];
      int  descs_left [4];
      int  room_one;
      bit  room_two;
      bit  ready_expect;
      bit  ready_pin;
      bit  look_now;
      bit  served;
      bit  taken;

      // CREDITS OF THIS CYCLE
      for (int i = credit_due.size() - 1; i >= 0; i--) begin
        if (credit_due[i].due <= now) begin
          ring_model[credit_due[i].slice] += credit_due[i].beats;
          desc_model[credit_due[i].slice] += credit_due[i].descs;
          credit_due.delete(i);
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (u_front.desc_v[k]) begin
          int t;
          int beats;
          t = u_front.desc_tag_q[k];
          beats = int'(u_front.desc_beats_q[k]);
          if (busy_tag[t] && !outstanding[t].converted) begin
            // issued in the cycle before, from the slice's queue
            outstanding[t].converted = 1'b1;
            ring_model[k] += outstanding[t].reserve - beats;
            if ((beats > outstanding[t].reserve) != outstanding[t].short_tile) begin
              $display("ERROR %0d: tag %0d of %0d beats on a reservation of %0d issued as %sa short tile",
                       now, t, beats, outstanding[t].reserve, outstanding[t].short_tile ? "" : "not ");
              errors++;
            end
            if (beats > outstanding[t].reserve) begin
              shorts_seen++;
              if (ring_before[k] < beats - outstanding[t].reserve || take1_at >= now - 3) begin
                $display("ERROR %0d: short tile of tag %0d issued on slice %0d with %0d beats free for the %0d it lacks, last request taken at %0d",
                         now, t, k, ring_before[k], beats - outstanding[t].reserve, take1_at);
                errors++;
              end
            end
          end
        end
      end

      // CREDIT REGISTERS
      for (int k = 0; k < 4; k++) begin
        if (ring_model[k] != int'($signed(u_front.ring_credit[k])) || desc_model[k] != int'(u_front.desc_credit[k])) begin
          $display("ERROR %0d: slice %0d credits %0d beats %0d descriptors, the bench keeps %0d and %0d",
                   now, k, $signed(u_front.ring_credit[k]), u_front.desc_credit[k], ring_model[k], desc_model[k]);
          errors++;
          ring_model[k] = int'($signed(u_front.ring_credit[k]));
          desc_model[k] = int'(u_front.desc_credit[k]);
        end
        charged[k] = ((take1_slice == k) ? take1_reserve : 0) + ((take2_slice == k) ? take2_reserve : 0);
        charges[k] = int'(take1_slice == k) + int'(take2_slice == k);
        ring_left[k] = ring_model[k] - charged[k];
        descs_left[k] = desc_model[k] - charges[k];
        if (ring_left[k] < CREDIT_FLOOR || ring_left[k] > RING_BEATS || ring_model[k] > RING_BEATS
            || descs_left[k] < 0 || desc_model[k] > SLICE_DESCS) begin
          $display("ERROR %0d: slice %0d has a credit of %0d beats and %0d descriptors after charges, %0d and %0d before",
                   now, k, ring_left[k], descs_left[k], ring_model[k], desc_model[k]);
          errors++;
        end
        if (ring_left[k] < credit_low) begin
          credit_low = ring_left[k];
        end
      end

      // RESERVATION
      if (reserve_model != int'(u_front.next_reserve)) begin
        $display("ERROR %0d: reservation for the coming edge %0d beats, the bench expects %0d",
                 now, u_front.next_reserve, reserve_model);
        errors++;
        reserve_model = int'(u_front.next_reserve);
      end

      // READY
      // When low it rises on a slice with a beat of credit and a descriptor, when high it stays
      // only with two such slices, or one with 11 beats and two descriptors. The other terms of
      // ready come from the block.
      ready_pin = ready_model && (!ready_sized || (pending_now && pending_before));
      if (mc_req_ready != ready_pin) begin
        $display("ERROR %0d: mc_req_ready %0d, the bench expects %0d (ready %0d, risen on a reservation under 10 beats %0d, pending at the last two edges %0d %0d)",
                 now, mc_req_ready, ready_pin, ready_model, ready_sized, pending_before, pending_now);
        errors++;
      end
      ready_gated += int'(ready_model && !mc_req_ready);
      room_one = 0;
      room_two = 1'b0;
      for (int k = 0; k < 4; k++) begin
        int beats;
        int descs;
        beats = ring_left[k] + free_beats_now[k];
        descs = descs_left[k] + free_desc_now[k];
        room_one += int'(beats >= 1 && descs >= 1);
        room_two |= beats >= 11 && descs >= 2;
      end
      ready_expect = u_front.ready_base && (ready_model ? (room_one >= 2 || room_two) : room_one >= 1);
      if (ready_expect != u_front.ready_next) begin
        $display("ERROR %0d: ready for the next edge %0d with ready %0d, the room gives %0d (reservation %0d)",
                 now, u_front.ready_next, ready_model, ready_expect, reserve_model);
        errors++;
        ready_expect = u_front.ready_next;
      end

      // TAKEN REQUEST
      taken = mc_req_valid && mc_req_ready;
      if (taken) begin
        int c;
        int want;
        int tier;
        c = int'(u_front.choice);
        want = expect_slice(reserve_model, last_chosen, ring_left, descs_left, take1_slice, tier);
        if (c != want) begin
          $display("ERROR %0d: request with a reservation of %0d went to slice %0d, expected %0d (credits %0d %0d %0d %0d, descriptors %0d %0d %0d %0d, last %0d)",
                   now, reserve_model, c, want, ring_left[0], ring_left[1], ring_left[2], ring_left[3],
                   descs_left[0], descs_left[1], descs_left[2], descs_left[3], last_chosen);
          errors++;
        end
        choice_tier[tier]++;
        credit_taken[mc_req_tag] = ring_left[c];
        for (int t = 0; t < 64; t++) begin
          if (busy_tag[t] && outstanding[t].short_tile && !outstanding[t].converted
              && outstanding[t].short_from <= now) begin
            $display("ERROR %0d: request taken while the short tile of tag %0d waits since %0d", now, t,
                     outstanding[t].short_from - 2);
            errors++;
          end
        end
        if (reset_seen) begin
          first_after_reset = c;
          reset_seen = 1'b0;
        end
        taken_by[c]++;
        last_chosen = c;
        run_length = (c == run_slice) ? run_length + 1 : 1;
        run_slice = c;
        if (run_length > run_longest) begin
          run_longest = run_length;
        end
        credit_due.push_back('{now + 3, c, -reserve_model, -1});
      end
      take2_slice = take1_slice;
      take2_reserve = take1_reserve;
      take1_slice = taken ? int'(u_front.choice) : -1;
      take1_reserve = reserve_model;
      if (taken) begin
        take2_at = take1_at;
        take1_at = now;
      end

      // LOOKS
      // A look gives way to an invalidation read or compare, a probe and an install that waits.
      look_now = pending_now && !ready_model;
      served = look_now && !inv_valid && !inv_ready && !pr_valid && !ins_valid;
      if ((lk_valid && lk_peek) != look_now || u_cache.peek_read != served) begin
        $display("ERROR %0d: look %0d served %0d, the bench expects %0d and %0d (invalidation %0d %0d, probe %0d, install %0d)",
                 now, lk_valid && lk_peek, u_cache.peek_read, look_now, served, inv_valid, inv_ready, pr_valid, ins_valid);
        errors++;
      end
      if (u_front.req_v && !(lk_valid && !lk_peek && sram_ce == 2'b11 && sram_we == 2'b00 && sram_addr == lk_set)) begin
        $display("ERROR %0d: lookup of a taken request does not read the SRAM", now);
        errors++;
      end
      if (look_now && pr_valid && !(inv_valid && !inv_ready) && !pr_ready) begin
        $display("ERROR %0d: probe waits behind a look", now);
        errors++;
      end
      if (look_now && inv_valid && !inv_ready && !(sram_ce == 2'b11 && sram_addr == inv_tile[12:5])) begin
        $display("ERROR %0d: invalidation read waits behind a look", now);
        errors++;
      end
      if (look_now) begin
        looks++;
        if (inv_valid || inv_ready) begin
          looks_refused[0]++;
        end else if (pr_valid) begin
          looks_refused[1]++;
        end else if (ins_valid) begin
          looks_refused[2]++;
        end
      end
      look_made[2] = look_made[1];
      look_served[2] = look_served[1];
      look_slot[2] = look_slot[1];
      look_tile[2] = look_tile[1];
      look_made[1] = look_made[0];
      look_served[1] = look_served[0];
      look_slot[1] = look_slot[0];
      look_tile[1] = look_tile[0];
      look_made[0] = look_now;
      look_served[0] = served;
      look_slot[0] = pin_slot;
      look_tile[0] = pin_tile;

      // A look made two cycles before has its answer now, from the cache or the miss table.
      apply_recent = {apply_recent[1:0], cfg_apply};
      begin
        bit           given;
        byte unsigned entry;
        int           look_reserve;
        given = look_made[2] && apply_recent == 3'b000 && ((look_served[2] && res_hit) || u_front.table_hit);
        entry = (look_served[2] && res_hit) ? res_entry : u_front.table_entry;
        look_reserve = given ? entry_beats(entry) : 10;
        if (given) begin
          longint a;
          looks_given++;
          a = entry_addr(look_slot[2], look_tile[2]);
          if (entry[4:0] != lt_read(a) && !(rewritten_at.exists(a) && now - rewritten_at[a] < 60)) begin
            $display("ERROR %0d: look at slot %0d tile %0d gave entry %0d, not %0d", now, look_slot[2],
                     look_tile[2], entry, lt_read(a));
            errors++;
          end
        end
        ready_sized = ready_expect && !ready_model && reserve_model < 10;
        if (ready_model || cfg_apply) begin
          reserve_model = 10;
        end else if (!ready_expect) begin
          if (look_made[2] && apply_recent == 3'b000 && pending_before && pending_now) begin
            reserve_model = look_reserve;
          end else if (!pending_now) begin
            reserve_model = 10;
          end
        end
      end
      pending_before = pending_now;
      pending_now = mc_req_valid && !mc_req_ready;
      ready_model = ready_expect;
      pin_slot = mc_req_slot;
      pin_tile = mc_req_tile;

      // HITS AND RESOLVED MISSES
      // A hit that fits gives back its reservation less its beats two cycles on. A hit or a
      // resolved miss with more beats than its reservation is short, and no request may be
      // taken from two edges after that on.
      if (u_front.hit3 && busy_tag[u_front.look3_tag]) begin
        int t;
        int beats;
        t = u_front.look3_tag;
        beats = entry_beats(u_front.entry3);
        if (int'(u_front.look3_slice) != outstanding[t].slice || int'(u_front.look3_reserve) != outstanding[t].reserve) begin
          $display("ERROR %0d: tag %0d looked up on slice %0d with %0d beats, taken on %0d with %0d", now, t,
                   u_front.look3_slice, u_front.look3_reserve, outstanding[t].slice, outstanding[t].reserve);
          errors++;
        end
        if (beats <= outstanding[t].reserve) begin
          outstanding[t].converted = 1'b1;
          credit_due.push_back('{now + 2, outstanding[t].slice, outstanding[t].reserve - beats, 0});
        end else begin
          outstanding[t].short_tile = 1'b1;
          outstanding[t].short_from = now + 2;
          shorts_hit++;
          shorts_waited += int'(ring_model[outstanding[t].slice] < beats - outstanding[t].reserve);
        end
      end
      if (u_front.pick_v && busy_tag[u_front.pick_tag]) begin
        int t;
        int beats;
        t = u_front.pick_tag;
        beats = u_front.pick_err ? 0 : entry_beats(u_front.pick_entry);
        if (beats > outstanding[t].reserve) begin
          outstanding[t].short_tile = 1'b1;
          outstanding[t].short_from = now + 2;
          shorts_waited += int'(ring_model[outstanding[t].slice] < beats - outstanding[t].reserve);
        end
      end

      // DESCRIPTORS AND FREES
      for (int k = 0; k < 4; k++) begin
        ring_before[k] = ring_model[k];
        free_beats_now[k] = 0;
        free_desc_now[k] = 0;
        if (desc_valid[k]) begin
          owed_beats[k].push_back(int'(desc_beats[k]));
          owed_raw[k].push_back(desc_raw[k] && !desc_err[k]);
        end
        if (free_valid[k]) begin
          if (owed_beats[k].size() == 0) begin
            $display("ERROR %0d: slice %0d frees a tile that it does not hold", now, k);
            errors++;
          end else begin
            if (owed_raw[k][0] && !owed_part[k]) begin
              free_beats_now[k] = 8;
              owed_part[k] = 1'b1;
            end else begin
              free_beats_now[k] = owed_beats[k][0] - (owed_part[k] ? 8 : 0);
              free_desc_now[k] = 1;
              void'(owed_beats[k].pop_front());
              void'(owed_raw[k].pop_front());
              owed_part[k] = 1'b0;
            end
            credit_due.push_back('{now + 2, k, free_beats_now[k], free_desc_now[k]});
          end
        end
      end
    end
  end

  // ready must fall one cycle after a copy starts to wait
  logic cfg_hold_q = 1'b0;
  bit   cfg_hold_seen;
  bit   expect_hit_next = 1'b0;

  always @(posedge clk) begin
    cfg_hold_q <= cfg_hold;
  end

  assign cfg_hold_seen = cfg_hold && cfg_hold_q;

  // hits seen at the classify stage
  always @(posedge clk) begin
    if (u_front.look3_v && busy_tag[u_front.look3_tag]) begin
      outstanding[u_front.look3_tag].hit = u_front.hit3;
    end
  end

  // replacement: a model of the valid, LRU and tag state, kept from the cache's own events,
  // gives the way that every install must replace
  bit   model_valid [2][256];
  bit   model_lru [256];
  int   installs_checked = 0;

  always @(posedge clk) begin
    if (!west_rst_n || cfg_apply) begin
      for (int i = 0; i < 256; i++) begin
        model_valid[0][i] = 1'b0;
        model_valid[1][i] = 1'b0;
        model_lru[i] = 1'b0;
      end
    end else begin
      if (u_cache.install) begin
        int expect_way;
        expect_way = !model_valid[0][ins_set] ? 0 : (!model_valid[1][ins_set] ? 1 : int'(model_lru[ins_set]));
        if (int'(u_cache.victim) != expect_way) begin
          $display("ERROR %0d: install into set %0d replaces way %0d, LRU gives %0d", now, ins_set, u_cache.victim, expect_way);
          errors++;
        end
        installs_checked++;
      end
      if (u_cache.hit0 || u_cache.hit1) begin
        model_lru[u_cache.look_set] = u_cache.hit0;
      end
      if (u_cache.clear0) begin
        model_valid[0][u_cache.inv_set_q] = 1'b0;
      end
      if (u_cache.clear1) begin
        model_valid[1][u_cache.inv_set_q] = 1'b0;
      end
      if (u_cache.install) begin
        model_valid[u_cache.victim][ins_set] = 1'b1;
        model_lru[ins_set] = !u_cache.victim;
      end
    end
  end

  // a line is never held in both ways
  always @(posedge clk) begin
    if (west_rst_n && u_cache.install) begin
      logic [7:0] other_tag;
      bit         other_valid;
      other_valid = u_cache.victim ? u_cache.valid0[ins_set] : u_cache.valid1[ins_set];
      other_tag = u_cache.victim ? u_lt_way0.u_mem.mem[ins_set][7:0] : u_lt_way1.u_mem.mem[ins_set][7:0];
      if (other_valid && other_tag == ins_tag) begin
        $display("ERROR %0d: line %h of set %0d installed while the other way holds it", now, ins_tag, ins_set);
        errors++;
      end
    end
  end

  // descriptors
  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (desc_valid[k]) begin
        int t;
        t = desc_tag[k];
        if (!busy_tag[t]) begin
          $display("ERROR %0d: descriptor for idle tag %0d", now, t);
          errors++;
        end else begin
          req_t   r;
          bit     err_expect;
          r = outstanding[t];
          if (r.has_alt && desc_entry[k] == r.alt_entry[4:0] && desc_entry[k] != r.entry[4:0]) begin
            r.entry = r.alt_entry;
            outstanding[t].entry = r.alt_entry;
          end
          err_expect = entry_error(r.entry);
          if (r.slice != k) begin
            $display("ERROR %0d: tag %0d went to slice %0d, chosen at its request was %0d", now, t, k, r.slice);
            errors++;
          end
          if (bad_line.exists(line_of(r.slot, r.tile)) && !err_expect) begin
            if (desc_err[k]) begin
              outstanding[t].fill_err = 1'b1;
            end else begin
              $display("ERROR %0d: tag %0d on a line whose fills fail is no error tile", now, t);
              errors++;
            end
          end else begin
            if (desc_err[k] != err_expect
                || (!err_expect && (desc_entry[k] != r.entry[4:0]))
                || (!err_expect && (desc_beats[k] != entry_beats(r.entry)))
                || desc_raw[k] != (!err_expect && r.entry == 31)) begin
              $display("ERROR %0d: tag %0d descriptor err %0d entry %0d beats %0d raw %0d, expected entry %0d",
                       now, t, desc_err[k], desc_entry[k], desc_beats[k], desc_raw[k], r.entry);
              errors++;
            end
          end
          outstanding[t].desc_seen = 1'b1;
          outstanding[t].desc_at = now;
        end
      end
    end
  end

  // read addresses: first-read latency and continuation pacing
  // Two open requests of one tile can share a slice, and a later one that hits can overtake an
  // earlier one that waited on its fill. A tile's descriptor leaves a cycle or more before its
  // first read, and while the AR channel is ready the descriptors of a slice leave in the order
  // of its first reads, so the read belongs to the earliest descriptor without one.
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        ar_busy[k] = 0;
      end
    end else if (axi_arvalid && axi_arready && axi_arid < 3'd4) begin
      int     k;
      bit     first;
      int     oldest;
      k = axi_arid;
      first = 1'b0;
      oldest = -1;
      for (int t = 0; t < 64; t++) begin
        if (busy_tag[t] && outstanding[t].slice == k && !outstanding[t].first_seen && outstanding[t].desc_seen
            && outstanding[t].addr == longint'(axi_araddr)) begin
          if (oldest < 0 || outstanding[t].desc_at < outstanding[oldest].desc_at) begin
            oldest = t;
          end
        end
      end
      if (oldest >= 0) begin
        int delta;
        first = 1'b1;
        outstanding[oldest].first_seen = 1'b1;
        outstanding[oldest].first_at = now;
        delta = now - outstanding[oldest].accepted;
        if (outstanding[oldest].hit) begin
          all_hits++;
          if (delta > all_hit_worst) begin
            all_hit_worst = delta;
          end
          if (ar_ready_pct == 100 && !outstanding[oldest].short_tile && delta > ready_hit_worst) begin
            ready_hit_worst = delta;
          end
        end
        if (outstanding[oldest].hit && !outstanding[oldest].short_tile && ar_ready_pct == 100) begin
          ready_hits++;
          if (delta > hit_worst) begin
            hit_worst = delta;
          end
          if (delta != HIT_EDGES) begin
            $display("ERROR %0d: hit of tag %0d took %0d cycles to its AR, not %0d", now, oldest, delta, HIT_EDGES);
            errors++;
          end
        end
        if (outstanding[oldest].expect_hit) begin
          hit_cycles.push_back(delta);
          if (!outstanding[oldest].hit) begin
            $display("ERROR %0d: tag %0d expected to hit", now, oldest);
            errors++;
          end
          if (delta != HIT_EDGES && !outstanding[oldest].short_tile) begin
            $display("ERROR %0d: hit of tag %0d took %0d cycles to its AR, not %0d", now, oldest, delta, HIT_EDGES);
            errors++;
          end
        end
      end
      if (!first && ar_busy[k] > 0) begin
        $display("ERROR %0d: continuation read of slice %0d with %0d cycles of beats ahead", now, k, ar_busy[k]);
        errors++;
      end
      ar_busy_add[k] = 1;
    end
  end

  always @(posedge clk) begin
    #0.1;
    for (int k = 0; k < 4; k++) begin
      if (ar_busy[k] > 0) begin
        ar_busy[k]--;
      end
      if (ar_busy_add[k]) begin
        ar_busy[k] += 4;
        ar_busy_add[k] = 0;
      end
    end
  end

  // RING POSITIONS
  // Beats are numbered per slice in descriptor order, and the slice's frees count them off in
  // the same order, a raw tile's leading 8 beats with its first free. A read may reach the AR
  // channel only for a beat less than 32 ahead of the beats freed, when no older tile holds its
  // position. A tile's first read is the one at its address, and the other reads of a slice
  // come in descriptor order.
  typedef struct {
    int     tag;
    longint addr;
    int     first;         // allocation number of beat 0
    int     beats;
    bit     first_read;
    int     next_beat;     // next continuation read
  } ring_tile_t;

  ring_tile_t ring_tiles [4][$];
  int  alloc_count [4];        // beats allocated
  int  freed_count [4];        // beats freed
  int  gate_owed [4][$];       // beats of each tile not freed yet
  bit  gate_raw [4][$];
  bit  gate_part [4];
  int  tile_held [64];         // beats of the tile allocated while an older tile held them
  int  tile_reads [64];        // reads made of the tile
  int  held_tiles = 0;
  int  held_reads = 0;         // reads of beats that were held when allocated
  int  debt_hits = 0;          // hits allocated over held beats, measured with AR always ready

  always @(posedge clk) begin
    if (west_rst_n !== 1'b1 || rst_sync_n !== 1'b1) begin
      for (int k = 0; k < 4; k++) begin
        ring_tiles[k].delete();
        gate_owed[k].delete();
        gate_raw[k].delete();
        gate_part[k] = 1'b0;
        alloc_count[k] = 0;
        freed_count[k] = 0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin

        // frees
        if (free_valid[k] && gate_owed[k].size() != 0) begin
          if (gate_raw[k][0] && !gate_part[k]) begin
            freed_count[k] += 8;
            gate_owed[k][0] -= 8;
            gate_part[k] = 1'b1;
          end else begin
            freed_count[k] += gate_owed[k].pop_front();
            void'(gate_raw[k].pop_front());
            gate_part[k] = 1'b0;
          end
        end

        // allocation
        if (desc_valid[k]) begin
          int t;
          int beats;
          t = desc_tag[k];
          beats = int'(desc_beats[k]);
          gate_owed[k].push_back(beats);
          gate_raw[k].push_back(desc_raw[k] && !desc_err[k]);
          tile_held[t] = alloc_count[k] + beats - freed_count[k] - RING_BEATS;
          tile_held[t] = (tile_held[t] > 0) ? tile_held[t] : 0;
          tile_reads[t] = 0;
          held_tiles += int'(tile_held[t] > 0);
          if (beats != 0) begin
            ring_tile_t r;
            r.tag = t;
            r.addr = outstanding[t].addr;
            r.first = alloc_count[k];
            r.beats = beats;
            r.first_read = 1'b0;
            r.next_beat = 1;
            ring_tiles[k].push_back(r);
          end
          alloc_count[k] += beats;
          if (alloc_count[k] - freed_count[k] > RING_BEATS - CREDIT_FLOOR) begin
            $display("ERROR %0d: slice %0d has %0d beats allocated and not freed", now, k,
                     alloc_count[k] - freed_count[k]);
            errors++;
          end
        end

        // reads
        if (axi_arvalid && axi_arready && axi_arid == 3'(k)) begin
          longint addr;
          int     i;
          int     beat;
          addr = longint'(axi_araddr);
          i = -1;
          beat = 0;
          for (int j = 0; j < ring_tiles[k].size(); j++) begin
            if (i < 0 && !ring_tiles[k][j].first_read && ring_tiles[k][j].addr == addr) begin
              i = j;
            end
          end
          if (i >= 0) begin
            ring_tiles[k][i].first_read = 1'b1;
          end else begin
            for (int j = 0; j < ring_tiles[k].size(); j++) begin
              if (i < 0 && ring_tiles[k][j].next_beat < ring_tiles[k][j].beats) begin
                i = j;
              end
            end
            if (i >= 0) begin
              beat = ring_tiles[k][i].next_beat;
              if (!ring_tiles[k][i].first_read || addr != ring_tiles[k][i].addr + 64 * beat) begin
                $display("ERROR %0d: read of slice %0d at %h out of order, beat %0d of tag %0d at %h comes next",
                         now, k, addr, beat, ring_tiles[k][i].tag, ring_tiles[k][i].addr + 64 * beat);
                errors++;
              end
              ring_tiles[k][i].next_beat++;
            end
          end
          if (i < 0) begin
            $display("ERROR %0d: read of slice %0d at %h belongs to no tile", now, k, addr);
            errors++;
          end else begin
            int t;
            int a;
            t = ring_tiles[k][i].tag;
            a = ring_tiles[k][i].first + beat;
            tile_reads[t]++;
            held_reads += int'(beat >= ring_tiles[k][i].beats - tile_held[t]);
            if (a - freed_count[k] >= RING_BEATS) begin
              $display("ERROR %0d: read of beat %0d of tag %0d on slice %0d while an older tile holds its ring position (beat %0d allocated, %0d freed)",
                       now, beat, t, k, a, freed_count[k]);
              errors++;
            end
            if (beat == 0 && tile_held[t] > 0 && outstanding[t].hit && !outstanding[t].short_tile && ar_ready_pct == 100) begin
              debt_hits++;
              if (now - outstanding[t].accepted != HIT_EDGES) begin
                $display("ERROR %0d: hit of tag %0d taken in debt held back, its first read came %0d edges after its request",
                         now, t, now - outstanding[t].accepted);
                errors++;
              end
            end
            if (ring_tiles[k][i].first_read && ring_tiles[k][i].next_beat >= ring_tiles[k][i].beats) begin
              ring_tiles[k].delete(i);
            end
          end
        end
      end
    end
  end

  // returned beats
  always @(posedge clk) begin
    if (mc_ret_valid) begin
      int t;
      t = mc_ret_tag;
      if (!busy_tag[t]) begin
        $display("ERROR %0d: return beat for idle tag %0d", now, t);
        errors++;
      end else begin
        req_t r;
        bit   err_expect;
        bit   tile_bad;
        r = outstanding[t];
        tile_bad = 1'b0;
        for (int i = 1; i < entry_beats(r.entry); i++) begin
          tile_bad |= bad_tile.exists(r.addr + 64 * (i - 1));
        end
        err_expect = entry_error(r.entry) || r.fill_err || tile_bad;
        if (!r.desc_seen) begin
          $display("ERROR %0d: return beat fills0 descriptor, tag %0d", now, t);
          errors++;
        end
        if (mc_ret_beat != 4'(r.next_beat)) begin
          $display("ERROR %0d: tag %0d beat %0d, expected %0d", now, t, mc_ret_beat, r.next_beat);
          errors++;
        end
        if (mc_ret_err != err_expect) begin
          $display("ERROR %0d: tag %0d err %0d, expected %0d", now, t, mc_ret_err, err_expect);
          errors++;
        end
        if (!mc_ret_err && (mc_ret_data[39:0] != r.addr[39:0] || !mc_ret_data[40])) begin
          $display("ERROR %0d: tag %0d data from %h (consistent %0d), expected %h",
                   now, t, mc_ret_data[39:0], mc_ret_data[40], r.addr[39:0]);
          errors++;
        end
        outstanding[t].next_beat++;
        if (mc_ret_beat == 4'd15) begin
          busy_tag[t] = 1'b0;
          retired++;
        end
      end
    end
  end

  // REQUEST DRIVER
  typedef struct {
    int slot;
    int tile;
    bit hit;
  } pending_t;

  pending_t pend [$];
  int       free_tag_hint = 0;
  bit       tile_blocked [longint];

  function automatic int pick_tag();
    for (int i = 0; i < 64; i++) begin
      int t;
      t = (free_tag_hint + i) % 64;
      if (!busy_tag[t] && !(mc_req_valid && mc_req_tag == 6'(t))) begin
        return t;
      end
    end
    return -1;
  endfunction

  // In manual mode a test drives the pins itself, and a taken request leaves them at once.
  bit       manual = 1'b0;
  bit       manual_taken = 1'b0;

  // A request that waits may leave the pins for 1 to 3 edges, and the next one in the list
  // may come in its place.
  int       withdraw_pct = 0;
  int       withdrawn_until = 0;
  int       withdrawals = 0;

  always @(posedge clk) begin
    if (mc_req_valid && mc_req_ready) begin
      if (manual) begin
        manual_taken = 1'b1;
      end else begin
        void'(pend.pop_front());
      end
    end
  end

  always @(negedge clk) begin
    if (manual) begin
      if (manual_taken) begin
        mc_req_valid <= 1'b0;
        manual_taken = 1'b0;
      end
    end else if (now < withdrawn_until) begin
      mc_req_valid <= 1'b0;
    end else if (withdraw_pct != 0 && mc_req_valid && !busy_tag[mc_req_tag] && pend.size() != 0
                 && $urandom_range(0, 99) < withdraw_pct) begin
      mc_req_valid <= 1'b0;
      withdrawn_until = now + $urandom_range(1, 3);
      withdrawals++;
      if (pend.size() > 1 && $urandom_range(0, 1) == 1) begin
        pend.push_back(pend.pop_front());
      end
    end else if (pend.size() != 0) begin
      int t;
      t = pick_tag();
      if (t >= 0) begin
        if (!mc_req_valid || mc_req_slot != 4'(pend[0].slot) || mc_req_tile != 17'(pend[0].tile)
            || busy_tag[mc_req_tag]) begin
          mc_req_tag <= 6'(t);
          free_tag_hint <= t + 1;
        end
        mc_req_valid <= 1'b1;
        mc_req_slot <= 4'(pend[0].slot);
        mc_req_tile <= 17'(pend[0].tile);
        expect_hit_next <= pend[0].hit;
      end else begin
        mc_req_valid <= 1'b0;
      end
    end else begin
      mc_req_valid <= 1'b0;
    end
  end

  task automatic send(input int slot, input int tile, input bit hit = 1'b0);
    pending_t p;
    p.slot = slot;
    p.tile = tile;
    p.hit = hit;
    pend.push_back(p);
  endtask

  task automatic drain(input int limit = 20000);
    int start;
    start = now;
    while ((pend.size() != 0 || retired != accepted_count) && now - start < limit) begin
      @(posedge clk);
    end
    if (pend.size() != 0 || retired != accepted_count) begin
      $display("ERROR %0d: drain timed out, %0d pending, %0d of %0d retired",
               now, pend.size(), retired, accepted_count);
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  // The entry write's response drops the line's fills at once, and the invalidation follows
  // gap cycles later, 2 when the write path is idle and more when invalidations queue.
  task automatic invalidate(input int slot, input int tile, input byte unsigned value, input int gap = 2);
    old_entry[entry_addr(slot, tile)] = lt_read(entry_addr(slot, tile));
    rewritten_at[entry_addr(slot, tile)] = now;
    lt_mem[entry_addr(slot, tile)] = value;
    @(negedge clk);
    drop_valid <= 1'b1;
    drop_slot <= 4'(slot);
    drop_tile <= 17'(tile);
    @(negedge clk);
    drop_valid <= 1'b0;
    repeat (gap - 1) @(negedge clk);
    inv_valid <= 1'b1;
    inv_slot <= 4'(slot);
    inv_tile <= 17'(tile);
    @(posedge clk);
    while (!inv_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    inv_valid <= 1'b0;
  endtask

  task automatic apply_config(input longint slot_base, input longint slot_stride,
                              input longint lt_base, input longint lt_stride);
    while (pend.size() != 0) begin
      @(posedge clk);
    end
    @(negedge clk);
    cfg_hold <= 1'b1;
    @(posedge clk);
    while (!front_quiet) begin
      @(posedge clk);
    end
    @(negedge clk);
    cfg_apply <= 1'b1;
    cfg_slot_base <= 34'(slot_base);
    cfg_slot_stride <= 34'(slot_stride);
    cfg_lt_base <= 34'(lt_base);
    cfg_lt_stride <= 34'(lt_stride);
    @(negedge clk);
    cfg_apply <= 1'b0;
    cfg_hold <= 1'b0;
  endtask

  function automatic longint line_of(input int slot, input int tile);
    return entry_addr(slot, tile) & ~longint'(63);
  endfunction

  function automatic int fills_for(input int slot, input int tile);
    longint a;
    a = line_of(slot, tile);
    return fills_of_line.exists(a) ? fills_of_line[a] : 0;
  endfunction

  // TESTS
  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("ERROR %0d: %s", now, what);
      errors++;
    end else begin
      $display("ok   %s", what);
    end
  endtask

  task automatic test_hit_and_miss();
    int fills0;
    fills0 = fills_seen;
    lt_mem[entry_addr(1, 200)] = 8'd7;
    lt_mem[entry_addr(1, 201)] = 8'd31;
    send(1, 200);
    drain();
    check(fills_seen == fills0 + 1, "miss fetches the table line once");
    hit_cycles.delete();
    send(1, 201, 1'b1);
    drain();
    check(fills_seen == fills0 + 1, "second tile of the line hits");
    check(hit_cycles.size() == 1 && hit_cycles[0] <= 6, $sformatf("hit reaches AR in %0d cycles", hit_cycles[0]));
  endtask

  task automatic test_hit_under_miss();
    int fills0;
    int hit_ar;
    fill_lat_extra = 150;
    fills0 = fills_seen;
    send(2, 4000);                        // cold line
    send(1, 202, 1'b1);                   // warm line from the first test
    send(1, 203, 1'b1);
    hit_cycles.delete();
    repeat (60) @(posedge clk);
    check(hit_cycles.size() == 2, "two hits issue their reads while the miss waits");
    check(retired < accepted_count, "miss still outstanding at that point");
    drain();
    fill_lat_extra = 0;
    check(fills_seen == fills0 + 1, "only the missing line is fetched");
  endtask

  task automatic test_hit_after_fill();
    // a request that follows its line's fill response at the pins hits, even before the install
    int fills0;
    longint line;
    fills0 = fills_seen;
    line = line_of(2, 5000);
    fill_lat_extra = 30;
    send(2, 5000);
    @(posedge clk);
    while (!(axi_rvalid && axi_rready && axi_rid == 3'd4)) begin
      @(posedge clk);
    end
    send(2, 5001, 1'b1);
    send(2, 5002, 1'b1);
    drain();
    fill_lat_extra = 0;
    check(fills_seen == fills0 + 1 && fills_of_line[line] == 1, "requests right after the fill share it");
  endtask

  task automatic test_two_misses_one_line();
    int fills0;
    fills0 = fills_for(3, 6000);
    fill_lat_extra = 40;
    send(3, 6000);
    send(3, 6001);
    send(3, 6031);
    drain();
    fill_lat_extra = 0;
    check(fills_for(3, 6000) == fills0 + 1, "three misses on one line share a fill");
  endtask

  task automatic test_fill_error();
    int fills0;
    longint l;
    l = line_of(4, 9000);
    bad_line[l] = 1'b1;
    lt_mem[entry_addr(4, 9000)] = 8'd9;
    lt_mem[entry_addr(4, 9001)] = 8'd9;
    fills0 = fills_for(4, 9000);
    send(4, 9000);
    send(4, 9001);
    drain();
    check(fills_for(4, 9000) == fills0 + 1, "failed fill shared by both requests");
    bad_line.delete(l);
    send(4, 9002);
    drain();
    check(fills_for(4, 9000) == fills0 + 2, "line fetched again after the failed fill");
  endtask

  task automatic test_invalidate_in_flight();
    int fills0;
    // fill in flight when the line is invalidated: waiting request served, later one re-reads
    lt_mem[entry_addr(5, 1000)] = 8'd12;
    lt_mem[entry_addr(5, 1001)] = 8'd4;
    fills0 = fills_for(5, 1000);
    fill_lat_extra = 120;
    send(5, 1000);
    repeat (30) @(posedge clk);
    invalidate(5, 1001, 8'd18);
    check(retired < accepted_count, "invalidation finished while the fill was in flight");
    drain();
    fill_lat_extra = 0;
    send(5, 1001);
    drain();
    check(fills_for(5, 1000) == fills0 + 2, "stale fill not installed, new request re-reads");
    send(5, 1002, 1'b1);
    drain();
    check(fills_for(5, 1000) == fills0 + 2, "fresh fill installed");

    // line resident when invalidated
    invalidate(5, 1002, 8'd31);
    send(5, 1002);
    drain();
    check(fills_for(5, 1000) == fills0 + 3, "resident line invalidated and fetched again");
  endtask

  task automatic test_invalidate_sweep();
    // invalidations landing at every cycle around a fill's return and install
    for (int d = 0; d < 12; d++) begin
      int n;
      n = 32 * (200 + d);
      lt_mem[entry_addr(11, n)] = 8'd6;
      lt_mem[entry_addr(11, n + 1)] = 8'd8;
      fill_lat_extra = 20;
      send(11, n);
      @(posedge clk);
      while (!(axi_rvalid && axi_rready && axi_rid == 3'd4)) begin
        @(posedge clk);
      end
      repeat (d) @(posedge clk);
      invalidate(11, n + 1, 8'd14);
      send(11, n + 1);
      drain();
      fill_lat_extra = 0;
    end
    check(1'b1, "invalidations swept across a fill's install");
  endtask

  // A line found valid after its invalidation must hold the new entry.
  function automatic bit line_stale(input int slot, input int tile, input byte unsigned value);
    logic [7:0] set;
    logic [7:0] tag;
    logic [4:0] index;
    set = 8'(tile >> 5);
    tag = {4'(slot), 4'(tile >> 13)};
    index = 5'(tile);
    if (u_cache.valid0[set] && u_lt_way0.u_mem.mem[set][7:0] == tag
        && u_lt_way0.u_mem.mem[set][8 + 5 * index +: 5] != value[4:0]) begin
      return 1'b1;
    end
    if (u_cache.valid1[set] && u_lt_way1.u_mem.mem[set][7:0] == tag
        && u_lt_way1.u_mem.mem[set][8 + 5 * index +: 5] != value[4:0]) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_response_sweep();
    // the entry write's response in every cycle from before a fill returns to after its
    // install, with the invalidation right behind it or queued behind another one
    int stale;
    int cases;
    stale = 0;
    cases = 0;
    foreach (response_gaps[g]) begin
      for (int d = 20; d <= 42; d++) begin
        int n;
        int ar_at;
        n = 32 * (300 + 32 * g + (d - 20));
        lt_mem[entry_addr(12, n)] = 8'd5;
        lt_mem[entry_addr(12, n + 1)] = 8'd9;
        fill_lat_extra = 20;
        send(12, n);
        @(posedge clk);
        while (!(axi_arvalid && axi_arready && axi_arid == 3'd4)) begin
          @(posedge clk);
        end
        ar_at = now;
        while (now < ar_at + d) begin
          @(posedge clk);
        end
        invalidate(12, n + 1, 8'd17, response_gaps[g]);
        repeat (3) @(posedge clk);
        if (line_stale(12, n + 1, 8'd17)) begin
          $display("ERROR %0d: old entry of tile %0d valid after its invalidation (response %0d cycles after the fill's AR)",
                   now, n + 1, d);
          stale++;
          errors++;
        end
        send(12, n + 1);
        drain();
        fill_lat_extra = 0;
        if (line_stale(12, n + 1, 8'd17)) begin
          $display("ERROR %0d: old entry of tile %0d installed after its invalidation", now, n + 1);
          stale++;
          errors++;
        end
        cases++;
      end
    end
    check(stale == 0, $sformatf("entry write responses swept across a fill's return and install, %0d cases", cases));
  endtask

  task automatic test_join_around_install();
    // a second miss of the line in each cycle around the install joins the fill
    int refetched;
    refetched = 0;
    for (int d = 0; d < 16; d++) begin
      int n;
      n = 64 * (1200 + d);
      fill_lat_extra = 10;
      send(13, n);
      @(posedge clk);
      while (!(axi_rvalid && axi_rready && axi_rid == 3'd4)) begin
        @(posedge clk);
      end
      repeat (d) @(posedge clk);
      send(13, n + 3);
      drain();
      fill_lat_extra = 0;
      if (fills_for(13, n) != 1) begin
        $display("ERROR %0d: line of tile %0d fetched %0d times, second miss %0d cycles after the fill", now, n,
                 fills_for(13, n), d);
        refetched++;
        errors++;
      end
    end
    check(refetched == 0, "misses around an install join its fill");
  endtask

  task automatic test_pacing();
    // raw tiles on every slice, with hits measured while continuation reads stream
    for (int i = 0; i < 12; i++) begin
      lt_mem[entry_addr(6, 64 + i)] = 8'd31;
    end
    send(6, 64);
    drain();
    hit_cycles.delete();
    for (int i = 1; i < 12; i++) begin
      send(6, 64 + i, 1'b1);
    end
    drain();
    check(hit_cycles.size() == 11, "every raw tile's first read measured");
  endtask

  task automatic test_eviction();
    // five tags in one set: lines are evicted and fetched again
    int fills0;
    fills0 = fills_seen;
    for (int s = 0; s < 5; s++) begin
      send(7 + s % 3, 32 + 8192 * (s / 3 + 1));
    end
    drain();
    for (int s = 0; s < 5; s++) begin
      send(7 + s % 3, 33 + 8192 * (s / 3 + 1));
    end
    drain();
    check(fills_seen >= fills0 + 7, "two ways per set, older lines evicted");
  endtask

  task automatic test_prefetch();
    // A lookup at entry 16 fetches the next line with no request on it, in the upper half of
    // the same beat and in the lower half of the next beat, and the next line's requests hit.
    int fills0;
    int start;
    int off_tiles [3] = '{17'h1fff0, 32 * 1500 + 15, 32 * 1502 + 17};
    for (int h = 0; h < 2; h++) begin
      int n;
      n = 32 * (1400 + 3 * h);
      fills0 = fills_seen;
      send(14, n + 16);
      drain();
      repeat (40) @(posedge clk);
      check(fills_seen == fills0 + 2, $sformatf("entry 16 of line %0d fetches the next line too", n / 32));
      for (int i = 0; i < 32; i += 5) begin
        send(14, n + 32 + i, 1'b1);
      end
      drain();
      check(fills_seen == fills0 + 2, $sformatf("line %0d hits after its prefetch", n / 32 + 1));
    end

    // none past the slot's last line, and none for other entries, each request on its own so
    // that no reservation holds a prefetch back
    fills0 = fills_seen;
    foreach (off_tiles[i]) begin
      send(14, off_tiles[i]);
      drain();
      repeat (40) @(posedge clk);
    end
    check(fills_seen == fills0 + 3, "no prefetch past the slot's last line or off entry 16");

    // a probe of a cached line fetches nothing
    send(14, 32 * 1504);
    send(14, 32 * 1505);
    drain();
    fills0 = fills_seen;
    send(14, 32 * 1504 + 16, 1'b1);
    drain();
    repeat (40) @(posedge clk);
    check(fills_seen == fills0, "no prefetch of a cached line");

    // a demand miss on a line whose prefetch is in flight joins it
    fill_lat_extra = 60;
    fills0 = fills_seen;
    send(14, 32 * 1510 + 16);
    repeat (20) @(posedge clk);
    send(14, 32 * 1511 + 2);
    send(14, 32 * 1511 + 9);
    drain();
    fill_lat_extra = 0;
    check(fills_seen == fills0 + 2, "misses join the prefetch of their line");

    // a failed prefetch is freed, and the line's first request fetches it again
    bad_line[line_of(14, 32 * 1522)] = 1'b1;
    fills0 = fills_seen;
    send(14, 32 * 1521 + 16);
    drain();
    repeat (40) @(posedge clk);
    check(fills_seen == fills0 + 2, "failed prefetch issued");
    send(14, 32 * 1522 + 4);
    drain();
    check(fills_seen == fills0 + 3, "line of a failed prefetch fetched again");
    bad_line.delete(line_of(14, 32 * 1522));

    // an entry write response while the prefetch is out drops it, in either half of a beat
    for (int h = 0; h < 2; h++) begin
      int n;
      n = 32 * (1530 + 3 * h);
      fill_lat_extra = 120;
      fills0 = fills_seen;
      send(14, n + 16);
      repeat (30) @(posedge clk);
      invalidate(14, n + 32 + 3, 8'd13);
      drain();
      repeat (200) @(posedge clk);
      fill_lat_extra = 0;
      check(!line_stale(14, n + 32 + 3, 8'd13), "dropped prefetch not installed");
      send(14, n + 32 + 3);
      drain();
      check(fills_seen == fills0 + 3, "line of a dropped prefetch fetched again");
    end

    // a copy waits for a prefetch still out, behind a request that hits
    send(14, 32 * 1540);
    drain();
    fill_lat_extra = 150;
    start = now;
    send(14, 32 * 1540 + 16, 1'b1);
    drain();
    apply_config(cfg_slot_base, cfg_slot_stride, cfg_lt_base, cfg_lt_stride);
    fill_lat_extra = 0;
    check(last_fill_back > start && last_apply > last_fill_back, "a copy waits for the prefetch's fill");
  endtask

  task automatic test_random(input int count, input int seed, input int ready_pct, input int slots,
                             input int tile_span);
    int sent;
    void'($urandom(seed));
    sent = 0;
    ar_ready_pct = ready_pct;
    lat_min = 4;
    lat_max = 60;
    reorder = 1'b1;
    while (sent < count) begin
      int s;
      int n;
      if (pend.size() < 4) begin
        s = $urandom_range(0, slots - 1);
        n = $urandom_range(0, ($urandom_range(0, 1) == 1) ? 255 : tile_span - 1);
        if ($urandom_range(0, 9) == 0) begin
          n = n | (17'h2000 << $urandom_range(0, 3));
        end
        if (!tile_blocked.exists(entry_addr(s, n))) begin
          send(s, n);
          sent++;
        end
      end
      if ($urandom_range(0, 199) == 0) begin
        int is;
        int it;
        bit busy;
        is = $urandom_range(0, 3);
        it = $urandom_range(0, tile_span - 1);
        busy = 1'b0;
        for (int t = 0; t < 64; t++) begin
          if (busy_tag[t] && outstanding[t].slot == is && outstanding[t].tile == it) begin
            busy = 1'b1;
          end
        end
        foreach (pend[i]) begin
          if (pend[i].slot == is && pend[i].tile == it) begin
            busy = 1'b1;
          end
        end
        if (!busy) begin
          tile_blocked[entry_addr(is, it)] = 1'b1;
          invalidate(is, it, byte'($urandom_range(1, 20)));
          tile_blocked.delete(entry_addr(is, it));
        end
      end
      if ($urandom_range(0, 1999) == 0) begin
        apply_config(cfg_slot_base + 64, cfg_slot_stride, cfg_lt_base + 1024, cfg_lt_stride);
      end
      @(posedge clk);
      if (sent % 500 == 0 && pend.size() == 0) begin
        $display("random: %0d sent, %0d retired at %0d", sent, retired, now);
      end
    end
    drain(100000);
    ar_ready_pct = 100;
    lat_min = 8;
    lat_max = 8;
    reorder = 1'b0;
  endtask

  // Waiting requests leave the pins and come back, or another takes their place, with every
  // hit's first read measured while AR is always ready.
  task automatic test_withdraw_random();
    int gated0;
    int shorts0;
    int hits0;
    gated0 = ready_gated;
    shorts0 = shorts_seen;
    hits0 = ready_hits;
    withdraw_pct = 20;
    test_random(2000, 5, 100, 1, 256);
    withdraw_pct = 0;
    check(ready_gated > gated0 && shorts_seen == shorts0,
          $sformatf("%0d withdrawals, ready held low at %0d edges, %0d short tiles, %0d hits within %0d edges",
                    withdrawals, ready_gated - gated0, shorts_seen - shorts0, ready_hits - hits0, HIT_EDGES));
  endtask

  task automatic test_slice_choice();
    // A slice that starts no tile fills its ring, and the others take the requests that it
    // cannot. With three slices in debt, the fourth takes a run of 3-beat requests, and its
    // first reads come one after another.
    int start;
    int taken_before [4];
    for (int i = 0; i < 40; i++) begin
      lt_mem[entry_addr(10, 64 + i)] = 8'd31;
      lt_mem[entry_addr(10, 128 + i)] = 8'd5;
    end
    send(10, 64);
    send(10, 128);
    drain();

    slice_hold = 4'b0010;
    taken_before = taken_by;
    for (int i = 1; i < 25; i++) begin
      send(10, 64 + i, 1'b1);
    end
    start = now;
    while (pend.size() != 0 && now - start < 4000) begin
      @(posedge clk);
    end
    check(pend.size() == 0, "requests flow while one slice holds its tiles");
    check(taken_by[1] - taken_before[1] <= 4, $sformatf("the held slice took %0d raw tiles, three that fit and one in debt at most",
                                                        taken_by[1] - taken_before[1]));
    slice_hold = '0;
    drain();

    // every slice takes four raw tiles and is left 8 beats in debt, then slice 0 frees its own
    slice_hold = 4'b1111;
    for (int i = 0; i < 16; i++) begin
      send(10, 64 + i);
    end
    start = now;
    while (pend.size() != 0 && now - start < 4000) begin
      @(posedge clk);
    end
    slice_hold = 4'b1110;
    while (ring_model[0] != RING_BEATS && now - start < 8000) begin
      @(posedge clk);
    end
    check(ring_model[0] == RING_BEATS && ring_model[1] <= 0 && ring_model[2] <= 0 && ring_model[3] <= 0,
          $sformatf("the held slices keep credits of %0d, %0d and %0d beats", ring_model[1], ring_model[2], ring_model[3]));
    run_longest = 0;
    for (int i = 1; i < 32; i++) begin
      send(10, 128 + i, 1'b1);
    end
    start = now;
    while (pend.size() != 0 && now - start < 8000) begin
      @(posedge clk);
    end
    check(pend.size() == 0, "one slice takes every request while the others are full");
    check(run_longest >= 8, $sformatf("one slice took %0d requests in a row", run_longest));
    slice_hold = '0;
    drain();
  endtask

  // RESERVATIONS AND SHORT TILES
  // Slot 15: line 300 holds raw tiles that fill the rings, line 310 the tiles that wait.
  localparam int FILL_TILE = 32 * 300;
  localparam int WAIT_TILE = 32 * 310;

  function automatic int tag_of(input int slot, input int tile);
    for (int t = 0; t < 64; t++) begin
      if (busy_tag[t] && outstanding[t].slot == slot && outstanding[t].tile == tile) begin
        return t;
      end
    end
    return -1;
  endfunction

  function automatic int reserve_of(input int slot, input int tile);
    int t;
    t = tag_of(slot, tile);
    return (t < 0) ? -1 : outstanding[t].reserve;
  endfunction

  task automatic wait_taken(input int limit);
    int start;
    start = now;
    while (pend.size() != 0 && now - start < limit) begin
      @(posedge clk);
    end
  endtask

  // A slice released at a set cycle starts its oldest tile, and is held again once that tile
  // has been freed.
  int release_slice = -1;
  int release_at = 0;
  bit releasing = 1'b0;

  always @(negedge clk) begin
    if (release_slice >= 0 && !releasing && now >= release_at) begin
      slice_hold[release_slice] = 1'b0;
      releasing = 1'b1;
    end else if (releasing && free_valid[release_slice]) begin
      slice_hold[release_slice] = 1'b1;
      releasing = 1'b0;
      release_slice = -1;
    end
  end

  task automatic release_later(input int slice, input int edges);
    release_slice = slice;
    release_at = now + edges;
  endtask

  task automatic release_one(input int slice);
    int start;
    release_later(slice, 1);
    start = now;
    while (release_slice >= 0 && now - start < 400) begin
      @(posedge clk);
    end
    check(release_slice < 0, $sformatf("slice %0d frees its oldest tile", slice));
  endtask

  task automatic release_all();
    while (release_slice >= 0) begin
      @(posedge clk);
    end
    slice_hold = '0;
  endtask

  // Every read that may be made has been made when each tile left waits only for beats that an
  // older tile holds, and its beats have reached the slices some cycles later.
  task automatic wait_reads(input int limit);
    int  start;
    bit  open;
    start = now;
    do begin
      @(posedge clk);
      open = 1'b0;
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < ring_tiles[k].size(); j++) begin
          open |= !ring_tiles[k][j].first_read
                  || ring_tiles[k][j].first + ring_tiles[k][j].next_beat - freed_count[k] < RING_BEATS;
        end
      end
    end while (open && now - start < limit);
    repeat (40) @(posedge clk);
    if (open) begin
      $display("ERROR %0d: reads that the rings allow are still to be made after %0d cycles", now, limit);
      errors++;
    end
  endtask

  // Each slice starts no tile and takes four raw tiles, three that fit and one in debt, so every
  // credit is left at -8 and ready is low.
  task automatic fill_rings();
    slice_hold = 4'b1111;
    for (int i = 0; i < 16; i++) begin
      send(15, FILL_TILE + i);
    end
    wait_taken(2000);
    wait_reads(1000);
    check(pend.size() == 0 && !mc_req_ready && ring_model[0] == -8 && ring_model[1] == -8 && ring_model[2] == -8
          && ring_model[3] == -8,
          $sformatf("sixteen raw tiles leave every slice 8 beats in debt (%0d %0d %0d %0d)", ring_model[0], ring_model[1],
                    ring_model[2], ring_model[3]));
  endtask

  task automatic warm_lines();
    for (int i = 0; i < 20; i++) begin
      lt_mem[entry_addr(15, FILL_TILE + i)] = 8'd31;
    end
    lt_mem[entry_addr(15, WAIT_TILE)] = 8'd1;
    lt_mem[entry_addr(15, WAIT_TILE + 1)] = 8'd0;
    lt_mem[entry_addr(15, WAIT_TILE + 2)] = 8'd31;
    lt_mem[entry_addr(15, WAIT_TILE + 3)] = 8'd3;
    lt_mem[entry_addr(15, WAIT_TILE + 4)] = 8'd1;
    lt_mem[entry_addr(15, WAIT_TILE + 5)] = 8'd2;
    lt_mem[entry_addr(15, WAIT_TILE + 6)] = 8'd1;
    lt_mem[entry_addr(15, WAIT_TILE + 7)] = 8'd1;
    send(15, FILL_TILE + 20);
    send(15, WAIT_TILE + 7);
    drain();
  endtask

  // A request waits while every slice is in debt, and is looked at. A raw tile freed on one
  // slice gives it a credit of 2, and the request is taken there on the reservation that its
  // look gave.
  task automatic reservation_case(input int tile, input int slice, input int beats, input string what);
    int t;
    send(15, tile);
    repeat (40) @(posedge clk);
    check(pend.size() == 1 && int'(u_front.next_reserve) == beats,
          $sformatf("%s waits while every slice is in debt, with %0d beats reserved", what, u_front.next_reserve));
    release_one(slice);
    wait_taken(200);
    t = tag_of(15, tile);
    check(pend.size() == 0 && t >= 0 && outstanding[t].reserve == beats && outstanding[t].slice == slice,
          $sformatf("%s is taken on %0d beats by slice %0d once its credit is back", what, beats, slice));
  endtask

  // A waiting hit reserves its own beats, an error tile none, and a raw hit or a miss 10 beats,
  // which takes the slice into debt. A raw tile taken at once puts a slice left with credit
  // back into debt.
  task automatic test_reservation();
    warm_lines();
    fill_rings();
    reservation_case(WAIT_TILE, 0, 1, "a waiting 1-beat hit");
    send(15, FILL_TILE + 17);
    wait_taken(200);
    reservation_case(WAIT_TILE + 1, 1, 0, "a waiting error tile");
    send(15, FILL_TILE + 18);
    wait_taken(200);
    reservation_case(WAIT_TILE + 3, 2, 2, "a waiting 2-beat hit");
    reservation_case(WAIT_TILE + 2, 3, 10, "a waiting raw hit");
    reservation_case(32 * 320 + 3, 0, 10, "a waiting miss");
    repeat (20) @(posedge clk);
    check(ring_model[0] == CREDIT_FLOOR && ring_model[1] == -8 && ring_model[2] == 0 && ring_model[3] == -8,
          $sformatf("credits left %0d %0d %0d %0d", ring_model[0], ring_model[1], ring_model[2], ring_model[3]));
    release_all();
    drain();
    check(reserve_of(15, 32 * 320 + 3) == -1, "every request returned");
  endtask

  // A request waits while every slice is in debt, and after its look is changed into a raw tile
  // of the same line with valid held high, around the cycle in which a free gives slice 0 a
  // credit of 2. The motion compensation must not do this, and the block must still be safe:
  // the changed request is taken short, and requests that come while the short tile waits are
  // not taken.
  task automatic test_short_changed();
    int shorts0;
    shorts0 = shorts_seen;
    warm_lines();
    for (int w = 1; w <= 7; w++) begin
      int tag_a;
      int tag_b;
      int start;
      fill_rings();
      manual = 1'b1;
      @(negedge clk);
      tag_a = pick_tag();
      mc_req_tag <= 6'(tag_a);
      mc_req_slot <= 4'd15;
      mc_req_tile <= 17'(WAIT_TILE + 4);
      mc_req_valid <= 1'b1;
      expect_hit_next <= 1'b0;
      release_later(0, 4);
      repeat (w) @(negedge clk);

      // a request taken already leaves the pins for an edge first
      if (busy_tag[tag_a]) begin
        @(negedge clk);
      end
      tag_b = pick_tag();
      mc_req_tag <= 6'(tag_b);
      mc_req_tile <= 17'(WAIT_TILE + 2);
      mc_req_valid <= 1'b1;
      start = now;
      while (!busy_tag[tag_b] && now - start < 60) begin
        @(posedge clk);
      end
      if (busy_tag[tag_b]) begin
        @(negedge clk);
        manual = 1'b0;
        send(15, WAIT_TILE + 5);
        send(15, WAIT_TILE + 6);
        repeat (80) @(posedge clk);
        release_all();
      end else begin
        release_all();
        while (!busy_tag[tag_b] && now - start < 400) begin
          @(posedge clk);
        end
        @(negedge clk);
        manual = 1'b0;
      end
      drain();
    end
    check(shorts_seen > shorts0, $sformatf("%0d requests changed after their look were taken short", shorts_seen - shorts0));
  endtask

  // WITHDRAWAL BEFORE READY RISES
  // With every slice in debt, ready rises when a free gives slice 0 a credit of 2, 4 edges after
  // a 1-beat hit comes. The hit waits for k edges and is withdrawn for g edges, then a raw hit,
  // or the 1-beat hit again, waits until it is taken. Whatever was looked at before, the request
  // taken has its own beats reserved, so it is not short and its first read comes within 6
  // edges.
  task automatic withdraw_case(input int k, input int g, input bit again, output bit ok);
    int tag_x;
    int tag_y;
    int tile_y;
    int start;
    req_t r;
    fill_rings();
    manual = 1'b1;
    @(negedge clk);
    tag_x = pick_tag();
    mc_req_tag <= 6'(tag_x);
    mc_req_slot <= 4'd15;
    mc_req_tile <= 17'(WAIT_TILE + 4);
    mc_req_valid <= 1'b1;
    expect_hit_next <= 1'b1;
    release_later(0, 4);
    repeat (k) @(negedge clk);
    mc_req_valid <= 1'b0;
    repeat (g) @(negedge clk);

    // the same request comes back with its tag, another one with a new tag
    tile_y = again ? WAIT_TILE + 4 : WAIT_TILE + 2;
    if (again && !busy_tag[tag_x]) begin
      tag_y = tag_x;
    end else begin
      free_tag_hint = tag_x + 1;
      tag_y = pick_tag();
    end
    mc_req_tag <= 6'(tag_y);
    mc_req_tile <= 17'(tile_y);
    mc_req_valid <= 1'b1;
    start = now;
    while (!busy_tag[tag_y] && now - start < 60) begin
      @(posedge clk);
    end
    release_all();
    while (!busy_tag[tag_y] && now - start < 400) begin
      @(posedge clk);
    end
    @(negedge clk);
    manual = 1'b0;
    while (busy_tag[tag_y] && !outstanding[tag_y].first_seen && now - start < 800) begin
      @(posedge clk);
    end

    r = outstanding[tag_y];
    ok = r.accepted >= start && r.tile == tile_y && r.first_seen && r.hit && !r.short_tile
         && r.reserve >= entry_beats(r.entry) && r.first_at - r.accepted <= HIT_EDGES;
    if (!ok) begin
      $display("ERROR %0d: %0d edges waiting, %0d withdrawn, then tile %0d: taken at %0d on %0d beats for its %0d, %s, first read %0d edges later",
               now, k, g, tile_y, r.accepted, r.reserve, entry_beats(r.entry), r.short_tile ? "short" : "not short",
               r.first_seen ? r.first_at - r.accepted : -1);
      errors++;
    end
    drain();
  endtask

  task automatic test_withdraw_hit();
    int failed;
    int cases;
    int gated0;
    failed = 0;
    cases = 0;
    gated0 = ready_gated;
    warm_lines();
    for (int again = 0; again < 2; again++) begin
      for (int k = 1; k <= 8; k++) begin
        for (int g = 1; g <= 3; g++) begin
          bit ok;
          withdraw_case(k, g, bit'(again), ok);
          failed += int'(!ok);
          cases++;
        end
      end
    end
    check(failed == 0 && ready_gated > gated0,
          $sformatf("a request taken after a withdrawal has its beats reserved and its first read within %0d edges, %0d of %0d cases, ready held low at %0d edges",
                    HIT_EDGES, cases - failed, cases, ready_gated - gated0));
  endtask

  // A request waits while every slice is in debt, and its entry is rewritten from 1 beat to a
  // raw tile, the entry write's response and invalidation a few cycles after it appears, around
  // the cycle in which a free gives slice 0 a credit of 2.
  task automatic test_short_rewritten();
    int shorts0;
    shorts0 = shorts_seen;
    for (int d = 0; d <= 8; d++) begin
      int tag_a;
      int start;
      invalidate(15, WAIT_TILE + 8, 8'd1);
      warm_lines();
      fill_rings();
      manual = 1'b1;
      @(negedge clk);
      tag_a = pick_tag();
      mc_req_tag <= 6'(tag_a);
      mc_req_slot <= 4'd15;
      mc_req_tile <= 17'(WAIT_TILE + 8);
      mc_req_valid <= 1'b1;
      expect_hit_next <= 1'b0;
      release_later(0, 4);
      start = now;
      repeat (d) @(negedge clk);
      invalidate(15, WAIT_TILE + 8, 8'd31, 1);
      while (!busy_tag[tag_a] && now - start < 60) begin
        @(posedge clk);
      end
      if (busy_tag[tag_a]) begin
        @(negedge clk);
        manual = 1'b0;
        send(15, WAIT_TILE + 5);
        send(15, WAIT_TILE + 6);
        repeat (120) @(posedge clk);
        release_all();
      end else begin
        release_all();
        while (!busy_tag[tag_a] && now - start < 400) begin
          @(posedge clk);
        end
        @(negedge clk);
        manual = 1'b0;
      end
      drain();
    end
    check(shorts_seen > shorts0, $sformatf("%0d requests whose entry grew after their look were taken short", shorts_seen - shorts0));
  endtask

  // LOOKS AROUND A CONFIGURATION COPY
  // A request waits on the pins through a copy that moves its slot's length table, and its
  // entry goes from 1 beat to a raw tile. The copy's hold falls in the apply cycle, as the
  // transfer block drops it when no write is pending, or up to four cycles later, so that the
  // looks made before the apply and those read across it are answered while ready is low.
  task automatic test_apply_look();
    longint slot_base;
    longint slot_stride;
    longint lt_base;
    longint lt_stride;
    longint moved;
    int     n;
    slot_base = cfg_slot_base;
    slot_stride = cfg_slot_stride;
    lt_base = cfg_lt_base;
    lt_stride = cfg_lt_stride;
    moved = lt_base + 4096;
    n = 32 * 700;
    for (int after = 0; after <= 4; after++) begin
      int tag;
      int start;
      int shorts0;
      int looked;
      lt_mem[entry_addr(9, n)] = 8'd1;
      lt_mem[entry_addr(9, n + 1)] = 8'd5;
      lt_mem[longint'(34'(moved + 9 * lt_stride)) * 64 + longint'(n)] = 8'd31;
      send(9, n + 1);
      drain();
      shorts0 = shorts_seen;

      // the copy waits, and the request is looked at under the old table
      manual = 1'b1;
      @(negedge clk);
      cfg_hold <= 1'b1;
      repeat (2) @(negedge clk);
      tag = pick_tag();
      mc_req_tag <= 6'(tag);
      mc_req_slot <= 4'd9;
      mc_req_tile <= 17'(n);
      mc_req_valid <= 1'b1;
      expect_hit_next <= 1'b0;
      @(posedge clk);
      while (!front_quiet) begin
        @(posedge clk);
      end
      repeat (6) @(posedge clk);
      looked = int'(u_front.next_reserve);

      // apply, then release the hold
      @(negedge clk);
      cfg_apply <= 1'b1;
      cfg_lt_base <= 34'(moved);
      if (after == 0) begin
        cfg_hold <= 1'b0;
      end
      @(negedge clk);
      cfg_apply <= 1'b0;
      if (after > 0) begin
        repeat (after - 1) @(negedge clk);
        cfg_hold <= 1'b0;
      end
      start = now;
      while (!busy_tag[tag] && now - start < 60) begin
        @(posedge clk);
      end
      @(negedge clk);
      manual = 1'b0;
      check(looked == 1 && busy_tag[tag] && reserve_of(9, n) == 10,
            $sformatf("a request looked at before a copy is taken on 10 beats, hold falling %0d cycles after the apply (%0d before the copy, %0d taken)",
                      after, looked, reserve_of(9, n)));
      drain();
      check(shorts_seen == shorts0, $sformatf("no short tile after the copy, hold falling %0d cycles after the apply", after));
      apply_config(slot_base, slot_stride, lt_base, lt_stride);
    end
  endtask

  // SHORT TILE WITH RESERVATIONS BEHIND IT
  // Three slices are left 8 beats in debt and the fourth is emptied. Three raw misses take 30
  // of its beats. A 1-beat request waits while decode is disabled and is changed into a raw hit
  // with valid held high as decode is enabled again, so it is taken on 1 beat of the last 2 and
  // lacks 9. The misses resolve behind it in its slice's queue, and their reservations hold the
  // beats that it needs until they issue. Slot 15: line 340 holds the hits, line 350 the misses.
  localparam int HIT_LINE = 32 * 340;
  localparam int MISS_LINE = 32 * 350;
  localparam int UNBLOCK_CYCLES = 3000;

  task automatic test_short_behind();
    int  slice;
    int  tag_a;
    int  tag_b;
    int  start;
    int  behind;
    bit  missed;
    bit  hung;
    for (int i = 0; i < 3; i++) begin
      lt_mem[entry_addr(15, MISS_LINE + i)] = 8'd31;
    end
    lt_mem[entry_addr(15, HIT_LINE + 3)] = 8'd1;
    lt_mem[entry_addr(15, HIT_LINE + 4)] = 8'd31;
    lt_mem[entry_addr(15, HIT_LINE + 5)] = 8'd2;
    warm_lines();
    send(15, HIT_LINE + 5);
    drain();

    // three slices in debt, the fourth emptied
    fill_rings();
    slice = 0;
    slice_hold[slice] = 1'b0;
    start = now;
    while (ring_model[slice] != RING_BEATS && now - start < 2000) begin
      @(posedge clk);
    end
    check(ring_model[0] == RING_BEATS && ring_model[1] == -8 && ring_model[2] == -8 && ring_model[3] == -8,
          "three slices are left 8 beats in debt and one is emptied");

    // three raw misses, whose fill comes back late
    fill_lat_extra = 200;
    for (int i = 0; i < 3; i++) begin
      send(15, MISS_LINE + i);
    end
    wait_taken(200);
    missed = pend.size() == 0;
    for (int t = 0; t < 64; t++) begin
      if (busy_tag[t] && outstanding[t].tile >= MISS_LINE && outstanding[t].tile < MISS_LINE + 3) begin
        missed &= outstanding[t].slice == slice && outstanding[t].reserve == 10 && !outstanding[t].desc_seen;
      end
    end
    check(missed, $sformatf("three raw misses wait on slice %0d", slice));

    // a 1-beat request is looked at and changed into a raw hit while valid stays high
    manual = 1'b1;
    @(negedge clk);
    cfg_dec_en <= 1'b0;
    @(negedge clk);
    tag_a = pick_tag();
    mc_req_tag <= 6'(tag_a);
    mc_req_slot <= 4'd15;
    mc_req_tile <= 17'(HIT_LINE + 3);
    mc_req_valid <= 1'b1;
    expect_hit_next <= 1'b0;
    repeat (3) @(negedge clk);
    tag_b = pick_tag();
    mc_req_tag <= 6'(tag_b);
    mc_req_tile <= 17'(HIT_LINE + 4);
    @(negedge clk);
    cfg_dec_en <= 1'b1;
    start = now;
    while (!busy_tag[tag_b] && now - start < 60) begin
      @(posedge clk);
    end
    @(negedge clk);
    manual = 1'b0;
    check(busy_tag[tag_b] && reserve_of(15, HIT_LINE + 4) == 1 && outstanding[tag_b].slice == slice,
          "a raw hit changed from a 1-beat request is taken on 1 beat");

    // the misses resolve behind the short tile
    behind = 0;
    start = now;
    while (behind < 3 && now - start < 400) begin
      @(posedge clk);
      if (u_front.pick_v && busy_tag[u_front.pick_tag] && int'(u_front.pick_slice) == slice
          && outstanding[tag_b].short_tile && !outstanding[tag_b].converted
          && ring_model[slice] < 9) begin
        behind++;
      end
    end
    fill_lat_extra = 0;
    check(behind == 3, $sformatf("%0d raw misses resolve behind a short tile that lacks 9 beats", behind));

    // every request returns, and the block takes requests again
    slice_hold = '0;
    start = now;
    while (retired != accepted_count && now - start < UNBLOCK_CYCLES) begin
      @(posedge clk);
    end
    hung = retired != accepted_count;
    if (!hung) begin
      send(15, HIT_LINE + 5);
      wait_taken(200);
      hung = pend.size() != 0;
    end
    check(!hung, $sformatf("every request returns and a new one is taken within %0d cycles (%0d)", UNBLOCK_CYCLES,
                           now - start));
    if (hung) begin
      $display("ERROR %0d: the front end hangs, %0d of %0d requests returned, ready %0d; the tests after this one are not run",
               now, retired, accepted_count, mc_req_ready);
      finish_bench();
    end
    drain();
  endtask

  // RING DEBT
  // Slot 15, line 360: tiles that leave each slice a few beats of credit, and raw hits taken in
  // debt.
  localparam int DEBT_LINE = 32 * 360;

  task automatic warm_debt_line();
    byte unsigned entries [29] = '{31, 31, 31, 31, 31, 31, 31, 31, 31, 17, 15, 13, 31, 9, 1, 31, 0, 31, 1, 31, 31,
                                   1, 1, 1, 1, 1, 31, 31, 31};
    foreach (entries[i]) begin
      lt_mem[entry_addr(15, DEBT_LINE + i)] = entries[i];
    end
    send(15, DEBT_LINE + 30);
    drain();
  endtask

  // Each slice takes three tiles and is left a credit of 2 to 5 beats with 5 descriptors. A raw
  // hit is taken at once by the slice with the most credit, which goes into debt, and its first
  // read comes 6 edges after its request. Its beats past that credit are allocated over the
  // slice's oldest tile, so their reads wait until that tile is freed. Then every beat returns
  // in order.
  task automatic test_debt_hit();
    int credits [4];
    int sorted [4];
    int most;
    int tag;
    int at;
    int start;
    warm_debt_line();
    slice_hold = 4'b1111;
    for (int i = 0; i < 12; i++) begin
      send(15, DEBT_LINE + i);
    end
    wait_taken(1000);
    wait_reads(1000);
    most = 0;
    for (int k = 0; k < 4; k++) begin
      credits[k] = ring_model[k];
      sorted[k] = ring_model[k];
      if (ring_model[k] > ring_model[most]) begin
        most = k;
      end
    end
    sorted.sort();
    check(pend.size() == 0 && sorted[0] == 2 && sorted[1] == 3 && sorted[2] == 4 && sorted[3] == 5
          && desc_model[0] == 5 && desc_model[1] == 5 && desc_model[2] == 5 && desc_model[3] == 5 && mc_req_ready,
          $sformatf("no slice has 10 beats, credits %0d %0d %0d %0d with 5 descriptors each, and ready is high",
                    credits[0], credits[1], credits[2], credits[3]));

    manual = 1'b1;
    @(negedge clk);
    tag = pick_tag();
    mc_req_tag <= 6'(tag);
    mc_req_slot <= 4'd15;
    mc_req_tile <= 17'(DEBT_LINE + 12);
    mc_req_valid <= 1'b1;
    expect_hit_next <= 1'b1;
    at = now;
    start = now;
    while (!busy_tag[tag] && now - start < 20) begin
      @(posedge clk);
    end
    @(negedge clk);
    manual = 1'b0;
    check(busy_tag[tag] && outstanding[tag].accepted == at && outstanding[tag].slice == most
          && credit_taken[tag] == credits[most],
          $sformatf("a raw hit is taken at the first edge by slice %0d, in debt with the most credit (%0d)",
                    outstanding[tag].slice, credit_taken[tag]));
    repeat (100) @(posedge clk);
    check(outstanding[tag].first_seen && outstanding[tag].first_at - outstanding[tag].accepted == HIT_EDGES,
          $sformatf("its first read comes %0d edges after its request",
                    outstanding[tag].first_seen ? outstanding[tag].first_at - outstanding[tag].accepted : -1));
    check(tile_held[tag] == 10 - credits[most] && tile_reads[tag] == credits[most] && outstanding[tag].next_beat == 0,
          $sformatf("%0d of its reads are made and %0d wait while the slice's oldest tile holds their beats",
                    tile_reads[tag], tile_held[tag]));
    slice_hold[most] = 1'b0;
    start = now;
    while (busy_tag[tag] && now - start < 2000) begin
      @(posedge clk);
    end
    check(!busy_tag[tag] && tile_reads[tag] == 10, "its other reads follow the oldest tile's free and all 16 beats return");
    slice_hold = '0;
    drain();
  endtask

  // A slice in debt takes nothing until frees bring its credit back to 1. Three slices are left
  // 8 beats in debt, and slice 0 takes tiles of 5, 1, 10, 10, 1 and 10 beats, which leave it 5
  // beats in debt. A raw hit waits. The free of the 5-beat tile leaves slice 0 a credit of 0
  // and the hit still waits. The free of the 1-beat tile gives it a credit of 1, and the hit is
  // taken there, 9 beats into debt.
  task automatic test_debt_wait();
    int tag;
    int start;
    int tiles [6] = '{13, 14, 15, 17, 18, 19};
    warm_lines();
    warm_debt_line();
    fill_rings();
    slice_hold[0] = 1'b0;
    start = now;
    while ((ring_model[0] != RING_BEATS || desc_model[0] != SLICE_DESCS) && now - start < 2000) begin
      @(posedge clk);
    end
    slice_hold[0] = 1'b1;
    foreach (tiles[i]) begin
      send(15, DEBT_LINE + tiles[i]);
    end
    wait_taken(1000);
    repeat (40) @(posedge clk);
    check(pend.size() == 0 && ring_model[0] == -5 && ring_model[1] == -8 && ring_model[2] == -8 && ring_model[3] == -8
          && !mc_req_ready,
          $sformatf("slice 0 takes tiles of 5, 1, 10, 10, 1 and 10 beats and is left a credit of %0d", ring_model[0]));

    send(15, DEBT_LINE + 20);
    repeat (60) @(posedge clk);
    check(pend.size() == 1, "a raw hit waits while every slice is in debt");
    release_one(0);
    repeat (60) @(posedge clk);
    check(pend.size() == 1 && ring_model[0] == 0, $sformatf("it still waits once slice 0 has a credit of %0d", ring_model[0]));
    release_one(0);
    wait_taken(100);
    tag = tag_of(15, DEBT_LINE + 20);
    check(pend.size() == 0 && tag >= 0 && outstanding[tag].slice == 0 && credit_taken[tag] == 1,
          "it is taken by slice 0 once its credit is 1");
    repeat (20) @(posedge clk);
    check(ring_model[0] == CREDIT_FLOOR && outstanding[tag].first_seen
          && outstanding[tag].first_at - outstanding[tag].accepted == HIT_EDGES,
          $sformatf("slice 0 is left a credit of %0d, and the hit's first read comes %0d edges after its request",
                    ring_model[0], outstanding[tag].first_seen ? outstanding[tag].first_at - outstanding[tag].accepted : -1));
    slice_hold = '0;
    drain();
  endtask

  // A slice whose credit holds the whole reservation goes before slices in debt, even with fewer
  // descriptors left. Every slice takes three raw tiles and is left 2 beats, then slice 0 frees
  // its own and takes five 1-beat hits, which leave it 27 beats and 3 descriptors against 2 beats
  // and 5 descriptors on the others. Two raw hits go to slice 0, and the third, which no slice
  // holds, goes to another slice, as it has more descriptors.
  task automatic test_debt_prefer_fit();
    int start;
    int tag [3];
    warm_lines();
    warm_debt_line();
    slice_hold = 4'b1111;
    for (int i = 0; i < 12; i++) begin
      send(15, FILL_TILE + i);
    end
    wait_taken(1000);
    repeat (40) @(posedge clk);
    slice_hold[0] = 1'b0;
    start = now;
    while ((ring_model[0] != RING_BEATS || desc_model[0] != SLICE_DESCS) && now - start < 2000) begin
      @(posedge clk);
    end
    slice_hold[0] = 1'b1;
    for (int i = 0; i < 5; i++) begin
      send(15, DEBT_LINE + 21 + i);
      wait_taken(100);
      repeat (10) @(posedge clk);
    end
    check(ring_model[0] == 27 && ring_model[1] == 2 && ring_model[2] == 2 && ring_model[3] == 2 && desc_model[0] == 3
          && desc_model[1] == 5 && desc_model[2] == 5 && desc_model[3] == 5,
          $sformatf("slice 0 is left 27 beats and 3 descriptors, the others 2 beats and 5 descriptors (%0d %0d, %0d %0d)",
                    ring_model[0], desc_model[0], ring_model[1], desc_model[1]));

    for (int i = 0; i < 3; i++) begin
      send(15, DEBT_LINE + 26 + i);
    end
    wait_taken(200);
    for (int i = 0; i < 3; i++) begin
      tag[i] = tag_of(15, DEBT_LINE + 26 + i);
    end
    check(pend.size() == 0 && tag[0] >= 0 && tag[1] >= 0 && tag[2] >= 0 && outstanding[tag[0]].slice == 0
          && outstanding[tag[1]].slice == 0 && outstanding[tag[2]].slice != 0,
          $sformatf("two raw hits go to slice 0, which holds their reservation, the third to slice %0d in debt",
                    (tag[2] >= 0) ? outstanding[tag[2]].slice : -1));
    slice_hold = '0;
    drain();
  endtask

  // A request waits while every slice is in debt, and its look finds a 1-beat entry. The line is
  // invalidated, the entry written again with the same value, around the cycle in which a free
  // gives slice 0 a credit of 2, so that the request is taken on 1 beat and misses. A raw hit
  // taken next is allocated first, 9 beats into debt, and the miss resolves while its beat is
  // still held by the slice's oldest tile. It waits in the hold register, with no descriptor,
  // until that tile is freed.
  task automatic test_debt_held_first();
    int cases;
    int wrong;
    cases = 0;
    wrong = 0;
    for (int d = 0; d <= 8; d++) begin
      int tag_r;
      int start;
      lt_mem[entry_addr(15, WAIT_TILE + 9)] = 8'd1;
      warm_lines();
      fill_rings();
      manual = 1'b1;
      @(negedge clk);
      tag_r = pick_tag();
      mc_req_tag <= 6'(tag_r);
      mc_req_slot <= 4'd15;
      mc_req_tile <= 17'(WAIT_TILE + 9);
      mc_req_valid <= 1'b1;
      expect_hit_next <= 1'b0;
      release_later(0, 4);
      fill_lat_extra = 60;
      start = now;
      repeat (d) @(negedge clk);
      invalidate(15, WAIT_TILE + 9, 8'd1, 1);
      while (!busy_tag[tag_r] && now - start < 60) begin
        @(posedge clk);
      end
      @(negedge clk);
      manual = 1'b0;
      if (busy_tag[tag_r]) begin
        send(15, FILL_TILE + 19);
        repeat (150) @(posedge clk);
        if (!outstanding[tag_r].hit && outstanding[tag_r].reserve == 1) begin
          cases++;
          if (outstanding[tag_r].desc_seen || !u_front.hold_v[0] || int'(u_front.hold_tag[0]) != tag_r
              || alloc_count[0] - freed_count[0] < RING_BEATS) begin
            $display("ERROR %0d: the miss of tag %0d %s while %0d beats of slice 0 are allocated and not freed",
                     now, tag_r, outstanding[tag_r].desc_seen ? "issued" : "does not wait in the hold register",
                     alloc_count[0] - freed_count[0]);
            wrong++;
            errors++;
          end
        end
      end
      release_all();
      drain();
      fill_lat_extra = 0;
    end
    check(cases > 0 && wrong == 0,
          $sformatf("%0d of %0d misses taken on 1 beat wait in the hold register while their beat is held", cases - wrong,
                    cases));
  endtask

  task automatic test_reset();
    // reset in mid-traffic: every valid and ready output falls at once, then traffic resumes
    bit low;
    ar_ready_pct = 100;
    for (int i = 0; i < 40; i++) begin
      send(i % 4, 300 + 7 * i);
    end
    repeat (60) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    #0.1;
    low = !mc_req_ready && !axi_arvalid && !axi_rready && !mc_ret_valid;
    check(low, "valid and ready outputs low right after reset asserts");
    pend.delete();
    repeat (32) @(posedge clk);
    check(!mc_req_ready && !axi_arvalid && !axi_rready && !mc_ret_valid, "outputs stay low in reset");
    for (int t = 0; t < 64; t++) begin
      busy_tag[t] = 1'b0;
    end
    retired = 0;
    accepted_count = 0;
    @(negedge clk);
    rst_n <= 1'b1;
    begin
      int edges;
      edges = 0;
      while (!axi_rready && edges < 10) begin
        @(posedge clk);
        #0.1;
        edges++;
      end
      check(edges <= 4, $sformatf("axi_rready rises %0d edges after the reset's release", edges));
    end
    send(1, 205, 1'b0);
    send(2, 4000);
    drain();
    check(retired == 2, "requests served after the reset");
    check(first_after_reset == 0, $sformatf("the first request after the reset went to slice %0d", first_after_reset));
  endtask

  task automatic finish_bench();
    for (int k = 0; k < 4; k++) begin
      errors += slice_errors[k];
    end
    $display("hits %0d, worst first read %0d cycles, %0d while AR is always ready", all_hits, all_hit_worst,
             ready_hit_worst);
    $display("hits measured while AR is always ready: %0d, installs checked %0d, R waits %0d", ready_hits,
             installs_checked, r_waits);
    $display("FIGURE hit_ar_cycles %0d", hit_worst);
    $display("longest run of requests on one slice %0d, largest pacing count %0d", run_longest, busy_max);
    $display("choices decided alone %0d, by the whole reservation %0d, away from the last edge's slice %0d, by descriptors %0d, by the least credit %0d, by the most credit in debt %0d, by rotation %0d",
             choice_tier[0], choice_tier[1], choice_tier[6], choice_tier[2], choice_tier[3], choice_tier[4], choice_tier[5]);
    $display("lowest credit %0d, tiles allocated over held beats %0d, reads of beats held when allocated %0d, hits taken in debt %0d",
             credit_low, held_tiles, held_reads, debt_hits);
    $display("looks %0d, entries given %0d, given way to an invalidation %0d, a probe %0d, an install %0d",
             looks, looks_given, looks_refused[0], looks_refused[1], looks_refused[2]);
    $display("short tiles %0d, %0d of them hits, %0d without the beats when known", shorts_seen, shorts_hit,
             shorts_waited);
    $display("edges with ready held low after a withdrawal %0d", ready_gated);
    if (choice_tier[1] == 0 || choice_tier[6] == 0 || choice_tier[2] == 0 || choice_tier[3] == 0 || choice_tier[4] == 0 || choice_tier[5] == 0
        || looks_given == 0 || looks_refused[0] == 0 || looks_refused[1] == 0 || looks_refused[2] == 0
        || shorts_waited == 0 || ready_gated == 0) begin
      $display("ERROR: a rule of the slice choice, a priority of the look, a short tile's wait or the ready gate was never exercised");
      errors++;
    end
    if (credit_low != CREDIT_FLOOR || held_reads == 0 || debt_hits == 0) begin
      $display("ERROR: the lowest credit, a read of a beat held when allocated or a hit taken in debt was never seen");
      errors++;
    end
    if (busy_max > 43) begin
      $display("ERROR: pacing count %0d above 43", busy_max);
      errors++;
    end
    $display("fills %0d, errors %0d", fills_seen, errors);
    if (errors == 0) begin
      $display("front_tb: 1 passed, 0 failed");
    end else begin
      $display("front_tb: 0 passed, 1 failed");
      $error("front_tb failed");
    end
    $finish;
  endtask

  initial begin
    cfg_slot_base = 34'h10000;
    cfg_slot_stride = 34'd972000 + 34'd8;
    cfg_lt_base = 34'h200000;
    cfg_lt_stride = 34'd1520;
    for (int k = 0; k < 16; k++) begin
      bad_tile[tile_addr(k, 777)] = 1'b1;
      bad_tile[tile_addr(k, 1500)] = 1'b1;
    end
    bad_line[line_of(3, 1900)] = 1'b1;
    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    @(negedge clk);
    cfg_ready <= 1'b1;
    cfg_dec_en <= 1'b1;
    repeat (4) @(posedge clk);

    test_hit_and_miss();
    test_hit_under_miss();
    test_hit_after_fill();
    test_two_misses_one_line();
    test_fill_error();
    test_invalidate_in_flight();
    test_invalidate_sweep();
    test_response_sweep();
    test_join_around_install();
    test_pacing();
    test_eviction();
    test_prefetch();
    test_slice_choice();
    test_reservation();
    test_short_changed();
    test_withdraw_hit();
    test_short_rewritten();
    test_apply_look();
    test_short_behind();
    test_debt_hit();
    test_debt_wait();
    test_debt_prefer_fit();
    test_debt_held_first();
    test_random(3000, 1, 70, 4, 2048);
    test_random(3000, 2, 100, 1, 256);
    test_random(2000, 3, 100, 16, 4096);
    bursty = 1'b1;
    test_random(2000, 4, 90, 4, 512);
    bursty = 1'b0;
    test_withdraw_random();
    test_reset();

    finish_bench();
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("ERROR: watchdog");
    $error("front_tb timed out");
    $finish;
  end

endmodule
