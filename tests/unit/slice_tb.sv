// Unit testbench of one decode slice with its own tile encoder, ring allocator and return checker.
module slice_tb;
  import fbc_pkg::*;

  localparam int MAX_TILES = 200;

  // Cycles from a lone tile's last beat at the port to its first return beat and to the release
  // of its ring space, as the design gives them. A coded tile spends 78 of them in the wavefront,
  // a raw tile 45 in its 16 return beats of 3 cycles.
  localparam int CODED_FIRST_LIMIT = 63;
  localparam int CODED_FREE_LIMIT = 103;
  localparam int RAW_FIRST_LIMIT = 10;
  localparam int RAW_FREE_LIMIT = 52;
  localparam int SLOT_BITS = 5120;

  // TILE KINDS
  localparam int K_NORMAL = 0;
  localparam int K_DESC_ERR = 1;  // error descriptor, no beats
  localparam int K_BEAT_ERR = 2;  // one beat with an error response
  localparam int K_LONG_ROW = 3;  // header row length above 1024
  localparam int K_SHORT_E = 4;   // entry too small for the coded length
  localparam int K_SWAPPED = 5;   // row lengths 1 and 2 swapped, data not checked
  localparam int K_SWAP_END = 6;  // row lengths 6 and 7 swapped, data not checked
  localparam int K_SHIFTED = 7;   // 300 bits moved from row length 2 to row length 1, not checked

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT
  logic                    desc_valid = 1'b0;
  logic [5:0]              desc_tag = '0;
  logic [4:0]              desc_base = '0;
  logic [3:0]              desc_beats = '0;
  logic                    desc_raw = 1'b0;
  logic                    desc_err = 1'b0;
  logic [4:0]              desc_entry = '0;
  logic                    rd_valid = 1'b0;
  logic [4:0]              rd_addr = '0;
  logic                    rd_err = 1'b0;
  logic [511:0]            rd_data = '0;
  logic                    free_valid;
  logic                    ret_valid;
  logic [5:0]              ret_tag;
  logic [3:0]              ret_beat;
  logic                    ret_err;
  logic [319:0]            ret_data;
  logic                    ret_credit = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_out;

  fbc_slice u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .desc_valid (desc_valid),
    .desc_tag   (desc_tag),
    .desc_base  (desc_base),
    .desc_beats (desc_beats),
    .desc_raw   (desc_raw),
    .desc_err   (desc_err),
    .desc_entry (desc_entry),
    .rd_valid   (rd_valid),
    .rd_addr    (rd_addr),
    .rd_err     (rd_err),
    .rd_data    (rd_data),
    .free_valid (free_valid),
    .ret_valid  (ret_valid),
    .ret_tag    (ret_tag),
    .ret_beat   (ret_beat),
    .ret_err    (ret_err),
    .ret_data   (ret_data),
    .ret_credit (ret_credit)
  );

  // TILES
  int                   n_tiles = 0;
  logic [9:0]           tile_x [MAX_TILES][512];
  logic [511:0]         tile_beat [MAX_TILES][10];
  int                   tile_kind [MAX_TILES];
  int                   tile_entry [MAX_TILES];
  int                   tile_beats [MAX_TILES];
  int                   tile_bits [MAX_TILES];
  bit                   tile_raw [MAX_TILES];
  bit                   tile_escape [MAX_TILES];
  int                   tile_err_beat [MAX_TILES];
  int                   tile_first_cycle [MAX_TILES];
  int                   tile_done_cycle [MAX_TILES];
  int                   errors = 0;
  int                   cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ENCODER
  // Loop bounds in variables keep the simulator from unrolling the encoder into each call.
  int tile_rows = 8;
  int row_samples = 64;

  function automatic int k_of(int state);
    int k;
    k = 0;
    while (k < 9 && ((state >> 2) >> k) != 0) begin
      k++;
    end
    return k;
  endfunction

  function automatic int med(int a, int b, int c);
    int lo;
    int hi;
    lo = (a < b) ? a : b;
    hi = (a < b) ? b : a;
    if (c >= hi) begin
      return lo;
    end
    if (c <= lo) begin
      return hi;
    end
    return a + b - c;
  endfunction

  // Codes tile t by the coded format and fills its slot, entry and beat count.
  function automatic void encode(int t, int kind);
    bit            stream [8280];
    bit            row_bits [1040];
    int            row_len [8];
    int            pos;
    int            states [64];
    bit            escape;
    escape = 1'b0;
    for (int j = 0; j < 8280; j++) begin
      stream[j] = 1'b0;
    end
    pos = 88;
    for (int r = 0; r < tile_rows; r++) begin
      int len;
      len = 0;
      for (int i = 0; i < row_samples; i++) begin
        int a;
        int b;
        int c;
        int p;
        int d;
        int e;
        int m;
        int k;
        int prev;
        if (r == 0 && i == 0) begin
          a = 512;
          b = 512;
          c = 512;
        end else if (r == 0) begin
          a = tile_x[t][i - 1];
          b = a;
          c = a;
        end else if (i == 0) begin
          b = tile_x[t][64 * (r - 1)];
          a = b;
          c = b;
        end else begin
          a = tile_x[t][64 * r + i - 1];
          b = tile_x[t][64 * (r - 1) + i];
          c = tile_x[t][64 * (r - 1) + i - 1];
        end
        p = med(a, b, c);
        d = (int'(tile_x[t][64 * r + i]) - p + 1024) % 1024;
        e = (d >= 512) ? d - 1024 : d;
        m = (e >= 0) ? 2 * e : -2 * e - 1;
        k = (i < 2) ? k_of(16) : k_of(states[i - 2]);
        if ((m >> k) < 6) begin
          for (int z = 0; z < (m >> k); z++) begin
            row_bits[len] = 1'b0;
            len++;
          end
          row_bits[len] = 1'b1;
          len++;
          for (int j = k - 1; j >= 0; j--) begin
            row_bits[len] = 1'((m >> j) & 1);
            len++;
          end
        end else begin
          escape = 1'b1;
          for (int z = 0; z < 6; z++) begin
            row_bits[len] = 1'b0;
            len++;
          end
          for (int j = 9; j >= 0; j--) begin
            row_bits[len] = 1'((m >> j) & 1);
            len++;
          end
        end
        prev = (i == 0) ? 16 : states[i - 1];
        states[i] = prev - (prev >> 2) + m;
      end
      row_len[r] = len;
      for (int j = 0; j < len; j++) begin
        stream[pos + j] = row_bits[j];
      end
      pos += len;
    end
    if (kind == K_LONG_ROW) begin
      row_len[3] = 1100;
    end
    if (kind == K_SWAPPED || kind == K_SWAP_END) begin
      int keep;
      int first_row;
      first_row = (kind == K_SWAPPED) ? 1 : 6;
      keep = row_len[first_row];
      row_len[first_row] = row_len[first_row + 1];
      row_len[first_row + 1] = keep;
    end
    if (kind == K_SHIFTED && row_len[2] > 300) begin
      row_len[1] = row_len[1] + 300;
      row_len[2] = row_len[2] - 300;
    end
    for (int r = 0; r < 8; r++) begin
      for (int j = 0; j < 11; j++) begin
        stream[11 * r + j] = 1'((row_len[r] >> (10 - j)) & 1);
      end
    end
    tile_bits[t] = pos;
    tile_escape[t] = escape;
    if (pos <= SLOT_BITS) begin
      tile_raw[t] = 1'b0;
      tile_entry[t] = (pos + 255) / 256;
      for (int j = 0; j < SLOT_BITS; j++) begin
        tile_beat[t][j / 512][j % 512] = stream[j];
      end
    end else begin
      tile_raw[t] = 1'b1;
      tile_entry[t] = 31;
      for (int n = 0; n < 512; n++) begin
        for (int v = 0; v < 10; v++) begin
          tile_beat[t][(10 * n + v) / 512][(10 * n + v) % 512] = tile_x[t][n][v];
        end
      end
    end
    if (kind == K_SHORT_E && !tile_raw[t] && tile_entry[t] > 1) begin
      tile_entry[t] = tile_entry[t] - 1;
    end
    tile_beats[t] = tile_raw[t] ? 10 : (tile_entry[t] + 1) / 2;
  endfunction

  // CONTENT
  int seed = 7;

  function automatic int rnd(int range);
    seed = seed * 1103515245 + 12345;
    return ((seed >>> 8) & 32'h7fffff) % range;
  endfunction

  // A gradient with noise of the given amplitude, and occasional jumps that force escapes.
  function automatic void make_tile(int t, int noise, int jumps);
    int base;
    int slope_x;
    int slope_y;
    base = rnd(1024);
    slope_x = rnd(9) - 4;
    slope_y = rnd(9) - 4;
    for (int r = 0; r < tile_rows; r++) begin
      for (int i = 0; i < row_samples; i++) begin
        int v;
        v = base + slope_x * i + slope_y * r * 3;
        if (noise > 0) begin
          v += rnd(2 * noise + 1) - noise;
        end
        if (jumps > 0 && rnd(jumps) == 0) begin
          v += 512;
        end
        tile_x[t][64 * r + i] = 10'(v & 1023);
      end
    end
  endfunction

  // Tiles are listed first and coded in one loop.
  int  spec_noise [MAX_TILES];
  int  spec_jumps [MAX_TILES];
  bit  spec_long [MAX_TILES];

  function automatic void add_tile(int noise, int jumps, int kind);
    spec_noise[n_tiles] = noise;
    spec_jumps[n_tiles] = jumps;
    spec_long[n_tiles] = 1'b0;
    tile_kind[n_tiles] = kind;
    n_tiles++;
  endfunction

  // The long tile raises the noise until T comes just under the slot.
  function automatic void add_long_tile();
    add_tile(20, 0, K_NORMAL);
    spec_long[n_tiles - 1] = 1'b1;
  endfunction

  function automatic void build_tiles();
    for (int t = 0; t < n_tiles; t++) begin
      int  noise;
      bit  again;
      noise = spec_noise[t];
      again = 1'b1;
      while (again) begin
        make_tile(t, noise, spec_jumps[t]);
        encode(t, tile_kind[t]);
        noise += 2;
        again = spec_long[t] && (tile_raw[t] || tile_bits[t] <= 4900) && noise < 400;
      end
      tile_err_beat[t] = (tile_kind[t] == K_BEAT_ERR) ? rnd(tile_beats[t]) : -1;
      if (tile_kind[t] == K_DESC_ERR) begin
        tile_beats[t] = 0;
      end
    end
  endfunction

  // RING ALLOCATION AND DESCRIPTORS
  int          alloc_total = 0;
  int          freed_total = 0;
  int          descs_sent = 0;
  int          descs_freed = 0;
  int          ring_next = 0;
  int          alloc_beats [$];
  int          beat_gap = 4;
  bit          burst = 1'b0;
  logic [4:0]  beat_addr_q [$];
  logic [511:0] beat_data_q [$];
  bit          beat_err_q [$];
  int          sent_tiles = 0;

  int          free_cycle = 0;

  // A raw tile comes back in two frees, 8 beats and then the other 2 with its descriptor. A raw
  // tile without a failed beat gives the first once its return has read those 8 beats, which is
  // at least two cycles before its end.
  bit          alloc_raw [$];
  bit          alloc_good [$];
  bit          raw_half = 1'b0;
  int          half_cycle = 0;

  always @(posedge clk) begin
    if (free_valid) begin
      if (alloc_raw[0] && !raw_half) begin
        freed_total <= freed_total + 8;
        raw_half <= 1'b1;
        half_cycle <= cycle;
      end else begin
        if (raw_half && alloc_good[0] && cycle - half_cycle < 2) begin
          $error("raw tile freed its leading beats only as it ended, at cycle %0d", half_cycle);
          errors++;
        end
        void'(alloc_good.pop_front());
        freed_total <= freed_total + alloc_beats.pop_front() - (raw_half ? 8 : 0);
        void'(alloc_raw.pop_front());
        descs_freed <= descs_freed + 1;
        raw_half <= 1'b0;
        free_cycle <= cycle;
      end
    end
  end

  task automatic send_tiles(int first, int last);
    for (int t = first; t <= last; t++) begin
      while (descs_sent - descs_freed >= SLICE_DESCS || RING_BEATS - (alloc_total - freed_total) < tile_beats[t]) begin
        @(posedge clk);
      end
      desc_valid <= 1'b1;
      desc_tag <= 6'(t);
      desc_base <= 5'(ring_next);
      desc_beats <= 4'(tile_beats[t]);
      desc_raw <= tile_raw[t];
      desc_err <= tile_kind[t] == K_DESC_ERR;
      desc_entry <= 5'(tile_entry[t]);
      for (int b = 0; b < tile_beats[t]; b++) begin
        beat_addr_q.push_back(5'((ring_next + b) % RING_BEATS));
        beat_data_q.push_back(tile_beat[t][b]);
        beat_err_q.push_back(b == tile_err_beat[t]);
      end
      alloc_total = alloc_total + tile_beats[t];
      descs_sent = descs_sent + 1;
      alloc_beats.push_back(tile_beats[t]);
      alloc_raw.push_back(tile_raw[t] && tile_kind[t] != K_DESC_ERR);
      alloc_good.push_back(tile_raw[t] && tile_kind[t] == K_NORMAL);
      ring_next = (ring_next + tile_beats[t]) % RING_BEATS;
      sent_tiles++;
      @(posedge clk);
      desc_valid <= 1'b0;
    end
  endtask

  // BEATS
  // One beat every beat_gap cycles; in burst mode two beats come on consecutive cycles.
  int beat_wait = 0;
  int beat_count = 0;
  int beat_cycle = 0;

  always @(posedge clk) begin
    rd_valid <= 1'b0;
    if (beat_wait > 0) begin
      beat_wait <= beat_wait - 1;
    end else if (beat_addr_q.size() > 0) begin
      rd_valid <= 1'b1;
      rd_addr <= beat_addr_q.pop_front();
      rd_data <= beat_data_q.pop_front();
      rd_err <= beat_err_q.pop_front();
      beat_count <= beat_count + 1;
      beat_cycle <= cycle;
      if (burst && beat_count % 2 == 0) begin
        beat_wait <= 0;
      end else begin
        beat_wait <= burst ? 2 * beat_gap - 2 : beat_gap - 1;
      end
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  always @(posedge clk) begin
    if (rst_n && ($isunknown({free_valid, ret_valid}) || (ret_valid && $isunknown({ret_tag, ret_beat, ret_err})))) begin
      $error("unknown control output after reset");
      errors++;
    end
  end

  // ROW READ ARBITRATION
  // Rows share each ring bank in round-robin order: a row that asks for a bank is passed over
  // at most once by each other row before it is granted. The arbiter's own nets are read here.
  bit [ROWS-1:0] passed [2][ROWS];   // bank, waiting row, rows granted over it
  int            passed_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        for (int r = 0; r < ROWS; r++) begin
          passed[k][r] = '0;
        end
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        for (int q = 0; q < ROWS; q++) begin
          if (u_dut.u_ring.bank_row[k] && u_dut.u_ring.row_pick[k][q]) begin
            for (int r = 0; r < ROWS; r++) begin
              if (r != q && u_dut.u_ring.row_bank_req[k][r]) begin
                if (passed[k][r][q]) begin
                  $error("bank %0d granted row %0d twice while row %0d waited", k, q, r);
                  errors++;
                end
                passed[k][r][q] = 1'b1;
                passed_count++;
              end
              passed[k][q][r] = 1'b0;
            end
          end
        end
      end
    end
  end

  // RETURN CHECK
  int ret_tile = 0;
  int ret_next_beat = 0;
  int credit_pending = 0;
  int credit_gap = 0;
  int credit_wait = 0;
  int beats_seen = 0;

  always @(posedge clk) begin
    int pend;
    pend = credit_pending + (ret_valid ? 1 : 0);
    ret_credit <= 1'b0;
    if (credit_wait > 0) begin
      credit_wait <= credit_wait - 1;
    end else if (pend > 0) begin
      ret_credit <= 1'b1;
      pend = pend - 1;
      credit_wait <= credit_gap;
    end
    credit_pending <= pend;
    if (ret_valid) begin
      check_beat();
    end
  end

  task automatic check_beat();
    int  t;
    bit  expect_err;
    int  row;
    int  col;
    t = ret_tile;
    beats_seen++;
    if (t >= sent_tiles) begin
      $error("beat of tile %0d returned before its descriptor", t);
      errors++;
      return;
    end
    expect_err = tile_kind[t] == K_DESC_ERR || tile_kind[t] == K_BEAT_ERR
                 || (tile_kind[t] == K_LONG_ROW && !tile_raw[t])
                 || (tile_kind[t] == K_SHORT_E && !tile_raw[t]);
    if (ret_tag != 6'(t) || int'(ret_beat) != ret_next_beat) begin
      $error("tile %0d beat %0d: got tag %0d beat %0d", t, ret_next_beat, ret_tag, ret_beat);
      errors++;
    end
    if (ret_err != expect_err) begin
      $error("tile %0d beat %0d: err %0b, expected %0b", t, ret_beat, ret_err, expect_err);
      errors++;
    end
    row = ret_next_beat >> 1;
    col = 32 * (ret_next_beat & 1);
    for (int j = 0; j < 32; j++) begin
      logic [9:0] want;
      want = expect_err ? 10'd0 : tile_x[t][64 * row + col + j];
      if (tile_kind[t] < K_SWAPPED && ret_data[10 * j +: 10] !== want) begin
        if (errors < 20) begin
          $error("tile %0d (raw %0b) row %0d col %0d: got %0d, expected %0d", t, tile_raw[t], row,
                 col + j, ret_data[10 * j +: 10], want);
        end
        errors++;
      end
    end
    if (ret_next_beat == 0) begin
      tile_first_cycle[t] = cycle;
    end
    if (ret_next_beat == 15) begin
      tile_done_cycle[t] = cycle;
      ret_tile++;
      ret_next_beat = 0;
    end else begin
      ret_next_beat++;
    end
  endtask

  // PHASES
  task automatic wait_done(int last, int limit);
    int start;
    start = cycle;
    while (ret_tile <= last && cycle - start < limit) begin
      @(posedge clk);
    end
    if (ret_tile <= last) begin
      $error("time-out: %0d of %0d tiles returned", ret_tile, last + 1);
      errors++;
      $finish;
    end
  endtask

  task automatic report_rate(string name, int first, int last);
    real per_tile;
    per_tile = real'(tile_done_cycle[last] - tile_done_cycle[first]) / real'(last - first);
    $display("%s: tiles %0d..%0d, %0.1f cycles per tile", name, first, last, per_tile);
  endtask

  // LATENCY
  // A tile sent alone into an idle slice: cycles from its last beat at the port to its first
  // return beat and to the release of its ring space, against the limits of the buffer's
  // latency budget.
  task automatic measure_alone(int t, int first_limit, int free_limit);
    int to_first;
    int to_free;
    send_tiles(t, t);
    wait_done(t, 2000);
    repeat (20) @(posedge clk);
    to_first = tile_first_cycle[t] - beat_cycle;
    to_free = free_cycle - beat_cycle;
    $display("alone, %s tile of %0d beats: first return beat %0d cycles and ring release %0d cycles after its last beat",
             tile_raw[t] ? "raw" : "coded", tile_beats[t], to_first, to_free);
    if (to_first > first_limit || to_free > free_limit) begin
      $error("tile %0d alone: %0d and %0d cycles, limits %0d and %0d", t, to_first, to_free, first_limit, free_limit);
      errors++;
    end
  endtask

  int    first;
  int    last;
  int    phase_end [7];
  string phase_name [7] = '{"", "", "coded 2:1, one beat per 4 cycles", "coded 2:1, one credit per 4 cycles",
                            "raw, one beat per 4 cycles", "coded near 5120 bits", "coded and raw in turn"};
  int coded_count;
  int raw_count;
  int escape_count;

  initial begin
    // TILE LIST
    // Phase 1: one tile of each kind.
    add_tile(2, 0, K_NORMAL);
    add_tile(0, 0, K_NORMAL);
    add_tile(300, 0, K_NORMAL);
    add_tile(1, 40, K_NORMAL);
    add_long_tile();
    add_tile(3, 0, K_DESC_ERR);
    add_tile(3, 0, K_BEAT_ERR);
    add_tile(3, 0, K_LONG_ROW);
    add_tile(3, 0, K_SHORT_E);
    add_tile(3, 0, K_SWAPPED);
    add_tile(2, 0, K_NORMAL);
    add_tile(40, 0, K_SWAP_END);
    add_tile(1, 20, K_SWAPPED);
    add_tile(40, 0, K_NORMAL);
    add_tile(60, 0, K_SHIFTED);
    add_tile(2, 0, K_NORMAL);
    add_tile(3, 0, K_DESC_ERR);
    add_tile(3, 0, K_DESC_ERR);
    add_tile(400, 0, K_BEAT_ERR);
    add_tile(1, 8, K_NORMAL);
    add_tile(2, 0, K_NORMAL);
    phase_end[0] = n_tiles - 1;
    // Phase 2: beats in bursts of two.
    for (int t = 0; t < 12; t++) begin
      add_tile(rnd(6), (t % 3 == 0) ? 30 : 0, K_NORMAL);
    end
    add_tile(300, 0, K_NORMAL);
    phase_end[1] = n_tiles - 1;
    // Phases 3 and 4: coded tiles at about 2:1.
    for (int t = 0; t < 80; t++) begin
      add_tile(3 + rnd(4), 0, K_NORMAL);
    end
    phase_end[2] = n_tiles - 41;
    phase_end[3] = n_tiles - 1;
    // Phase 5: raw tiles.
    for (int t = 0; t < 16; t++) begin
      add_tile(400, 0, K_NORMAL);
    end
    phase_end[4] = n_tiles - 1;
    // Phase 6: tiles close to the slot size.
    for (int t = 0; t < 24; t++) begin
      add_long_tile();
    end
    phase_end[5] = n_tiles - 1;
    // Phase 7: coded and raw tiles in turn.
    for (int t = 0; t < 24; t++) begin
      add_tile((t % 2 == 0) ? 3 : 400, 0, K_NORMAL);
    end
    phase_end[6] = n_tiles - 1;
    // Phase 8: single tiles, coded at 2:1 and raw.
    add_tile(4, 0, K_NORMAL);
    add_tile(400, 0, K_NORMAL);
    build_tiles();

    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    for (int phase = 0; phase < 7; phase++) begin
      first = (phase == 0) ? 0 : phase_end[phase - 1] + 1;
      last = phase_end[phase];
      burst = phase == 1;
      beat_gap = (phase == 0) ? 6 : 4;
      credit_gap = (phase == 3) ? 3 : 0;
      fork
        send_tiles(first, last);
        wait_done(last, 40000);
      join
      if (phase >= 2) begin
        report_rate(phase_name[phase], first + 8, last);
      end
    end

    beat_gap = 4;
    credit_gap = 0;
    measure_alone(n_tiles - 2, CODED_FIRST_LIMIT, CODED_FREE_LIMIT);
    measure_alone(n_tiles - 1, RAW_FIRST_LIMIT, RAW_FREE_LIMIT);

    coded_count = 0;
    raw_count = 0;
    escape_count = 0;
    for (int t = 0; t < n_tiles; t++) begin
      coded_count += (!tile_raw[t]) ? 1 : 0;
      raw_count += tile_raw[t] ? 1 : 0;
      escape_count += tile_escape[t] ? 1 : 0;
    end
    $display("tiles %0d (coded %0d, raw %0d, with escapes %0d), beats %0d, longest coded %0d bits",
             n_tiles, coded_count, raw_count, escape_count, beats_seen, tile_bits[4]);
    $display("rows passed over at a ring bank %0d times", passed_count);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $error("slice_tb failed");
    end
    $finish;
  end

endmodule
