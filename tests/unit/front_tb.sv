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
  logic               res_hit;
  logic [4:0]         res_entry;
  logic               ins_valid;
  logic [7:0]         ins_set;
  logic [7:0]         ins_tag;
  logic [159:0]       ins_entries;
  logic               ins_ready;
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
  logic [3:0][4:0]    cont_ring;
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
    .res_hit         (res_hit),
    .res_entry       (res_entry),
    .ins_valid       (ins_valid),
    .ins_set         (ins_set),
    .ins_tag         (ins_tag),
    .ins_entries     (ins_entries),
    .ins_ready       (ins_ready),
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
    .res_hit     (res_hit),
    .res_entry   (res_entry),
    .ins_valid   (ins_valid),
    .ins_set     (ins_set),
    .ins_tag     (ins_tag),
    .ins_entries (ins_entries),
    .ins_ready   (ins_ready),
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
    bit          first_seen;
    bit          fill_err;
    int          next_beat;
    bit          expect_hit;
    bit          hit;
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
      r.first_seen = 1'b0;
      r.fill_err = 1'b0;
      r.next_beat = 0;
      r.expect_hit = expect_hit_next;
      r.hit = 1'b0;
      outstanding[mc_req_tag] = r;
      busy_tag[mc_req_tag] = 1'b1;
      accepted_count++;
    end
  end

  // SLICE CHOICE
  // The bench keeps each slice's beats and descriptors. A request holds 10 beats and a
  // descriptor from its acceptance, its descriptor turns them into the tile's own beats, and
  // each free gives beats back in descriptor order, a raw tile's first 8 before the rest. The
  // front end counts every gain no later than this, frees once two edges have passed, so a
  // slice that the choice passes over must lack room here.
  int held [4];
  int descs_used [4];
  int owed_beats [4][$];
  bit owed_raw [4][$];
  bit owed_part [4];
  int gain_at [$];
  int gain_slice [$];
  int gain_beats [$];
  bit gain_desc [$];
  int last_chosen = 3;
  int run_slice = -1;
  int run_length = 0;
  int run_longest = 0;
  int taken_by [4];
  int first_after_reset = -1;
  bit reset_seen = 1'b0;

  // the arbiter's pacing count stays within the bound that the plan derives
  int busy_max = 0;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (u_rd_arb.rst_n && int'(u_rd_arb.busy[k]) > busy_max) begin
        busy_max = int'(u_rd_arb.busy[k]);
      end
    end
  end

  function automatic bit has_room(input int k);
    return (RING_BEATS - held[k] >= 10) && (SLICE_DESCS - descs_used[k] >= 1);
  endfunction

  always @(posedge clk) begin
    if (!west_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        held[k] = 0;
        descs_used[k] = 0;
        owed_beats[k].delete();
        owed_raw[k].delete();
        owed_part[k] = 1'b0;
      end
      gain_at.delete();
      gain_slice.delete();
      gain_beats.delete();
      gain_desc.delete();
      last_chosen = 3;
      run_slice = -1;
      run_length = 0;
      reset_seen = 1'b1;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (desc_valid[k]) begin
          held[k] += int'(desc_beats[k]) - 10;
          owed_beats[k].push_back(int'(desc_beats[k]));
          owed_raw[k].push_back(desc_raw[k] && !desc_err[k]);
        end
      end

      while (gain_at.size() != 0 && gain_at[0] <= now - 2) begin
        held[gain_slice[0]] -= gain_beats[0];
        if (gain_desc[0]) begin
          descs_used[gain_slice[0]]--;
        end
        void'(gain_at.pop_front());
        void'(gain_slice.pop_front());
        void'(gain_beats.pop_front());
        void'(gain_desc.pop_front());
      end

      if (mc_req_valid && mc_req_ready) begin
        int  c;
        bit  reached;
        c = int'(u_front.choice);
        reached = 1'b0;
        for (int i = 1; i <= 4; i++) begin
          int k;
          k = (last_chosen + i) % 4;
          if (k == c) begin
            reached = 1'b1;
          end
          if (!reached && has_room(k)) begin
            $display("ERROR %0d: request passed over slice %0d with %0d beats and %0d descriptors free for slice %0d",
                     now, k, RING_BEATS - held[k], SLICE_DESCS - descs_used[k], c);
            errors++;
          end
        end
        if (reset_seen) begin
          first_after_reset = c;
          reset_seen = 1'b0;
        end
        held[c] += 10;
        descs_used[c]++;
        taken_by[c]++;
        last_chosen = c;
        run_length = (c == run_slice) ? run_length + 1 : 1;
        run_slice = c;
        if (run_length > run_longest) begin
          run_longest = run_length;
        end
      end

      for (int k = 0; k < 4; k++) begin
        if (free_valid[k]) begin
          if (owed_beats[k].size() == 0) begin
            $display("ERROR %0d: slice %0d frees a tile that it does not hold", now, k);
            errors++;
          end else begin
            gain_at.push_back(now);
            gain_slice.push_back(k);
            if (owed_raw[k][0] && !owed_part[k]) begin
              gain_beats.push_back(8);
              gain_desc.push_back(1'b0);
              owed_part[k] = 1'b1;
            end else begin
              gain_beats.push_back(owed_beats[k][0] - (owed_part[k] ? 8 : 0));
              gain_desc.push_back(1'b1);
              void'(owed_beats[k].pop_front());
              void'(owed_raw[k].pop_front());
              owed_part[k] = 1'b0;
            end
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
        end
      end
    end
  end

  // read addresses: first-read latency and continuation pacing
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
        if (busy_tag[t] && outstanding[t].slice == k && !outstanding[t].first_seen
            && outstanding[t].addr == longint'(axi_araddr)) begin
          if (oldest < 0 || outstanding[t].accepted < outstanding[oldest].accepted) begin
            oldest = t;
          end
        end
      end
      if (oldest >= 0) begin
        int delta;
        first = 1'b1;
        outstanding[oldest].first_seen = 1'b1;
        delta = now - outstanding[oldest].accepted;
        if (outstanding[oldest].hit) begin
          all_hits++;
          if (delta > all_hit_worst) begin
            all_hit_worst = delta;
          end
          if (ar_ready_pct == 100 && delta > ready_hit_worst) begin
            ready_hit_worst = delta;
          end
        end
        if (outstanding[oldest].hit && ar_ready_pct == 100) begin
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
          if (delta != HIT_EDGES) begin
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

  always @(posedge clk) begin
    if (mc_req_valid && mc_req_ready) begin
      void'(pend.pop_front());
    end
  end

  always @(negedge clk) begin
    if (pend.size() != 0) begin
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

  task automatic test_slice_choice();
    // A slice that starts no tile fills its ring, and the others take the requests that it
    // cannot. With three slices full, the fourth takes a run of requests, and its first reads
    // come one after another.
    int start;
    int taken_before [4];
    for (int i = 0; i < 40; i++) begin
      lt_mem[entry_addr(10, 64 + i)] = 8'd31;
      lt_mem[entry_addr(10, 128 + i)] = 8'd1;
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
    check(taken_by[1] - taken_before[1] <= 3, $sformatf("the held slice took %0d raw tiles", taken_by[1] - taken_before[1]));
    slice_hold = '0;
    drain();

    slice_hold = 4'b1110;
    for (int i = 0; i < 9; i++) begin
      send(10, 64 + i);
    end
    start = now;
    while (pend.size() != 0 && now - start < 4000) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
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
    test_slice_choice();
    test_random(3000, 1, 70, 4, 2048);
    test_random(3000, 2, 100, 1, 256);
    test_random(2000, 3, 100, 16, 4096);
    bursty = 1'b1;
    test_random(2000, 4, 90, 4, 512);
    bursty = 1'b0;
    test_reset();

    for (int k = 0; k < 4; k++) begin
      errors += slice_errors[k];
    end
    $display("hits %0d, worst first read %0d cycles, %0d while AR is always ready", all_hits, all_hit_worst,
             ready_hit_worst);
    $display("hits measured while AR is always ready: %0d, installs checked %0d, R waits %0d", ready_hits,
             installs_checked, r_waits);
    $display("FIGURE hit_ar_cycles %0d", hit_worst);
    $display("longest run of requests on one slice %0d, largest pacing count %0d", run_longest, busy_max);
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
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("ERROR: watchdog");
    $error("front_tb timed out");
    $finish;
  end

endmodule
