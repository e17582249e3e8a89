// Self-checking top-level testbench of the compressor.
module fbc_tb;

  import fbc_pkg::*;
  import fbc_ref_pkg::*;
  import fbc_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns = 0.833;
  real  ring_period_ns = 5.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;         // falls at time 0, so that the reset acts at once
  logic ring_rst_n = 1'b1;

  // The scenario tasks set the reset values, and only this static process writes the pins, since on a
  // write made inside a class method Verilator re-evaluates no gate behind the pin. The copy is
  // nonblocking, since a blocking one was taken for logic and left the ring reset low.
  logic rst_n_value = 1'b1;
  logic ring_rst_n_value = 1'b1;

  always @(rst_n_value or ring_rst_n_value) begin
    rst_n <= rst_n_value;
    ring_rst_n <= ring_rst_n_value;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #((phase_seed % 37) * 0.13ns);
    forever begin
      #(ring_period_ns * 0.5ns);
      ring_clk = ~ring_clk;
    end
  end

  always @(negedge clk)
    cycle++;

  // PINS
  logic         mc_req_valid;
  logic         mc_req_ready;
  logic [3:0]   mc_req_slot;
  logic [16:0]  mc_req_tile;
  logic [5:0]   mc_req_tag;
  logic         mc_ret_valid;
  logic [5:0]   mc_ret_tag;
  logic [3:0]   mc_ret_beat;
  logic         mc_ret_err;
  logic [319:0] mc_ret_data;
  logic         rec_valid;
  logic         rec_ready;
  logic [3:0]   rec_slot;
  logic [16:0]  rec_tile;
  logic [79:0]  rec_data;
  logic         rec_done_valid;
  logic [3:0]   rec_done_slot;
  logic [16:0]  rec_done_tile;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [2:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [2:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [2:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [2:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         ring_sdi;
  logic         ring_ld;
  logic         ring_sdo;
  logic [SCAN_CHAINS-1:0] scan_out;

  // DESIGN
  fbc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .mc_req_valid   (mc_req_valid),
    .mc_req_ready   (mc_req_ready),
    .mc_req_slot    (mc_req_slot),
    .mc_req_tile    (mc_req_tile),
    .mc_req_tag     (mc_req_tag),
    .mc_ret_valid   (mc_ret_valid),
    .mc_ret_tag     (mc_ret_tag),
    .mc_ret_beat    (mc_ret_beat),
    .mc_ret_err     (mc_ret_err),
    .mc_ret_data    (mc_ret_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_slot       (rec_slot),
    .rec_tile       (rec_tile),
    .rec_data       (rec_data),
    .rec_done_valid (rec_done_valid),
    .rec_done_slot  (rec_done_slot),
    .rec_done_tile  (rec_done_tile),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_sdi       (ring_sdi),
    .ring_ld        (ring_ld),
    .ring_sdo       (ring_sdo),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // AGENTS
  fbc_tb_mem mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp)
  );

  fbc_tb_mc mc (
    .clk            (clk),
    .rst_n          (rst_n),
    .mc_req_valid   (mc_req_valid),
    .mc_req_ready   (mc_req_ready),
    .mc_req_slot    (mc_req_slot),
    .mc_req_tile    (mc_req_tile),
    .mc_req_tag     (mc_req_tag),
    .mc_ret_valid   (mc_ret_valid),
    .mc_ret_tag     (mc_ret_tag),
    .mc_ret_beat    (mc_ret_beat),
    .mc_ret_err     (mc_ret_err),
    .mc_ret_data    (mc_ret_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .rec_done_valid (rec_done_valid),
    .rec_done_slot  (rec_done_slot),
    .rec_done_tile  (rec_done_tile)
  );

  fbc_tb_rec rec (
    .clk            (clk),
    .rst_n          (rst_n),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_slot       (rec_slot),
    .rec_tile       (rec_tile),
    .rec_data       (rec_data),
    .rec_done_valid (rec_done_valid),
    .rec_done_slot  (rec_done_slot),
    .rec_done_tile  (rec_done_tile)
  );

  fbc_tb_ring ring (
    .ring_clk (ring_clk),
    .ring_sdi (ring_sdi),
    .ring_ld  (ring_ld),
    .ring_sdo (ring_sdo)
  );

  fbc_tb_checks checks (
    .clk            (clk),
    .rst_n          (rst_n),
    .mc_req_valid   (mc_req_valid),
    .mc_req_ready   (mc_req_ready),
    .mc_req_slot    (mc_req_slot),
    .mc_req_tile    (mc_req_tile),
    .mc_req_tag     (mc_req_tag),
    .mc_ret_valid   (mc_ret_valid),
    .mc_ret_tag     (mc_ret_tag),
    .mc_ret_beat    (mc_ret_beat),
    .mc_ret_err     (mc_ret_err),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_slot       (rec_slot),
    .rec_tile       (rec_tile),
    .rec_done_valid (rec_done_valid),
    .rec_done_slot  (rec_done_slot),
    .rec_done_tile  (rec_done_tile),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_sdo       (ring_sdo)
  );

  // PORT TRACE
  always @(posedge clk)
    if (mc.trace && (mc_req_ready != $past(mc_req_ready) || rec_ready != $past(rec_ready)))
      $display("trace %0d: mc_req_ready %0b rec_ready %0b, rec beat %0d of a tile, %0d tiles in flight", cycle, mc_req_ready,
               rec_ready, rec.beat, rec.flight.size());

  // WATCHDOG
  longint watchdog = 20000;

  always @(posedge clk)
    if (cycle > watchdog) begin
      fail($sformatf("watchdog at cycle %0d: %0d requests accepted, %0d returned, %0d open, %0d queued; %0d rec beats, %0d tiles done, %0d in flight, %0d queued; %0d ring transfers",
                     cycle, mc.accepted, mc.returned, mc.open_count, mc.queue.size(), rec.beats_taken, rec.tiles_done,
                     rec.flight.size(), rec.queue.size(), ring.transfers));
      $finish;
    end

  // RUNS
  localparam int PROBE_TILE = 127;   // kept out of encoding, requested across resets
  localparam int REC_PROBE_TILE = 126; // encoded across resets, never requested

  config_t plain_setting = '{slot_base: 34'h100, slot_stride: 34'h1000, lt_base: 34'h2_0000, lt_stride: 34'h10,
                             dec_en: 1'b1, enc_en: 1'b1};

  // The runs are methods of a class, so that each one compiles on its own.
  class scenario;

    // COMMON STEPS
    task automatic cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // Asserted between edges; count clock edges seen while asserted.
    task automatic hold_main_reset(int edges);
      rst_n_value = 1'b0;
      if (mc.trace)
        $display("trace %0d: rst_n asserted at %0t", cycle, $realtime);
      repeat (edges) @(posedge clk);
      #(period_ns * 0.3ns);
      rst_n_value = 1'b1;
      if (mc.trace)
        $display("trace %0d: rst_n released at %0t", cycle, $realtime);
    endtask

    task automatic hold_ring_reset();
      ring_rst_n_value = 1'b0;
      fork
        repeat (8) @(posedge ring_clk);
        repeat (64) @(posedge clk);
      join
      #(ring_period_ns * 0.2ns);
      ring_rst_n_value = 1'b1;
    endtask

    // Frames count from the 4th rising edge after the release; a transfer shifts its first
    // bit at the edge after the falling edge it waits for.
    task automatic ring_recover();
      repeat (3) @(posedge ring_clk);
    endtask

    // Both resets from the start state, each at its minimum length.
    task automatic power_up();
      rst_n_value = 1'b0;
      ring_rst_n_value = 1'b0;
      fork
        hold_main_reset(32);
        hold_ring_reset();
      join
      shadow_clear();
      ring_recover();
    endtask

    // Each reset alone from the start state, at its minimum length: rst_n while the ring
    // domain keeps its start state, then ring_rst_n. The ring registers must then read their
    // reset values.
    task automatic power_up_apart();
      logic [15:0] value;
      rst_n_value = 1'b0;
      hold_main_reset(32);
      cycles(20 + maker.below(40));
      hold_ring_reset();
      shadow_clear();
      ring_recover();
      ring.read(7'h01, value);
      if (value != 16'h0)
        fail($sformatf("CTRL reads %04h after the ring reset from the start state", value));
      ring.read(7'h20, value);
      if (value != 16'h0)
        fail($sformatf("TS_CTRL reads %04h after the ring reset from the start state", value));
    endtask

    // RING REGISTERS
    logic [15:0] shadow [128];

    function automatic void shadow_clear();
      for (int a = 0; a < 128; a++)
        shadow[a] = '0;
    endfunction

    task automatic write_register(int address, logic [15:0] value);
      ring.write(7'(address), value);
      shadow[address] = value;
    endtask

    task automatic write_wide(int address, longint value);
      if (shadow[address] != value[15:0])
        write_register(address, value[15:0]);
      if (shadow[address + 1] != value[31:16])
        write_register(address + 1, value[31:16]);
      if (shadow[address + 2] != {14'b0, value[33:32]})
        write_register(address + 2, {14'b0, value[33:32]});
    endtask

    // Writes what differs from the ring's registers, enables last. With traffic running
    // the enables go to 0 first, so that no request sees half of a new base.
    task automatic configure(config_t c);
      bit moved;
      moved = c.slot_base != setting.slot_base || c.slot_stride != setting.slot_stride
              || c.lt_base != setting.lt_base || c.lt_stride != setting.lt_stride;
      if (moved && shadow[1] != 16'h0)
        write_register(8'h01, 16'h0);
      write_wide(8'h04, c.slot_base);
      write_wide(8'h08, c.slot_stride);
      write_wide(8'h0C, c.lt_base);
      write_wide(8'h10, c.lt_stride);
      setting = c;
      if (shadow[1] != {14'b0, c.enc_en, c.dec_en})
        write_register(8'h01, {14'b0, c.enc_en, c.dec_en});
    endtask

    // Waits for both agents to finish, with a limit.
    task automatic drain(int limit);
      longint start;
      start = cycle;
      while ((mc.busy() || rec.busy()) && cycle - start < limit)
        @(posedge clk);
      if (mc.busy() || rec.busy())
        fail($sformatf("traffic not finished after %0d cycles: %0d requests queued, %0d open, %0d tiles queued, %0d in flight",
                       limit, mc.queue.size(), mc.open_count, rec.queue.size(), rec.flight.size()));
    endtask

    // CONTENTS
    coded_t pool [CONTENT_KINDS][$];

    // A tile that codes in exactly the bits given.
    function automatic tile_t exact_tile(int total);
      tile_t samples;
      for (int attempt = 0; attempt < 300; attempt++)
        if (maker.of_length(total, (total > 1200) ? 1 + attempt : attempt % 3, samples))
          return samples;
      fail($sformatf("no tile codes in %0d bits", total));
      return samples;
    endfunction

    // The 2:1 kind is made of tiles that code in 2,305 to 2,560 bits, so 5 beats each.
    function automatic void fill_pool(int per_kind);
      for (int kind = 0; kind < CONTENT_KINDS; kind++)
        for (int n = 0; n < per_kind; n++)
          pool[kind].push_back(code((kind == CONTENT_HALF) ? exact_tile(maker.range(2305, 2560))
                                                           : maker.content(content_t'(kind))));
    endfunction

    function automatic real mean_beats(content_t kind);
      int sum;
      sum = 0;
      for (int n = 0; n < pool[kind].size(); n++)
        sum += pool[kind][n].beats;
      return real'(sum) / pool[kind].size();
    endfunction

    function automatic coded_t pick(content_t kind);
      return pool[kind][maker.below(pool[kind].size())];
    endfunction

    // Tiles lo..hi of slots, mostly of the first kind given.
    function automatic void populate(config_t c, int slot_lo, int slot_hi, int tile_lo, int tile_hi, content_t main_kind,
                                     int other_percent);
      content_t kind;
      for (int s = slot_lo; s <= slot_hi; s++)
        for (int t = tile_lo; t <= tile_hi; t++) begin
          kind = (maker.below(100) < other_percent) ? content_t'(maker.below(CONTENT_KINDS)) : main_kind;
          place_coded(c, s, t, pick(kind));
        end
    endfunction

    // A copy of tiles lo..hi under another slot base but the same table: each tile gets other
    // samples with the same entry where the pool has one.
    function automatic void populate_mirror(config_t from, config_t to, int slot_lo, int slot_hi, int tile_lo, int tile_hi);
      longint at;
      int     entry;
      coded_t coded;
      bit     error;
      bit     any_data;
      for (int s = slot_lo; s <= slot_hi; s++)
        for (int t = tile_lo; t <= tile_hi; t++) begin
          at = entry_address(from, s, t);
          entry = int'(read_line(at >> 6) >> (8 * (at & 63))) & 31;
          coded.beats = 0;
          error = 1'b0;
          any_data = 1'b0;
          for (int kind = 0; kind < CONTENT_KINDS && coded.beats == 0; kind++)
            for (int n = 0; n < pool[kind].size(); n++)
              if (pool[kind][n].entry == entry && coded.beats == 0 && maker.below(2))
                coded = pool[kind][n];
          if (coded.beats == 0) begin
            expect_tile(from, s, t, error, coded.samples, any_data);
            for (int b = 0; b < 10; b++)
              coded.bits[512*b +: 512] = read_line((tile_address(from, s, t) >> 6) + b);
            coded.beats = 10;
          end
          write_slot(to, s, t, coded.bits, coded.beats);
          note_truth(tile_address(to, s, t), entry_address(to, s, t), error, coded.samples, any_data);
        end
    endfunction

    // Runs of neighboring tiles from two slots at a time, the pair changing now and then,
    // so that most requests hit and every change of pair brings misses.
    bit excluded [int];

    function automatic void motion_requests(int count, int slots, int tile_lo, int tile_hi, int pair_length);
      int first;
      int second;
      int slot;
      int tile;
      int run;
      int made;
      made = 0;
      first = 0;
      second = 1 % slots;
      while (made < count) begin
        if (made % pair_length == 0) begin
          first = maker.below(slots);
          second = (first + 1 + maker.below(slots - 1 > 0 ? slots - 1 : 1)) % slots;
        end
        slot = maker.below(2) ? first : second;
        tile = maker.range(tile_lo, tile_hi);
        run = maker.range(4, 12);
        for (int k = 0; k < run && made < count && tile + k <= tile_hi; k++)
          if (!excluded.exists(tile_key(slot, tile + k))) begin
            mc.push(slot, tile + k);
            made++;
          end
      end
    endfunction

    // Distinct tiles to encode, kept out of the request stream until they are done.
    function automatic void encode_jobs(int count, int slots, int tile_lo, int tile_hi, content_t kind);
      int slot;
      int tile;
      for (int n = 0; n < count; n++) begin
        do begin
          slot = maker.below(slots);
          tile = maker.range(tile_lo, tile_hi);
        end while (excluded.exists(tile_key(slot, tile)));
        excluded[tile_key(slot, tile)] = 1'b1;
        rec.push(slot, tile, maker.content(kind));
      end
    endfunction

    function automatic void request_encoded();
      foreach (excluded[key])
        mc.push(key / 131072, key % 131072);
    endfunction

    // FIGURES
    function automatic real decode_rate(int first_beat, int last_beat);
      return mc.samples_per_cycle(first_beat, last_beat) * 1.2;
    endfunction

    function automatic real encode_rate(int first_beat, int last_beat);
      if (last_beat <= first_beat || last_beat >= rec.beat_cycles.size())
        return 0.0;
      return 8.0 * (last_beat - first_beat) / real'(rec.beat_cycles[last_beat] - rec.beat_cycles[first_beat]) * 1.2;
    endfunction

    // One request for each table line of the tiles given, so that the measured requests
    // start on a warm cache.
    task automatic warm(int slots, int tile_lo, int tile_hi);
      for (int s = 0; s < slots; s++)
        for (int t = tile_lo; t <= tile_hi; t += 32)
          mc.push(s, t);
      drain(2000);
    endtask

    // Full-rate requests until the queue empties; returns the window of beats in the sustained
    // part, which starts 8 tiles after the first beat given.
    task automatic sustained(int start_beat, output int first_beat, output int last_beat);
      while (mc.queue.size() > 0)
        @(posedge clk);
      last_beat = int'(mc.beats_returned) - 1;
      first_beat = start_beat + 16 * 8;
    endtask

    task automatic finish_run();
      checks.check_idle();
      $display("requests %0d returned %0d error tiles %0d, tiles encoded %0d, reads %0d fills %0d bursts %0d, hits %0d misses %0d",
               mc.accepted, mc.returned, mc.error_tiles, rec.tiles_done, mem.reads, mem.fills, mem.bursts, mc.hits, mc.misses);
      $display("ring positions: %0d reads checked at a used position, %0d of them before the older tile's return ended, %0d at a fresh position, %0d unchecked after %0d tiles of unknown slice; %0d tiles read in debt, up to %0d beats",
               mc.ring_checked, mc.ring_early, mc.ring_fresh, mc.ring_skipped, mc.ring_ambiguous, mc.ring_debt_tiles,
               mc.ring_debt_max);
      $display("FIGURE cycles %0d", cycle);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", error_count);
      $finish;
    endtask

    // SETTINGS OF THE RUNS
    config_t plain = plain_setting;

    // WORKLOAD
    // Decode at full rate over two slots at a time with 2:1 content, and encode beside it.
    task automatic run_workload();
      int first_beat;
      int last_beat;
      int rec_first;
      real decode_gsps;
      real encode_gsps;
      watchdog = 14000;
      mem.read_latency = 64;
      fill_pool(12);
      populate(plain, 0, 3, 0, 255, CONTENT_HALF, 10);
      encode_jobs(48, 4, 0, 255, CONTENT_HALF);
      motion_requests(360, 4, 0, 255, 48);
      power_up();
      configure(plain);
      mc.measure_hits = 1'b1;
      sustained(0, first_beat, last_beat);
      decode_gsps = decode_rate(first_beat, last_beat);
      while (rec.queue.size() > 0 || rec.sending)
        @(posedge clk);
      encode_gsps = encode_rate(128, int'(rec.beats_taken) - 1);
      request_encoded();
      drain(4000);
      $display("FIGURE decode_gsps %0.2f", decode_gsps);
      $display("FIGURE encode_gsps %0.2f", encode_gsps);
      $display("FIGURE hit_ar_cycles %0d", mc.hit_cycles_max);
      $display("FIGURE r_stall_cycles %0d", mem.r_stall_cycles);
      if (mc.hits < 100 || mc.misses < 10)
        fail($sformatf("workload made %0d hits and %0d misses", mc.hits, mc.misses));
    endtask

    // RAW CONTENT AND READ LATENCY
    // Decode only, at a constant latency, so that the R channel must never stall.
    task automatic run_rate(string name, content_t kind, int latency, int requests);
      int start;
      int half;
      int first_beat;
      int last_beat;
      real gsps;
      watchdog = 3000 + 20 * latency + 20 * requests;
      mem.read_latency = latency;
      fill_pool(8);
      populate(plain, 0, 1, 0, 255, kind, 0);
      power_up();
      configure(plain);
      warm(2, 0, 255);
      start = int'(mc.beats_returned);
      motion_requests(requests, 2, 0, 255, 1000);
      sustained(start, first_beat, last_beat);
      gsps = decode_rate(first_beat, last_beat);
      half = (first_beat + last_beat) / 2;
      $display("%s: %0.2f Gsample/s in the first half of the window, %0.2f in the second", name,
               decode_rate(first_beat, half), decode_rate(half, last_beat));
      drain(4000);
      $display("FIGURE %s_gsps %0.2f", name, gsps);
      $display("FIGURE %s_mean_beats %0.2f", name, mean_beats(kind));
      $display("FIGURE %s_r_stall_cycles %0d", name, mem.r_stall_cycles);
      $display("FIGURE %s_r_stall_unexplained %0d", name, mem.r_stall_cycles - mem.r_stall_close);
      if (gsps < 36.0)
        fail($sformatf("%s decodes %0.2f Gsample/s, below 36", name, gsps));
      if (mem.r_stall_cycles != mem.r_stall_close)
        fail($sformatf("%s stalled the R channel for %0d cycles with no two beats of a slice closer than 4 cycles",
                       name, mem.r_stall_cycles - mem.r_stall_close));
    endtask

    // RATE ON MIXED SIZES AND MISSES
    // Tiles 0 to 599 of one slot are requested once each in index order, with a request waiting
    // in every cycle and every read, fills too, answered at the phase's latency. The rate is taken
    // over the middle 80% of their beats. The tiles reach into the next slot's space, so a phase
    // keeps that slot free as well.
    localparam int RATE_TILES = 600;

    function automatic real stored_beats(int slot);
      longint at;
      int     sum;
      sum = 0;
      for (int t = 0; t < RATE_TILES; t++) begin
        at = entry_address(plain, slot, t);
        sum += entry_beats(int'(read_line(at >> 6) >> (8 * (at & 63))) & 31);
      end
      return real'(sum) / RATE_TILES;
    endfunction

    // Each table line of the phase is read once if it is not cached, and the line after the
    // last one may be prefetched once. Two lines share a 64-byte beat, so the reads are counted
    // by beat.
    task automatic check_rate_fills(string name, int slot, bit cached, longint since);
      int     low [longint];
      int     high [longint];
      longint beat;
      int     made;
      for (int line = 0; line <= (RATE_TILES - 1) / 32 + 1; line++) begin
        beat = entry_address(plain, slot, 32 * line) >> 6;
        if (!low.exists(beat)) begin
          low[beat] = 0;
          high[beat] = 0;
        end
        if (line <= (RATE_TILES - 1) / 32) begin
          low[beat] += cached ? 0 : 1;
          high[beat] += cached ? 0 : 1;
        end else begin
          high[beat] += 1;
        end
      end
      foreach (mc.fill_cycles[line])
        if (!low.exists(line) && mc.fills_since(line, since) > 0)
          fail($sformatf("%s made %0d table fills at %0h, which holds none of its lines", name, mc.fills_since(line, since),
                         line << 6));
      foreach (low[line]) begin
        made = mc.fills_since(line, since);
        if (made < low[line] || made > high[line])
          fail($sformatf("%s made %0d table fills at %0h, expected %0d to %0d", name, made, line << 6, low[line], high[line]));
      end
    endtask

    real last_gsps;

    task automatic index_rate(string name, int slot, int latency, bit cached);
      int          start;
      int          first_beat;
      int          last_beat;
      int          half;
      longint      began;
      int unsigned fills;
      int unsigned stalls;
      int unsigned close_stalls;
      real         gsps;
      watchdog = cycle + 20000 + 20 * latency;
      mem.read_latency = latency;
      if (cached) begin
        for (int t = 0; t < RATE_TILES; t += 32)
          mc.push(slot, t);
        drain(2000);
      end
      start = int'(mc.beats_returned);
      began = cycle;
      fills = mem.fills;
      stalls = mem.r_stall_cycles;
      close_stalls = mem.r_stall_close;
      for (int t = 0; t < RATE_TILES; t++)
        mc.push(slot, t);
      drain(20000);
      first_beat = start + 16 * RATE_TILES / 10;
      last_beat = start + 16 * RATE_TILES * 9 / 10;
      gsps = decode_rate(first_beat, last_beat);
      half = (first_beat + last_beat) / 2;
      $display("%s: %0.2f Gsample/s in the first half of the window, %0.2f in the second", name,
               decode_rate(first_beat, half), decode_rate(half, last_beat));
      $display("FIGURE %s_gsps %0.2f", name, gsps);
      $display("FIGURE %s_mean_beats %0.2f", name, stored_beats(slot));
      $display("FIGURE %s_r_stall_cycles %0d", name, mem.r_stall_cycles - stalls);
      $display("%s: %0d table fills", name, mem.fills - fills);
      check_rate_fills(name, slot, cached, began);
      last_gsps = gsps;
      if (gsps < 36.0)
        fail($sformatf("%s decodes %0.2f Gsample/s, below 36", name, gsps));
      $display("FIGURE %s_r_stall_unexplained %0d", name,
               (mem.r_stall_cycles - stalls) - (mem.r_stall_close - close_stalls));
      if (mem.r_stall_cycles - stalls != mem.r_stall_close - close_stalls)
        fail($sformatf("%s stalled the R channel for %0d cycles with no two beats of a slice closer than 4 cycles",
                       name, (mem.r_stall_cycles - stalls) - (mem.r_stall_close - close_stalls)));
    endtask

    // Fisher-Yates on the maker's draws.
    function automatic void shuffle(ref int items [$]);
      int other;
      int held;
      for (int n = items.size() - 1; n > 0; n--) begin
        other = maker.below(n + 1);
        held = items[n];
        items[n] = items[other];
        items[other] = held;
      end
    endfunction

    // A tile that is stored in exactly the beats given (2 to 10), from flat rows to noisy ones.
    function automatic coded_t of_beats(int beats);
      coded_t coded;
      tile_t  samples;
      int     total;
      for (int attempt = 0; attempt < 400; attempt++) begin
        total = maker.range((beats == 2) ? 720 : 512 * beats - 511, 512 * beats);
        if (maker.of_length(total, (attempt < 40) ? attempt % 4 : attempt - 36, samples)) begin
          coded = code(samples);
          if (coded.beats != beats)
            fail($sformatf("a tile of %0d bits is stored in %0d beats", total, coded.beats));
          return coded;
        end
      end
      fail($sformatf("no tile of %0d beats", beats));
      return code(samples);
    endfunction

    // Tiles of low to high beats, as many of each, in random order, all hits.
    task automatic rate_sizes(string name, int slot, int latency, int low, int high);
      coded_t sized [$];
      int     beats [$];
      if (low < 2 || high > 10 || low > high) begin
        fail($sformatf("%s asks for tiles of %0d to %0d beats, outside 2 to 10", name, low, high));
        return;
      end
      for (int b = low; b <= high; b++)
        for (int n = 0; n < 6; n++)
          sized.push_back(of_beats(b));
      for (int t = 0; t < RATE_TILES; t++)
        beats.push_back(low + t % (high - low + 1));
      shuffle(beats);
      foreach (beats[t])
        place_coded(plain, slot, t, sized[6 * (beats[t] - low) + maker.below(6)]);
      index_rate(name, slot, latency, 1'b1);
    endtask

    // Raw tiles in the quarters given and coded tiles in the rest, in random order, all hits.
    // The coded tiles are the pool's 5-beat ones, or tiles of the beats given if not 0. Before
    // the shuffle the raw tiles are spread evenly, on the odd tiles for half raw.
    task automatic rate_mixed(string name, int slot, int latency, int raw_quarters, int coded_beats);
      int     kinds [$];
      coded_t sized [$];
      if (raw_quarters < 0 || raw_quarters > 4 || coded_beats == 1 || coded_beats < 0 || coded_beats > 10) begin
        fail($sformatf("%s asks for %0d raw quarters and coded tiles of %0d beats", name, raw_quarters, coded_beats));
        return;
      end
      if (coded_beats > 0)
        for (int n = 0; n < 6; n++)
          sized.push_back(of_beats(coded_beats));
      for (int t = 0; t < RATE_TILES; t++)
        kinds.push_back(((t + 1) * raw_quarters / 4 > t * raw_quarters / 4) ? CONTENT_NOISE : CONTENT_HALF);
      shuffle(kinds);
      foreach (kinds[t])
        if (kinds[t] == CONTENT_NOISE || coded_beats == 0)
          place_coded(plain, slot, t, pick(content_t'(kinds[t])));
        else
          place_coded(plain, slot, t, sized[maker.below(6)]);
      index_rate(name, slot, latency, 1'b1);
    endtask

    // The mixed phase on other orders of the sizes, each in a slot pair of its own, since a
    // slot's entries cannot change behind the cache. The first draw keeps the phase's name.
    localparam int MIXED_DRAWS_MAX = 6;

    task automatic rate_mixed_draws(string name, int draws, int latency, int raw_quarters, int coded_beats);
      real   lowest;
      string phase;
      int    slot;
      if (draws < 1 || draws > MIXED_DRAWS_MAX) begin
        fail($sformatf("%s asks for %0d draws, 1 to %0d allowed", name, draws, MIXED_DRAWS_MAX));
        return;
      end
      lowest = 0.0;
      for (int d = 0; d < draws; d++) begin
        phase = (d == 0) ? name : $sformatf("%s_%0d", name, d + 1);
        slot = (d == 0) ? 2 : 4 + 2 * d;
        rate_mixed(phase, slot, latency, raw_quarters, coded_beats);
        if (d == 0 || last_gsps < lowest)
          lowest = last_gsps;
      end
      $display("FIGURE %s_min_gsps %0.2f", name, lowest);
    endtask

    // Raw tiles from the pool on table lines that are not cached, so one fill every 32 tiles.
    task automatic rate_misses(string name, int slot, int latency);
      for (int t = 0; t < RATE_TILES; t++)
        place_coded(plain, slot, t, pick(CONTENT_NOISE));
      index_rate(name, slot, latency, 1'b0);
    endtask

    // ERROR RESPONSES AND DAMAGED TILES
    // Read errors on the first, a middle and the last fetched beat, beats without RLAST,
    // headers that break the limits, invalid entries, failed table fills, rows whose codes
    // overrun their lengths, and failed writes, all under back-pressure on every channel. Then
    // rows that end before their stated lengths, and a row stated past its codes.
    function automatic void place_damaged(int slot, int tile, slot_t bits, int entry);
      write_slot(setting, slot, tile, bits, 10);
      set_entry(setting, slot, tile, entry);
    endfunction

    task automatic run_errors();
      coded_t coded;
      slot_t  bits;
      tile_t  samples;
      longint line;
      int     special [$];
      int     entry;
      watchdog = 16000;
      mem.read_latency = 24;
      mem.latency_spread = 16;
      mem.ar_ready_percent = 70;
      mem.r_valid_percent = 80;
      mem.aw_ready_percent = 60;
      mem.w_ready_percent = 70;
      mem.b_valid_percent = 80;
      fill_pool(6);
      setting = plain;
      populate(plain, 0, 2, 0, 127, CONTENT_HALF, 40);

      // error responses on fetched beats, coded and raw, and one past the fetch
      for (int t = 0; t < 7; t++) begin
        coded = pick((t >= 3 && t < 6) ? CONTENT_NOISE : CONTENT_HALF);
        place_coded(plain, 0, t, coded);
        line = tile_address(plain, 0, t) >> 6;
        case (t)
          0, 3: set_read_error(line, 1'b1);
          1: set_read_error(line + coded.beats / 2, 1'b1);
          4: set_read_error(line + 5, 1'b1);
          2, 5: set_read_error(line + coded.beats - 1, 1'b1);
          default: set_read_error(line + coded.beats, 1'b1);
        endcase
      end

      // headers: a row of 1025 bits, one of 2047, T above 256 E, and T at exactly 256 E
      coded = code(maker.gradient(300, 0, 0, 0));
      place_damaged(0, 7, set_header_length(coded.bits, 3, 1025), 20);
      place_damaged(0, 8, set_header_length(coded.bits, 0, 2047), 20);
      place_damaged(0, 9, coded.bits, coded.entry - 1);
      place_coded(plain, 0, 10, code(exact_tile(768)));

      // invalid entries, with a good tile in the slot
      coded = pick(CONTENT_HALF);
      place_coded(plain, 0, 11, coded);
      set_entry(plain, 0, 11, 0);
      for (int e = 21; e <= 30; e++) begin
        place_coded(plain, 0, e - 9, coded);
        set_entry(plain, 0, e - 9, e);
      end

      // rows that run past their stated lengths, the last one past the fetched beats
      // (what such rows decode to is not specified, only that no error is flagged)
      coded = pick(CONTENT_HALF);
      bits = set_header_length(coded.bits, 0, header_length(coded.bits, 0) - 5);
      place_damaged(0, 22, set_header_length(bits, 1, header_length(coded.bits, 1) + 5), coded.entry);
      note_truth(tile_address(plain, 0, 22), entry_address(plain, 0, 22), 1'b0, '0, 1'b1);
      coded = code(exact_tile(1020));
      bits = set_header_length(coded.bits, 6, header_length(coded.bits, 6) + 40);
      place_damaged(0, 23, set_header_length(bits, 7, header_length(coded.bits, 7) - 40), coded.entry);
      note_truth(tile_address(plain, 0, 23), entry_address(plain, 0, 23), 1'b0, '0, 1'b1);

      // OKAY beats without RLAST, on the first beat of a coded tile and the last of a raw one
      coded = pick(CONTENT_HALF);
      place_coded(plain, 0, 24, coded);
      set_read_error(tile_address(plain, 0, 24) >> 6, 1'b1, READ_NO_LAST);
      coded = pick(CONTENT_NOISE);
      place_coded(plain, 0, 25, coded);
      set_read_error((tile_address(plain, 0, 25) >> 6) + coded.beats - 1, 1'b1, READ_NO_LAST);

      // failed table fills: slot 1 tiles 0 to 63 share one table line, with an error
      // response, and tiles 64 to 127 another, without RLAST
      set_read_error(entry_address(plain, 1, 0) >> 6, 1'b1);
      set_read_error(entry_address(plain, 1, 64) >> 6, 1'b1, READ_NO_LAST);

      // failed writes: tile data of slot 2 tile 100, and the entry of slot 2 tile 70
      write_error[tile_address(plain, 2, 100) >> 6] = 1'b1;
      write_error[entry_address(plain, 2, 70) >> 6] = 1'b1;
      excluded[tile_key(2, 100)] = 1'b1;
      excluded[tile_key(2, 70)] = 1'b1;
      rec.push(2, 100, maker.content(CONTENT_HALF));
      rec.push(2, 70, maker.content(CONTENT_SMOOTH));

      power_up();
      configure(plain);
      for (int pass = 0; pass < 2; pass++) begin
        for (int t = 0; t < 26; t++)
          mc.push(0, t);
        for (int t = 0; t < 6; t++)
          mc.push(1, maker.below(128));
        motion_requests(40, 3, 26, 127, 20);
      end
      drain(8000);
      request_encoded();
      drain(2000);

      // After a reset every ring starts at beat 0, so raw tile 5 takes ring beats 0 to 9 of its
      // slice. Its failed last beat lands in beat 9 and arrives after the tile waits at its
      // check, and the tile must still come back as an error tile.
      hold_main_reset(32);
      mc.push(0, 5);
      drain(1000);
      if (mc.error_tiles < 40)
        fail($sformatf("only %0d error tiles", mc.error_tiles));

      // rows that end before their stated length and a row stated past its codes, on a memory
      // that never stalls
      mem.latency_spread = 0;
      mem.ar_ready_percent = 100;
      mem.r_valid_percent = 100;
      mem.aw_ready_percent = 100;
      mem.w_ready_percent = 100;
      mem.b_valid_percent = 100;
      row_overrun(3);
      row_tail(4);
    endtask

    // ROWS THAT END BEFORE THEIR STATED LENGTH
    // Each kind comes in a group of four requests, which the slices share while their loads are
    // even, so a slice meets in turn a 9-beat tile, a 10-beat tile whose row 7 is stated as
    // 1,024 bits while its codes take about 200, an 8-beat tile, a 2-beat tile and a raw tile.
    // Only the damaged tile's samples are left open. The latencies of 20 to 32 cycles are those
    // at which a row that reads outside its tile also meets the ring's writes, which the register
    // file's assertion reports without a probe in the design.
    task automatic row_overrun(int slot);
      coded_t kinds [5][$];
      coded_t coded;
      tile_t  samples;
      int     total;
      int     latencies [9] = '{1, 8, 16, 20, 24, 28, 32, 64, 160};
      for (int lane = 0; lane < 4; lane++) begin
        kinds[0].push_back(of_beats(9));
        kinds[2].push_back(of_beats(8));
        kinds[3].push_back(of_beats(2));
        kinds[4].push_back(code(maker.content(CONTENT_NOISE)));
        for (int attempt = 0; attempt < 1000; attempt++) begin
          samples = maker.gradient(maker.below(1024), maker.range(-3, 3), maker.range(-3, 3), 2);
          if (row_length(samples, 7) >= 170 && row_length(samples, 7) <= 230)
            break;
        end
        coded = code(samples);
        coded.bits = set_header_length(coded.bits, 7, 1024);
        total = HEADER_BITS;
        for (int r = 0; r < 8; r++)
          total += header_length(coded.bits, r);
        if (total > TILE_BITS || row_length(samples, 7) < 170 || row_length(samples, 7) > 230 || kinds[4][lane].beats != 10)
          fail($sformatf("damaged tile of %0d bits with row 7 in %0d, raw tile of %0d beats", total,
                         row_length(samples, 7), kinds[4][lane].beats));
        kinds[1].push_back(coded);
      end

      // tile 20 n + 4 k + lane holds kind k, for 12 rounds n
      for (int n = 0; n < 12; n++)
        for (int k = 0; k < 5; k++)
          for (int lane = 0; lane < 4; lane++) begin
            coded = kinds[k][maker.below(4)];
            if (k == 1) begin
              place_damaged(slot, 20 * n + 4 * k + lane, coded.bits, 20);
              note_truth(tile_address(plain, slot, 20 * n + 4 * k + lane), entry_address(plain, slot, 20 * n + 4 * k + lane),
                         1'b0, '0, 1'b1);
            end else begin
              place_coded(plain, slot, 20 * n + 4 * k + lane, coded);
            end
          end
      watchdog = cycle + 20000;
      hold_main_reset(32);
      for (int t = 0; t < 240; t += 32)
        mc.push(slot, t);
      drain(2000);

      // Two rounds at each latency. Each latency starts on empty rings, so that the tiles after
      // the damaged one are in before its rows are done.
      foreach (latencies[i]) begin
        mem.read_latency = latencies[i];
        for (int n = 2 * i; n < 2 * i + 2; n++)
          for (int t = 0; t < 20; t++)
            mc.push(slot, 20 * (n % 12) + t);
        drain(4000);
      end
    endtask

    // A ROW STATED PAST ITS CODES
    // A tile of entry 8 stored with entry 20 and row 4 stated as 1,024 bits, so rows 5 to 7 start
    // in the zero padding and the codes of each run past its stated end. After a reset it is
    // requested six times, one at a time, so that every slice is idle and the rotation gives the
    // requests to slices 0, 1, 2, 3, 0 and 1. Every bit that a row can read past its stated end
    // is zero, whether taken from the padding or given for a read past the beats, so the six
    // returns must agree and equal the reference model's samples.
    task automatic row_tail(int slot);
      coded_t coded;
      slot_t  bits;
      int     rest;
      int     start;
      int     total;
      int     differ;
      int     first;
      int     returned;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        coded = code(maker.gradient(maker.below(1024), maker.range(-3, 3), maker.range(-3, 3), maker.range(2, 4)));
        rest = 0;
        for (int r = 4; r < 8; r++)
          rest += header_length(coded.bits, r);
        if (coded.entry == 8 && rest < 1024)
          break;
      end
      bits = set_header_length(coded.bits, 4, 1024);
      start = HEADER_BITS;
      total = HEADER_BITS;
      for (int r = 0; r < 8; r++) begin
        if (r < 5)
          start += header_length(bits, r);
        total += header_length(bits, r);
      end
      if (coded.entry != 8 || total > TILE_BITS || (bits >> start) != '0)
        fail($sformatf("damaged tile of entry %0d, %0d stated bits and row 5 at bit %0d, with %0d bits set from there",
                       coded.entry, total, start, $countones(bits >> start)));
      place_damaged(slot, 0, bits, 20);
      watchdog = cycle + 8000;
      mem.read_latency = 40;
      hold_main_reset(32);
      mc.keep_returns = 1'b1;
      returned = int'(mc.returned);
      for (int n = 0; n < 6; n++) begin
        mc.push(slot, 0);
        while (int'(mc.returned) < returned + n + 1 && cycle < watchdog)
          @(posedge clk);
      end
      drain(1000);
      mc.keep_returns = 1'b0;
      for (int n = 1; n < mc.kept.size(); n++) begin
        differ = 0;
        first = -1;
        for (int s = 0; s < TILE_SAMPLES; s++)
          if (mc.kept[n][10*s +: 10] != mc.kept[0][10*s +: 10]) begin
            differ++;
            if (first < 0)
              first = s;
          end
        if (differ > 0)
          fail($sformatf("request %0d returned %0d samples other than request 1, first at row %0d column %0d: %0d against %0d",
                         n + 1, differ, first / 64, first % 64, mc.kept[n][10*first +: 10], mc.kept[0][10*first +: 10]));
      end
      if (mc.kept.size() != 6)
        fail($sformatf("%0d of 6 requests returned", mc.kept.size()));
    endtask

    // CODES AT THEIR LIMITS
    // Tiles at the raw limit and at entry boundaries, escapes and the longest codes, through
    // the decoder from the image and through the encoder and back.
    task automatic run_codes();
      tile_t samples;
      tile_t tiles [$];
      int    lengths [10] = '{5120, 5119, 5121, 4864, 4865, 768, 769, 2560, 4608, 5000};
      watchdog = 16000;
      mem.read_latency = 30;
      mem.ar_ready_percent = 90;

      // slow write channels, so that a tile's burst waits behind the one before it, and the
      // encoder's input buffer fills while raw and coded tiles alternate
      mem.aw_ready_percent = 25;
      mem.w_ready_percent = 10;
      mem.b_valid_percent = 70;
      fill_pool(4);
      setting = plain;
      foreach (lengths[n])
        tiles.push_back(exact_tile(lengths[n]));
      tiles.push_back(maker.gradient(512, 0, 0, 0));
      tiles.push_back(maker.gradient(0, 0, 0, 0));
      tiles.push_back(maker.gradient(1023, 0, 0, 0));
      for (int kind = 0; kind < CONTENT_KINDS; kind++)
        for (int n = 0; n < 3; n++)
          tiles.push_back(maker.content(content_t'(kind)));

      // every residual at once: samples alternate between far values, so codes escape at
      // every parameter and the longest unary codes appear where the state runs high
      for (int n = 0; n < 4; n++) begin
        samples = maker.gradient(0, 0, 0, 0);
        for (int i = 0; i < 512; i++)
          samples[10*i +: 10] = 10'((i % 2) ? maker.below(1024) : (i * (37 + n)) % 1024);
        tiles.push_back(samples);
      end
      for (int n = 0; n < 4; n++) begin
        samples = maker.gradient(maker.below(1024), 0, 0, 0);
        for (int i = 0; i < 512; i += 1 + maker.below(6))
          samples[10*i +: 10] = samples[10*i +: 10] + 10'(maker.range(1, 90) << maker.below(3));
        tiles.push_back(samples);
      end

      foreach (tiles[n]) begin
        place_coded(plain, 0, n, code(tiles[n]));
        excluded[tile_key(1, n)] = 1'b1;
        rec.push(1, n, tiles[n]);
      end
      power_up();
      configure(plain);
      foreach (tiles[n])
        mc.push(0, n);
      drain(6000);
      request_encoded();
      drain(3000);
    endtask

    // PICTURE EDGES AND WIDE ADDRESSES
    // Slots at a stride of 97,200 tiles, the last tiles of a picture and the highest tile
    // index, with bases that use the top address bits.
    task automatic run_slot_stride();
      config_t edges;
      int      slots [6] = '{0, 1, 2, 3, 7, 15};
      int      tiles [$];
      watchdog = 16000;
      mem.read_latency = 40;
      mem.ar_ready_percent = 80;
      edges = '{slot_base: 34'h3_0000_0040, slot_stride: 34'd972000, lt_base: 34'h2_8000_0000, lt_stride: 34'd1519,
                dec_en: 1'b1, enc_en: 1'b1};
      setting = edges;
      fill_pool(4);
      for (int t = 97140; t < 97200; t++)
        tiles.push_back(t);
      for (int t = 0; t < 8; t++)
        tiles.push_back(t);
      foreach (slots[s])
        foreach (tiles[t])
          place_coded(edges, slots[s], tiles[t], pick(content_t'(maker.below(CONTENT_KINDS))));
      for (int t = 131040; t < 131072; t++)
        place_coded(edges, 15, t, pick(CONTENT_HALF));
      for (int t = 97190; t < 97200; t++) begin
        excluded[tile_key(1, t)] = 1'b1;
        excluded[tile_key(3, t)] = 1'b1;
        rec.push(1, t, maker.content((t % 2) ? CONTENT_NOISE : CONTENT_HALF));
        rec.push(3, t, maker.content(CONTENT_SMOOTH));
      end
      power_up();
      configure(edges);
      for (int n = 0; n < 300; n++) begin
        int slot;
        int tile;
        slot = slots[maker.below(6)];
        tile = tiles[maker.below(tiles.size())];
        if (!excluded.exists(tile_key(slot, tile)))
          mc.push(slot, tile);
      end
      for (int t = 131040; t < 131072; t += 3)
        mc.push(15, t);
      drain(8000);
      request_encoded();
      drain(3000);
    endtask


    // CACHE RACES
    // Requests on an idle cache, and the table fills that they must cause.
    task automatic requests_with_fills(int slot, int tiles [$], int expected);
      int unsigned fills_before;
      fills_before = mem.fills;
      foreach (tiles[n])
        mc.push(slot, tiles[n]);
      drain(2000);
      if (mem.fills - fills_before != expected)
        fail($sformatf("requests for slot %0d tiles %0d to %0d made %0d table fills, expected %0d", slot, tiles[0],
                       tiles[$], mem.fills - fills_before, expected));
    endtask

    // A tile encoded while a table read of its line is made, by a miss of another tile of the
    // line or by the prefetch that a request at tile offset 16 of the line before makes. The
    // tile is requested after its rec_done, when the read must be neither joined nor installed,
    // and again once the read has returned, so that an install of its old entry would be hit.
    // The new entry differs from the old one, so that the old one gives other samples.
    task automatic fill_across_entry_write(int slot, int tile, int other, int fill_latency);
      int unsigned done;
      longint      start;
      longint      line;
      longint      entry_aw;
      longint      entry_b;
      int          entry;
      tile_t       samples;
      mem.fill_latency = fill_latency;
      mem.entry_write_latency = 40;
      done = rec.tiles_done;
      line = entry_address(setting, slot, tile) >> 6;
      entry = int'(read_line(line) >> (8 * (entry_address(setting, slot, tile) & 63))) & 31;
      samples = maker.content((entry == ENTRY_RAW) ? CONTENT_SMOOTH : CONTENT_NOISE);
      if (code(samples).entry == entry)
        fail($sformatf("slot %0d tile %0d encoded again with its old entry %0d", slot, tile, entry));
      rec.push(slot, tile, samples);
      mc.push(slot, other, AFTER_ENTRY_AW);
      mc.push(slot, tile, AFTER_DONE);
      start = cycle;
      entry_aw = -1;
      entry_b = -1;
      while (rec.tiles_done == done && cycle - start < 1500) begin
        @(posedge clk);
        if (axi_awvalid && axi_awready && axi_awid == 3'd6)
          entry_aw = cycle;
        if (axi_bvalid && axi_bready && axi_bid == 3'd6)
          entry_b = cycle;
      end
      while (!(axi_rvalid && axi_rready && axi_rid == 3'd4) && cycle - start < 1500)
        @(posedge clk);
      cycles(8);
      mc.push(slot, tile);
      drain(1500);
      if (entry_aw < 0 || entry_b < entry_aw || mc.fills_since(line, entry_aw) == mc.fills_since(line, entry_b - 1))
        fail($sformatf("no table read of the line of slot %0d tile %0d while its entry write waited, after a request for tile %0d",
                       slot, tile, other));
      mem.fill_latency = -1;
      mem.entry_write_latency = -1;
    endtask

    // Joined misses, a request in the cycle after a fill returns, a request in the cycle after
    // rec_done, a fill or a prefetch dropped or cleared by an invalidation, an invalidation among
    // full-rate lookups, first reads overtaking continuation reads, a configuration write that
    // lands while requests are in flight, and the next fill of a set taking the way that an
    // invalidation freed.
    task automatic run_cache();
      config_t moved;
      coded_t  coded;
      coded_t  other;
      longint  from;
      longint  to;
      int      spread [4][$];
      watchdog = 24000;
      mem.read_latency = 30;
      fill_pool(12);
      setting = plain;
      populate(plain, 0, 1, 0, 255, CONTENT_HALF, 30);
      populate(plain, 0, 0, 256, 287, CONTENT_HALF, 30);

      // Raw tiles and 2-beat tiles in turn, placed before any request can prefetch their lines.
      coded = pick(CONTENT_NOISE);
      other = code(maker.gradient(100, 0, 0, 0));
      for (int t = 192; t < 256; t++)
        place_coded(plain, 1, t, ((t / 4) % 2) ? other : coded);
      power_up();
      configure(plain);
      mc.measure_hits = 1'b1;

      // joined misses, the same tile twice, hit under miss
      for (int t = 0; t < 6; t++)
        mc.push(0, t);
      mc.push(0, 2);
      mc.push(1, 40);
      mc.push(0, 3);
      drain(1000);

      // a request in the cycle after a fill returns for its line
      for (int line = 3; line < 7; line++) begin
        mc.push(0, 32 * line);
        mc.push(0, 32 * line + 1, AFTER_FILL);
        mc.push(0, 32 * line + 2);
        drain(1000);
      end

      // rec_done, then a request for the tile in the next cycle
      mc.push(0, 40);
      drain(1000);
      rec.push(0, 40, maker.content(CONTENT_HALF));
      mc.push(0, 40, AFTER_DONE);
      drain(1000);

      // a fill issued while the entry write waits, returning after or before the invalidation,
      // then the same with the prefetch of the next line from a hit and from a miss
      fill_across_entry_write(1, 70, 71, 120);
      fill_across_entry_write(1, 134, 135, 8);
      fill_across_entry_write(0, 70, 48, 120);
      fill_across_entry_write(0, 260, 240, 8);

      // an invalidation among lookups of its own line at full rate
      for (int t = 160; t < 192; t += 4)
        mc.push(1, t);
      drain(1000);
      rec.push(1, 170, maker.content(CONTENT_EDGES));
      mc.push(1, 170, AFTER_DONE);
      for (int n = 0; n < 120; n++)
        mc.push(1, 160 + (n % 10));
      drain(3000);

      // raw tiles and 2-beat tiles in turn, so first reads overtake
      mc.push(1, 192);
      mc.push(1, 224);
      drain(1000);
      for (int t = 192; t < 256; t++)
        mc.push(1, t);
      drain(2000);

      // SLOT_BASE moved by one write while requests are in flight, onto a copy of slot 0 whose
      // tiles differ but keep their entries
      moved = plain;
      moved.slot_base = plain.slot_base + 34'h4000;
      populate_mirror(plain, moved, 0, 0, 0, 63);
      for (int n = 0; n < 160; n++)
        mc.push(0, n % 64);
      cycles(300);
      mc.begin_change(setting);
      setting = moved;
      write_register(8'h04, moved.slot_base[15:0]);
      while (mc.queue.size() > 0)
        @(posedge clk);
      drain(2000);
      cycles(60);
      mc.end_change();
      if (mc.old_setting_seen == 0 || mc.new_setting_seen == 0)
        fail($sformatf("setting change seen by %0d requests before and %0d after", mc.old_setting_seen, mc.new_setting_seen));

      // LT_BASE moved by one write onto a copy of the table in which some entries are invalid
      moved.lt_base = plain.lt_base + 34'h800;
      for (int t = 0; t < 64; t++)
        set_entry(moved, 0, t, (t % 5 == 0) ? 0 : (int'(read_line(entry_address(plain, 0, t) >> 6)
                                                     >> (8 * (entry_address(plain, 0, t) & 63))) & 31));
      mc.old_setting_seen = 0;
      mc.new_setting_seen = 0;
      for (int n = 0; n < 160; n++)
        mc.push(0, n % 64);
      cycles(300);
      mc.begin_change(setting);
      setting = moved;
      write_register(8'h0C, moved.lt_base[15:0]);
      while (mc.queue.size() > 0)
        @(posedge clk);
      drain(2000);
      cycles(60);
      mc.end_change();
      if (mc.old_setting_seen == 0 || mc.new_setting_seen == 0)
        fail($sformatf("table change seen by %0d requests before and %0d after", mc.old_setting_seen, mc.new_setting_seen));

      // a line invalidated by an encode leaves its way free: in one set of each group of 16
      // (sets 5, 22, 39 and so on), the lines of slots 2 and 3 fill both ways, the encode clears
      // the newer one, and the line of slot 4 must take that way, so that the line of slot 2
      // still hits
      for (int t = 0; t < 4; t++)
        for (int group = 0; group < 16; group++)
          spread[t].push_back(32 * (16 * group + (group + 5) % 16) + t);
      for (int s = 2; s <= 4; s++)
        foreach (spread[t])
          foreach (spread[t][n])
            place_coded(setting, s, spread[t][n], pick(CONTENT_HALF));
      requests_with_fills(2, spread[0], 16);
      requests_with_fills(3, spread[0], 16);
      requests_with_fills(3, spread[1], 0);
      foreach (spread[3][n])
        rec.push(3, spread[3][n], maker.content(CONTENT_SMOOTH));
      drain(4000);
      requests_with_fills(4, spread[0], 16);
      requests_with_fills(2, spread[1], 0);
      requests_with_fills(4, spread[1], 0);
      requests_with_fills(3, spread[2], 16);
      $display("FIGURE cache_hit_ar_cycles %0d", mc.hit_cycles_max);
      if (mc.hit_cycles_max > 6)
        fail($sformatf("a hit took %0d cycles to its first read", mc.hit_cycles_max));
    endtask

    // WITHDRAWN REQUESTS
    // Three 9-beat hits and a 5-beat hit on every slice take all 32 of its ring beats, and the
    // memory holds back their reads, so no beat is freed and mc_req_ready stays low. A 3-beat
    // hit X is presented for some edges and withdrawn, and after a gap another request Y is held
    // until taken: a raw hit, an 8-beat hit, X again, a raw miss, or a raw hit after a 2-beat hit
    // presented for 4 edges and withdrawn as well. A look at a withdrawn request must not size
    // the reservation of the request after it, so every hit still reads within 6 edges of its
    // transfer.
    localparam int WITHDRAW_RELEASE = 100;   // first edge of X to the release of the held reads

    task automatic withdraw_case(int hold, int gap, int kind, int index, ref int worst);
      string       names [5] = '{"raw hit", "8-beat hit", "X again", "raw miss", "raw hit after a 2-beat hit"};
      int          y_slot;
      int          y_tile;
      longint      y_at;
      longint      first_edge;
      longint      taken_at;
      longint      start;
      longint      reads_at [$];
      int unsigned accepted;
      int unsigned reads;
      int unsigned withdrawn;
      int unsigned hits;
      int          beats;
      int          edges;
      int          nth;
      int          shown;
      int          left;
      bit          x_taken;

      // line cached, every ring at 32 beats
      mc.push(0, 15);
      drain(1000);
      accepted = mc.accepted;
      reads = mem.reads;
      hits = mc.hits;
      mem.hold_tile_reads = 1'b1;
      for (int t = 0; t < 12; t++)
        mc.push(0, t);
      for (int t = 20; t < 24; t++)
        mc.push(0, t);
      start = cycle;
      while ((mc.accepted - accepted < 16 || mem.reads - reads < 128) && cycle - start < 400)
        @(posedge clk);
      cycles(4);
      for (int id = 0; id < 4; id++) begin
        beats = 0;
        for (int n = 0; n < mc.held[id].size(); n++)
          beats += mc.held[id][n].beats;
        if (mc.held[id].size() != 4 || beats != 32)
          fail($sformatf("withdraw case %0d: slice %0d holds %0d tiles of %0d beats, expected 4 of 32", index, id,
                         mc.held[id].size(), beats));
      end
      if (mc_req_ready)
        fail($sformatf("withdraw case %0d: mc_req_ready high with every ring at 32 beats", index));

      // X, the gap and Y
      case (kind)
        0: {y_slot, y_tile} = {32'd0, 32'd13};
        1: {y_slot, y_tile} = {32'd0, 32'd14};
        2: {y_slot, y_tile} = {32'd0, 32'd12};
        3: {y_slot, y_tile} = {32'(1 + index / 8), 32'(32 * (index % 8) + 5)};
        default: {y_slot, y_tile} = {32'd0, 32'd13};
      endcase
      y_at = tile_address(setting, y_slot, y_tile);
      withdrawn = mc.withdrawn;
      mc.push(0, 12, AT_ONCE, hold, gap);
      if (kind == 4)
        mc.push(0, 15, AT_ONCE, 4, 1);
      mc.push(y_slot, y_tile);
      shown = mc.queue.size();
      while (mc.queue.size() == shown)
        @(posedge clk);
      first_edge = mc.presented_at;
      start = cycle;
      while (mc.busy() && cycle - start < 3000) begin
        @(posedge clk);
        if (axi_arvalid && axi_arready && axi_arid < 3'd4 && longint'(axi_araddr) == y_at)
          reads_at.push_back(cycle);
        if (cycle == first_edge + WITHDRAW_RELEASE)
          mem.hold_tile_reads = 1'b0;
      end
      mem.hold_tile_reads = 1'b0;
      drain(1000);

      // Y is the last request taken; X again makes a second first read at its address when X
      // was taken too
      left = int'(mc.withdrawn - withdrawn);
      x_taken = left < shown - 1;
      taken_at = mc.accept_cycles[$];
      nth = (kind == 2 && x_taken) ? 2 : 1;
      if (mc.accepted - accepted != 16 + shown - left || reads_at.size() < nth) begin
        fail($sformatf("withdraw case %0d: %0d requests taken, %0d withdrawn, %0d first reads of Y", index,
                       mc.accepted - accepted, left, reads_at.size()));
        return;
      end
      edges = int'(reads_at[nth - 1] - taken_at);
      $display("withdraw X %0d edges, gap %0d, Y %s: %0d withdrawn, Y taken at edge %0d, first read %0d edges later", hold,
               gap, names[kind], left, taken_at - first_edge + 1, edges);
      if (kind != 3) begin
        if (edges > worst)
          worst = edges;
        if (edges > 6)
          fail($sformatf("withdraw case %0d: %s taken at edge %0d after X for %0d edges and a gap of %0d read %0d edges later",
                         index, names[kind], taken_at - first_edge + 1, hold, gap, edges));
      end
      if (mc.hits - hits < 16 + int'(kind != 3))
        fail($sformatf("withdraw case %0d: %0d hits measured", index, mc.hits - hits));
    endtask

    task automatic run_withdraw();
      coded_t nine [4];
      coded_t raw;
      int     worst;
      int     withdraw_gaps;
      withdraw_gaps = 3;
      void'($value$plusargs("withdraw_gaps=%d", withdraw_gaps));
      if (withdraw_gaps < 1 || withdraw_gaps > 8)
        fail($sformatf("gaps of up to %0d edges asked for, 1 to 8 allowed", withdraw_gaps));
      watchdog = 40000 * withdraw_gaps + 20000;
      mem.read_latency = 16;
      setting = plain;
      for (int n = 0; n < 4; n++)
        nine[n] = of_beats(9);
      for (int t = 0; t < 12; t++)
        place_coded(plain, 0, t, nine[t % 4]);
      raw = code(maker.content(CONTENT_NOISE));
      if (raw.beats != 10)
        fail($sformatf("noise tile stored in %0d beats", raw.beats));
      place_coded(plain, 0, 12, of_beats(3));
      place_coded(plain, 0, 13, raw);
      place_coded(plain, 0, 14, of_beats(8));
      place_coded(plain, 0, 15, of_beats(2));
      for (int t = 20; t < 24; t++)
        place_coded(plain, 0, t, of_beats(5));
      for (int n = 0; n < 8 * withdraw_gaps; n++)
        place_coded(plain, 1 + n / 8, 32 * (n % 8) + 5, raw);
      power_up();
      configure(plain);
      mc.measure_hits = 1'b1;
      worst = -1;
      for (int kind = 0; kind < 5; kind++)
        for (int hold = 1; hold <= 8; hold++)
          for (int gap = 1; gap <= withdraw_gaps; gap++)
            withdraw_case(hold, gap, kind, withdraw_gaps * (hold - 1) + gap - 1, worst);
      if (mc.hit_cycles_max > worst)
        worst = mc.hit_cycles_max;
      $display("withdraw: %0d requests withdrawn, %0d hits, %0d misses", mc.withdrawn, mc.hits, mc.misses);
      $display("FIGURE withdraw_hit_ar_cycles %0d", worst);
      if (worst > 6)
        fail($sformatf("a hit took %0d cycles to its first read", worst));
    endtask

    // RING DEBT
    // Raw tiles and coded tiles of 2 to 9 beats at a read latency of a few cycles, with a
    // request waiting in every cycle, so that the rings stay full, requests are taken in debt
    // and freed positions are read again at once. Tiles are requested in index order, from
    // cold table lines in one phase, and last as runs of neighbors from three slots, where a
    // tile can be requested again while it is open. Every phase must read tiles in debt.
    localparam int DEBT_TILES = 400;

    task automatic debt_phase(string name, int latency, int spread, int slot, bit cached);
      int unsigned debt_tiles;
      int unsigned early;
      int unsigned stalls;
      int unsigned returned;
      watchdog = cycle + 40 * DEBT_TILES;
      mem.read_latency = latency;
      mem.latency_spread = spread;
      debt_tiles = mc.ring_debt_tiles;
      early = mc.ring_early;
      stalls = mem.r_stall_cycles;
      returned = mc.returned;
      if (slot < 0) begin
        motion_requests(DEBT_TILES, 3, 0, DEBT_TILES - 1, 40);
      end else begin
        if (cached) begin
          for (int t = 0; t < DEBT_TILES; t += 32)
            mc.push(slot, t);
          drain(2000);
        end
        for (int t = 0; t < DEBT_TILES; t++)
          mc.push(slot, t);
      end
      drain(30 * DEBT_TILES);
      $display("%s: latency %0d to %0d, %0d tiles returned, %0d read in debt, %0d reads at positions freed before the older tile's return ended, %0d R stall cycles",
               name, latency, latency + spread, mc.returned - returned, mc.ring_debt_tiles - debt_tiles, mc.ring_early - early,
               mem.r_stall_cycles - stalls);
      if (mc.ring_debt_tiles == debt_tiles)
        fail($sformatf("%s read no tile in debt", name));
    endtask

    task automatic run_debt();
      coded_t sized [$];
      for (int b = 2; b <= 9; b++)
        for (int n = 0; n < 3; n++)
          sized.push_back(of_beats(b));
      fill_pool(4);
      for (int s = 0; s < 3; s++)
        for (int t = 0; t < DEBT_TILES; t++)
          place_coded(plain, s, t, maker.below(2) ? pick(CONTENT_NOISE) : sized[maker.below(sized.size())]);
      power_up();
      configure(plain);
      debt_phase("debt_2", 2, 0, 0, 1'b1);
      debt_phase("debt_2_spread", 2, 4, 1, 1'b0);
      debt_phase("debt_6", 6, 0, 2, 1'b1);
      debt_phase("debt_3_neighbors", 3, 3, -1, 1'b1);
      $display("FIGURE debt_tiles %0d", mc.ring_debt_tiles);
      $display("FIGURE debt_beats_max %0d", mc.ring_debt_max);
    endtask

    // RESETS
    // Limits from the interface: the ports accept within 9 clk and 4 ring_clk cycles of the
    // rst_n release, and a ring write is applied within 7 ring_clk and 14 clk cycles of its
    // ring_ld edge; one more cycle of each covers the phase and the ready register.
    function automatic realtime main_recovery();
      return (10 * period_ns + 5 * ring_period_ns) * 1ns;
    endfunction

    function automatic realtime write_recovery();
      return (16 * period_ns + 8 * ring_period_ns) * 1ns;
    endfunction

    // A request and a tile kept presented through the reset, taken in the first cycle the
    // ports accept. A rec beat is judged when one is presented at the release.
    task automatic check_first_access(realtime released, realtime limit, string which);
      realtime start;
      bit      beat_waiting;
      start = $realtime;
      beat_waiting = rec_valid;
      if (mc.queue.size() == 0 && !mc_req_valid)
        fail($sformatf("no request waiting for the %s", which));
      mc.first_accept_after_reset = -1;
      rec.first_take_after_reset = -1;
      while ((mc.first_accept_after_reset < 0 || (beat_waiting && rec.first_take_after_reset < 0))
             && $realtime - start < 4 * limit)
        @(posedge clk);
      if (beat_waiting && rec.first_take_after_reset < 0)
        fail($sformatf("no rec beat taken after the %s: rec_ready %0b", which, rec_ready));
      else if (beat_waiting && rec.first_take_time - released > limit)
        fail($sformatf("first rec beat taken %0.1f ns after the %s, limit %0.1f ns", (rec.first_take_time - released) / 1ns,
                       which, limit / 1ns));
      if (mc.first_accept_after_reset < 0)
        fail($sformatf("no request taken after the %s: %0d queued, %0d open, %0d blocked, valid %0b ready %0b",
                       which, mc.queue.size(), mc.open_count, mc.blocked.size(), mc_req_valid, mc_req_ready));
      else if (mc.last_accept_time - released > limit)
        fail($sformatf("first request taken %0.1f ns after the %s, limit %0.1f ns", (mc.last_accept_time - released) / 1ns,
                       which, limit / 1ns));
    endtask

    task automatic traffic(int requests, int tiles, int slots);
      motion_requests(requests, slots, 0, 127, 30);
      encode_jobs(tiles, slots, 0, 127, content_t'(maker.below(CONTENT_KINDS)));
    endtask

    // rst_n at a random phase for the edges given, with the memory reset with it. A probe
    // request is presented from inside the reset on, and with rec_probe a tile to encode.
    task automatic pulse_main_reset(int edges = 32, realtime limit = main_recovery(), bit rec_probe = 1'b0);
      realtime released;
      #(maker.below(100) * period_ns * 0.01ns);
      fork
        hold_main_reset(edges);
        begin
          #(period_ns * 0.1ns);
          mc.push(maker.below(2), PROBE_TILE);
          if (rec_probe)
            rec.push(maker.below(2), REC_PROBE_TILE, maker.content(CONTENT_SMOOTH));
        end
      join
      released = $realtime;
      check_first_access(released, limit, "rst_n release");
    endtask

    task automatic run_reset_main();
      config_t moved;
      longint  outstanding;
      watchdog = 70000;
      mem.read_latency = 40;
      mem.latency_spread = 8;
      mem.ar_ready_percent = 80;
      mem.w_ready_percent = 60;
      fill_pool(6);
      setting = plain;
      populate(plain, 0, 1, 0, 127, CONTENT_HALF, 30);
      moved = plain;
      moved.slot_base = plain.slot_base + 34'h4000;
      populate_mirror(plain, moved, 0, 1, 0, 127);
      excluded[tile_key(0, PROBE_TILE)] = 1'b1;
      excluded[tile_key(1, PROBE_TILE)] = 1'b1;
      excluded[tile_key(0, REC_PROBE_TILE)] = 1'b1;
      excluded[tile_key(1, REC_PROBE_TILE)] = 1'b1;
      power_up();
      configure(plain);

      // at a random time, in a write burst, and with many reads outstanding
      traffic(80, 4, 2);
      cycles(200 + maker.below(300));
      pulse_main_reset(.rec_probe(1'b1));
      traffic(60, 4, 2);
      while (!(axi_wvalid && axi_wready && !axi_wlast))
        @(posedge clk);
      pulse_main_reset(.rec_probe(1'b1));
      traffic(80, 2, 2);
      do begin
        @(posedge clk);
        outstanding = 0;
        for (int id = 0; id < 5; id++)
          outstanding += mem.pending[id].size();
      end while (outstanding < 20);
      pulse_main_reset(.rec_probe(1'b1));
      drain(5000);

      // a ring write whose ring_ld edge comes while rst_n is low is applied after the release
      fork
        write_register(8'h04, moved.slot_base[15:0]);
        begin
          repeat (40) @(posedge ring_clk);
          setting = moved;
          pulse_main_reset(80);
        end
      join
      drain(1000);

      // rst_n in each cycle of the copy that follows a release
      for (int delay = 0; delay < 40; delay++) begin
        hold_main_reset(32);
        cycles(delay);
        pulse_main_reset();
        drain(600);
      end

      // rst_n in each cycle of the copy that follows a ring write
      for (int delay = 0; delay < 60; delay++) begin
        config_t next;
        next = (delay % 2) ? plain : moved;
        fork
          write_register(8'h04, next.slot_base[15:0]);
          begin
            do @(posedge ring_clk); while (!ring_ld);
            setting = next;
            repeat (delay) @(posedge clk);
            pulse_main_reset();
          end
        join
        drain(600);
      end
    endtask

    // ring_rst_n alone: traffic in flight finishes, the ports close until the ring is set up
    // again, and the first frames count from the 4th ring_clk edge after the release.
    task automatic pulse_ring_reset(config_t next);
      int unsigned taken;
      int unsigned tile_beats;
      logic [15:0] value;
      realtime     closed;
      tile_beats = rec.beats_taken % 64;
      taken = rec.beats_taken;
      hold_ring_reset();
      closed = $realtime;
      ring_recover();
      shadow_clear();
      setting.dec_en = 1'b0;
      setting.enc_en = 1'b0;
      ring.read(7'h01, value);
      if (value != 16'h0)
        fail($sformatf("CTRL reads %04h after the ring reset", value));
      if (rec.beats_taken - taken > 64 - tile_beats + 64)
        fail($sformatf("%0d rec beats taken after the ring reset, with %0d of the tile sent", rec.beats_taken - taken, tile_beats));
      if (mc_req_ready)
        fail("mc_req_ready high with the enables reset");
      setting = '{default: 0};
      mc.push(maker.below(2), PROBE_TILE);
      rec.push(maker.below(2), REC_PROBE_TILE, maker.content(CONTENT_SMOOTH));
      configure(next);
      check_first_access(ring.ld_time, write_recovery(), "CTRL write");
    endtask

    task automatic run_reset_ring();
      config_t moved;
      watchdog = 50000;
      mem.read_latency = 40;
      mem.ar_ready_percent = 80;
      fill_pool(6);
      setting = plain;
      populate(plain, 0, 1, 0, 127, CONTENT_HALF, 30);
      moved = plain;
      moved.slot_base = plain.slot_base + 34'h4000;
      populate_mirror(plain, moved, 0, 1, 0, 127);
      excluded[tile_key(0, PROBE_TILE)] = 1'b1;
      excluded[tile_key(1, PROBE_TILE)] = 1'b1;
      excluded[tile_key(0, REC_PROBE_TILE)] = 1'b1;
      excluded[tile_key(1, REC_PROBE_TILE)] = 1'b1;
      power_up_apart();
      configure(plain);

      // in mid-traffic
      for (int round = 0; round < 2; round++) begin
        traffic(80, 4, 2);
        cycles(300 + maker.below(300));
        pulse_ring_reset(round ? plain : moved);
        drain(6000);
      end

      // ring_rst_n in each ring_clk cycle of the copy after a ring write, at a moving clk phase
      for (int delay = 0; delay < 10; delay++) begin
        config_t next;
        next = (delay % 2) ? plain : moved;
        fork
          write_register(8'h01, shadow[1]);
          begin
            do @(posedge ring_clk); while (!ring_ld);
            repeat (delay) @(posedge ring_clk);
            repeat (delay % 6) @(posedge clk);
            ring_rst_n_value = 1'b0;
          end
        join
        pulse_ring_reset(next);
        drain(800);
      end
    endtask

    // Both resets together, released together or either first.
    task automatic run_reset_both();
      config_t moved;
      realtime released;
      watchdog = 30000;
      mem.read_latency = 40;
      mem.ar_ready_percent = 80;
      fill_pool(6);
      setting = plain;
      populate(plain, 0, 1, 0, 127, CONTENT_HALF, 30);
      moved = plain;
      moved.slot_base = plain.slot_base + 34'h4000;
      populate_mirror(plain, moved, 0, 1, 0, 127);
      excluded[tile_key(0, PROBE_TILE)] = 1'b1;
      excluded[tile_key(1, PROBE_TILE)] = 1'b1;
      excluded[tile_key(0, REC_PROBE_TILE)] = 1'b1;
      excluded[tile_key(1, REC_PROBE_TILE)] = 1'b1;
      power_up();
      configure(plain);
      for (int round = 0; round < 4; round++) begin
        traffic(80, 4, 2);
        cycles(200 + maker.below(400));
        #(maker.below(100) * period_ns * 0.01ns);
        case (round)
          0: fork
               hold_main_reset(32);
               hold_ring_reset();
             join
          1: fork
               hold_main_reset(200);
               hold_ring_reset();
             join
          2: begin
               rst_n_value = 1'b0;
               ring_rst_n_value = 1'b0;
               repeat (64) @(posedge clk);
               rst_n_value = 1'b1;
               ring_rst_n_value = 1'b1;
             end
          default: fork
               hold_main_reset(32);
               begin
                 hold_ring_reset();
                 repeat (maker.below(5)) @(posedge ring_clk);
               end
             join
        endcase
        ring_recover();
        shadow_clear();
        setting = '{default: 0};
        mc.push(maker.below(2), PROBE_TILE);
        rec.push(maker.below(2), REC_PROBE_TILE, maker.content(CONTENT_SMOOTH));
        configure(round % 2 ? plain : moved);
        check_first_access(ring.ld_time, write_recovery(), "CTRL write after both resets");
        drain(6000);
      end
    endtask

    // A CTRL write is loaded the given number of ring_clk edges after rst_n rises, so that it
    // meets each step of the copy that follows the release. The write must take effect
    // within its limit (control 0 clears the decode enable); a control that keeps the enable
    // shows the check failing.
    task automatic write_in_reset_copy(int delay, logic [15:0] control);
      logic [47:0] seen;
      int unsigned taken;
      logic [15:0] previous;
      previous = shadow[1];
      @(negedge ring_clk);
      rst_n_value = 1'b0;
      fork
        ring.transfer(ring.frame(8'h7F, 16'h0), ring.frame(8'h01, control), seen);
        begin
          repeat (50 - delay) @(posedge ring_clk);
          #(ring_period_ns * 0.3ns);
          rst_n_value = 1'b1;
        end
      join
      shadow[1] = control;
      setting.dec_en = 1'b0;
      #(write_recovery());
      taken = mc.accepted;
      mc.push(0, 3);
      cycles(300);
      if (mc.accepted != taken)
        fail($sformatf("request taken after a CTRL write of %04h, loaded %0d ring_clk edges after the rst_n release",
                       control, delay));
      setting.dec_en = 1'b1;
      mc.first_accept_after_reset = -1;
      write_register(8'h01, previous | 16'h0001);
      check_first_access(ring.ld_time, write_recovery(), "CTRL write after a reset");
      drain(1000);
    endtask

    // SENSOR CONVERSIONS
    // The bench sees a conversion only through the ring, so it places writes and code changes
    // by the interface's bounds: with chip select high for 70 cycles a conversion begins at once,
    // takes 13 cycles and is in 15 cycles after its ring_ld edge at the latest. The sensor
    // takes its code when chip select falls.
    task automatic ring_edges(int count);
      repeat (count) @(posedge ring_clk);
    endtask

    // TS_CTRL stays loaded for the edges given, from the start of a conversion on; the code
    // changes to next_code after 20 edges.
    task automatic start_held(int edges, logic [11:0] code, logic [11:0] next_code);
      logic [47:0] seen;
      ring_edges(80);
      fbc_tsense_pkg::temp_code = code;
      ring.shift(ring.frame(8'h20, 16'h0001), ring.frame(8'h7F, 16'h0), seen);
      fork
        ring.load_held(edges);
        begin
          @(negedge ring_clk);
          ring_edges(20);
          fbc_tsense_pkg::temp_code = next_code;
        end
      join
    endtask

    task automatic expect_sensor(logic busy, logic [15:0] result, string when);
      logic [15:0] value;
      ring.read(7'h20, value);
      if (value != {15'd0, busy})
        fail($sformatf("TS_CTRL reads %04h %s, expected busy %0b", value, when, busy));
      ring.read(7'h21, value);
      if (value != result)
        fail($sformatf("TS_RESULT reads %04h %s, expected %04h", value, when, result));
    endtask

    // A conversion with TS_CTRL written again in each of the 12 edges after its start, and one
    // whose writes go on for 40 edges: the first write after the result starts the next
    // conversion, which waits 70 cycles for chip select, and the writes in that wait are
    // ignored as well. An ignored write is not kept for later, so each code changes once every
    // start that the bounds allow has taken it, and a late conversion would return a new code.
    task automatic sensor_writes_while_busy();
      logic [11:0] code [4];
      logic [15:0] value;
      for (int n = 0; n < 4; n++)
        code[n] = 12'(maker.next()) ^ 12'(n * 12'h111);
      start_held(13, code[0], code[1]);
      expect_sensor(1'b0, {4'h8, code[0]}, "after TS_CTRL writes in a conversion");

      start_held(40, code[1], code[2]);
      fork
        ring.read(7'h20, value);
        begin
          ring_edges(70);
          fbc_tsense_pkg::temp_code = code[3];
        end
      join
      if (!value[0])
        fail("no conversion after TS_CTRL writes that went on past the result");
      expect_sensor(1'b0, {4'h8, code[2]}, "after TS_CTRL writes in the wait for chip select");
    endtask

    // A start whose ring_ld edge comes at the next rising edge; returns after the edges given.
    // The caller sees that chip select has been high for 70 cycles.
    task automatic start_at(int edges);
      logic [47:0] seen;
      ring.shift(ring.frame(8'h20, 16'h0001), ring.frame(8'h7F, 16'h0), seen);
      fork
        ring.load_held(1);
        begin
          @(negedge ring_clk);
          ring_edges(edges);
        end
      join
    endtask

    // ring_rst_n after the given edge of a conversion abandons it and clears TS_RESULT. The
    // first conversion after the release waits 70 cycles for chip select, so it takes the code
    // set 68 edges after the release and not the one of its ring_ld edge, and its result is in
    // 137 edges after the release at the latest. Each case ends at least 70 edges after the
    // release or the last result.
    task automatic ring_reset_in_conversion(int delay);
      logic [11:0] code;
      logic [11:0] late_code;
      logic [15:0] value;
      code = 12'(maker.next());
      late_code = ~code;
      fbc_tsense_pkg::temp_code = code;
      start_at(1 + delay);
      hold_ring_reset();
      shadow_clear();
      setting.dec_en = 1'b0;
      setting.enc_en = 1'b0;
      ring_recover();
      if (delay % 2 == 0) begin
        ring.read(7'h21, value);
        if (value != 16'h0)
          fail($sformatf("TS_RESULT %04h after ring_rst_n %0d edges into a conversion", value, delay));
      end else begin
        fork
          ring.write_placed(7'h20, 16'h0001);
          begin
            ring_edges(65);
            fbc_tsense_pkg::temp_code = late_code;
          end
        join
        ring_edges(40);
        ring.read(7'h21, value);
        if (value != {4'h8, late_code})
          fail($sformatf("TS_RESULT %04h after the first conversion that follows ring_rst_n, expected %04h", value,
                         {4'h8, late_code}));
      end
    endtask

    // rst_n in a conversion leaves it to finish.
    task automatic main_reset_in_conversion(int delay);
      logic [11:0] code;
      logic [15:0] value;
      code = 12'(maker.next());
      fbc_tsense_pkg::temp_code = code;
      ring_edges(80);
      start_at(1 + delay);
      hold_main_reset(32);
      ring_edges(12);
      fbc_tsense_pkg::temp_code = ~code;
      ring.read(7'h21, value);
      if (value != {4'h8, code})
        fail($sformatf("TS_RESULT %04h after rst_n %0d edges into a conversion, expected %04h", value, delay, {4'h8, code}));
    endtask

    // RING FRAMES AND THE SENSOR
    task automatic run_ring();
      logic [15:0] value;
      logic [47:0] seen;
      int          polls;
      logic [15:0] pattern;
      logic [7:0]  config_address [18];
      logic [15:0] config_value [18];
      logic [15:0] config_expected [18];
      logic [7:0]  sensor_address [18];
      logic [15:0] sensor_expected [18];
      watchdog = 80000;
      power_up();
      ring.read(7'h00, value);
      if (value != 16'hFBC1)
        fail($sformatf("ID reads %04h", value));

      // every register written, then read back two at a time, with the unlisted bits,
      // the read-only registers and unused addresses of both nodes
      pattern = 16'(maker.next()) | 16'h8001;
      for (int n = 0; n < 18; n++) begin
        config_address[n] = (n == 0) ? 8'h01 : (n <= 12) ? 8'h04 + 4 * ((n - 1) / 3) + (n - 1) % 3
                            : (n == 13) ? 8'h00 : (n == 14) ? 8'h02 : (n == 15) ? 8'h13 : (n == 16) ? 8'h1F : 8'h03;
        config_value[n] = (n % 2) ? pattern : ~pattern;
        config_expected[n] = (n == 0 || (n <= 12 && (n - 1) % 3 == 2)) ? config_value[n] & 16'h0003
                             : (n <= 12) ? config_value[n] : (n == 13) ? 16'hFBC1 : 16'h0000;
        sensor_address[n] = (n == 0) ? 8'h21 : (n == 1) ? 8'h22 : 8'h3F;
        sensor_expected[n] = 16'h0000;
      end
      for (int n = 0; n < 18; n++) begin
        ring.transfer({1'b0, sensor_address[n][6:0], 16'hFFFF}, {1'b0, config_address[n][6:0], config_value[n]}, seen);
        if (n <= 12)
          shadow[config_address[n]] = config_expected[n];
      end
      for (int n = 0; n <= 18; n++) begin
        if (n < 18)
          ring.transfer({1'b1, sensor_address[n][6:0], 16'h1111}, {1'b1, config_address[n][6:0], 16'h2222}, seen);
        else
          ring.transfer(24'h7F_0000, 24'h7F_0000, seen);
        if (n > 0 && seen != {1'b1, sensor_address[n-1][6:0], sensor_expected[n-1], 1'b1, config_address[n-1][6:0], config_expected[n-1]})
          fail($sformatf("read of %02h and %02h gave %012h, expected %02h%04h %02h%04h", sensor_address[n-1], config_address[n-1],
                         seen, {1'b1, sensor_address[n-1][6:0]}, sensor_expected[n-1], {1'b1, config_address[n-1][6:0]},
                         config_expected[n-1]));
      end

      // frames outside both ranges pass unchanged
      ring.transfer(24'h45_1234, 24'h66_BEEF, seen);
      ring.transfer(24'h7F_0000, 24'h7F_0000, seen);
      if (seen != {24'h45_1234, 24'h66_BEEF})
        fail($sformatf("frames outside the ranges came back as %012h", seen));

      // conversions: the result holds the code and its valid bit
      for (int conversion = 0; conversion < 2; conversion++) begin
        fbc_tsense_pkg::temp_code = 12'(maker.next());
        ring.write_placed(7'h20, 16'h0001);
        polls = 0;
        do begin
          ring.read(7'h20, value);
          polls++;
        end while (value[0] && polls < 4);
        if (value[0])
          fail("conversion still busy after four reads");
        ring.read(7'h21, value);
        if (value != {4'h8, fbc_tsense_pkg::temp_code})
          fail($sformatf("TS_RESULT %04h after converting %03h", value, fbc_tsense_pkg::temp_code));
      end

      // TS_CTRL written while a conversion is busy, and either reset in each cycle of one
      sensor_writes_while_busy();
      for (int delay = 0; delay <= 16; delay++)
        ring_reset_in_conversion(delay);
      for (int delay = 0; delay <= 12; delay += 6)
        main_reset_in_conversion(delay);

      // a write is applied within its limit: a request waits for the decode enable
      setting = plain;
      setting.dec_en = 1'b0;
      setting.enc_en = 1'b0;
      write_wide(8'h04, plain.slot_base);
      write_wide(8'h08, plain.slot_stride);
      write_wide(8'h0C, plain.lt_base);
      write_wide(8'h10, plain.lt_stride);
      fill_pool(2);
      populate(plain, 0, 0, 0, 31, CONTENT_HALF, 50);
      mc.push(0, 3);
      mc.first_accept_after_reset = -1;
      setting.dec_en = 1'b1;
      write_register(8'h01, 16'h0001);
      check_first_access(ring.ld_time, write_recovery(), "CTRL write");
      drain(1000);

      // a write loaded in each ring_clk cycle of the copy after a main reset
      for (int delay = 1; delay <= 10; delay++)
        write_in_reset_copy(delay, 16'h0000);
    endtask

  endclass

  // CHECKS SEEN TO FAIL
  // Each of these runs must end in BENCH FAIL: +violate=1 and +violate=2 break interface
  // rules 1 and 2, +violate=3 damages one line of the image behind the expectations,
  // +violate=4 gives RLAST on a beat that the expectations take as one without it,
  // +violate=5 loads a CTRL write after a main reset that keeps the decode enable the check
  // expects cleared, +violate=6 takes axi_rready and axi_bready as low in one cycle,
  // +violate=7 changes a waiting request without dropping mc_req_valid, against rule 5, and
  // +violate=8 takes each slice's ring as 30 beats while the slices go into debt.
  class breaker;

    task automatic run_violation(int rule);
      scenario steps;
      steps = new();
      watchdog = 6000;
      mem.read_latency = 100;
      steps.fill_pool(2);
      setting = plain_setting;
      steps.populate(plain_setting, 0, 0, 0, 31, CONTENT_HALF, 0);
      steps.power_up();
      steps.configure(plain_setting);
      case (rule)
        1: begin
          mc.ignore_blocks = 1'b1;
          rec.push(0, 5, maker.content(CONTENT_SMOOTH));
          while (rec.beats_taken == 0)
            @(posedge clk);
          mc.push(0, 5);
        end
        2: begin
          rec.ignore_open = 1'b1;
          mc.push(0, 6);
          steps.cycles(30);
          rec.push(0, 6, maker.content(CONTENT_SMOOTH));
        end
        4: begin
          mem.keep_last = 1'b1;
          set_read_error(tile_address(plain_setting, 0, 8) >> 6, 1'b1, READ_NO_LAST);
          mc.push(0, 8);
        end
        5: begin
          watchdog = 12000;
          steps.write_in_reset_copy(6, 16'h0003);
        end
        6: begin
          checks.break_ready = 1'b1;
          steps.hold_main_reset(32);
          mc.push(0, 9);
          rec.push(0, 40, maker.content(CONTENT_SMOOTH));
        end
        7: begin
          setting.dec_en = 1'b0;
          steps.write_register(8'h01, 16'h0002);
          #(steps.write_recovery());
          mc.push(0, 10, AT_ONCE, 3, 0);
          mc.push(0, 11);
          steps.cycles(20);
          setting.dec_en = 1'b1;
          steps.write_register(8'h01, 16'h0003);
        end
        8: begin
          mc.ring_beats = 30;
          for (int t = 0; t < 32; t++)
            mc.push(0, t);
        end
        default: begin
          memory[(tile_address(plain_setting, 0, 7) >> 6) + 1] ^= 512'h1;
          mc.push(0, 7);
        end
      endcase
      steps.drain(3000);
    endtask

  endclass

  // RUN SELECTION
  string test = "workload";
  int unsigned seed = 1;
  int requests = 240;   // measured requests of the rate runs (+requests=N)
  int mixed_latency = 0;   // read latency of the mixed-size and fill phases, if not their own (+mixed_latency=N)
  int sizes_low = 3;   // beat range of the mixed-size phase (+sizes_lo=L +sizes_hi=H)
  int sizes_high = 7;
  int mixed_raw_quarters = 2;   // raw share of the raw-mixed phase (+mixed_raw_quarters=N)
  int mixed_coded_beats = 0;   // its coded tiles' beats, 0 for the 5-beat pool (+mixed_coded_beats=B)
  int mixed_draws = 6;   // orders of the sizes in the raw-mixed phase (+mixed_draws=N)
  scenario run;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("requests=%d", requests));
    void'($value$plusargs("mixed_latency=%d", mixed_latency));
    void'($value$plusargs("sizes_lo=%d", sizes_low));
    void'($value$plusargs("sizes_hi=%d", sizes_high));
    void'($value$plusargs("mixed_raw_quarters=%d", mixed_raw_quarters));
    void'($value$plusargs("mixed_coded_beats=%d", mixed_coded_beats));
    void'($value$plusargs("mixed_draws=%d", mixed_draws));
    maker = new(seed);
    run = new();
    run.shadow_clear();
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload":      run.run_workload();
      "raw_workload":  run.run_rate("raw", CONTENT_NOISE, 40, requests);
      "latency_coded": begin
        run.run_rate("latency_coded", CONTENT_HALF, 200, requests);
        run.rate_sizes("latency_coded_sizes", 2, mixed_latency > 0 ? mixed_latency : 200, sizes_low, sizes_high);
      end
      "latency_raw": begin
        run.run_rate("latency_raw", CONTENT_NOISE, 90, requests);
        run.rate_mixed_draws("latency_raw_mixed", mixed_draws, mixed_latency > 0 ? mixed_latency : 90, mixed_raw_quarters,
                             mixed_coded_beats);
        run.rate_misses("latency_raw_misses", 4, mixed_latency > 0 ? mixed_latency : 90);
      end
      "errors":        run.run_errors();
      "codes":         run.run_codes();
      "slot_stride":   run.run_slot_stride();
      "cache":         run.run_cache();
      "withdraw":      run.run_withdraw();
      "reset_main":    run.run_reset_main();
      "reset_ring":    run.run_reset_ring();
      "reset_both":    run.run_reset_both();
      "ring":          run.run_ring();
      "debt":          run.run_debt();
      "violation": begin
        breaker negative;
        int rule;
        negative = new();
        rule = 0;
        void'($value$plusargs("violate=%d", rule));
        negative.run_violation(rule);
      end
      default:         fail($sformatf("unknown test %s", test));
    endcase
    run.finish_run();
  end

endmodule
