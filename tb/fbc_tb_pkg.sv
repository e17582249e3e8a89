// Random numbers and tile contents shared by the testbenches.
package fbc_tb_pkg;

  import fbc_ref_pkg::*;

  typedef enum int {
    CONTENT_FLAT,
    CONTENT_SMOOTH,
    CONTENT_HALF,
    CONTENT_NOISE,
    CONTENT_EDGES,
    CONTENT_CHECKER,
    CONTENT_SPIKES,
    CONTENT_WRAP
  } content_t;

  localparam int CONTENT_KINDS = 8;

  // An own generator keeps the stimulus identical in every simulator for one seed.
  class tile_maker;

    longint unsigned state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 1;
    endfunction

    // RANDOM NUMBERS
    function int unsigned next();
      longint unsigned x;
      x = state;
      x ^= x << 13;
      x ^= x >> 7;
      x ^= x << 17;
      state = x;
      return x[47:16];
    endfunction

    // Uniform in 0 .. limit-1.
    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    // TILE CONTENTS
    // Gradient with uniform noise of +-amplitude, wrapped to 10 bits.
    function tile_t gradient(int base, int slope_row, int slope_column, int amplitude);
      tile_t t;
      int value;
      for (int r = 0; r < 8; r++)
        for (int i = 0; i < 64; i++) begin
          value = base + slope_row * r + slope_column * i;
          if (amplitude > 0)
            value += range(-amplitude, amplitude);
          t[10*(64*r+i) +: 10] = value[9:0];
        end
      return t;
    endfunction

    function tile_t content(content_t kind);
      tile_t t;
      case (kind)
        CONTENT_FLAT:
          t = gradient(below(1024), 0, 0, 0);
        CONTENT_SMOOTH:
          t = gradient(below(1024), range(-4, 4), range(-3, 3), 2);
        // about 5 bits a sample, so close to half the raw size
        CONTENT_HALF:
          t = gradient(below(1024), range(-8, 8), range(-8, 8), 4);
        CONTENT_NOISE:
          for (int n = 0; n < TILE_SAMPLES; n++)
            t[10*n +: 10] = 10'(below(1024));
        CONTENT_EDGES: begin
          t = gradient(below(1024), 0, range(-2, 2), 1);
          for (int r = 0; r < 8; r++)
            for (int i = below(64); i < 64; i++)
              t[10*(64*r+i) +: 10] = t[10*(64*r+i) +: 10] ^ 10'h200;
        end
        CONTENT_CHECKER:
          for (int n = 0; n < TILE_SAMPLES; n++)
            t[10*n +: 10] = (((n ^ (n >> 6)) & 1) != 0) ? 10'd1023 : 10'd0;
        CONTENT_SPIKES: begin
          t = gradient(below(1024), 0, 0, 0);
          for (int s = 0; s < 24; s++)
            t[10*below(TILE_SAMPLES) +: 10] = 10'(below(1024));
        end
        default:
          t = gradient(below(1024), 37, 61, 3);
      endcase
      return t;
    endfunction

    // EXACT LENGTHS
    // Row 6 is flat, so row 7 is predicted from its left neighbor and its codes can be chosen
    // one by one. Returns 0 when the other rows leave no room for the wanted total.
    function bit of_length(int total, int amplitude, output tile_t t);
      int used;
      int remaining;
      int state_prev;
      int state_now;
      int rest_prev;
      int rest_now;
      int rest;
      int k;
      int m;
      int left;
      int level;

      // amplitude 0 gives flat rows, for the shortest tiles
      level = below(1024);
      if (amplitude > 0)
        t = gradient(below(1024), range(-3, 3), range(-3, 3), amplitude);
      else
        t = gradient(level, 0, 0, 0);
      for (int i = 0; i < 64; i++)
        t[10*(64*6+i) +: 10] = 10'(level);
      used = HEADER_BITS;
      for (int r = 0; r < 7; r++)
        used += row_length(t, r);
      remaining = total - used;

      // take the longest code that still leaves room for zeros in the rest of the row
      state_prev = STATE_INIT;
      state_now = STATE_INIT;
      left = level;
      for (int i = 0; i < 64; i++) begin
        k = k_of(state_prev);
        m = -1;
        for (int q = ESCAPE_ZEROS; q >= 0 && m < 0; q--) begin
          if ((q << k) > 1023)
            continue;
          rest_prev = state_now;
          rest_now = next_state(state_now, q << k);
          rest = 0;
          for (int j = i + 1; j < 64; j++) begin
            rest += code_length(0, k_of(rest_prev));
            rest_prev = rest_now;
            rest_now = next_state(rest_now, 0);
          end
          if (remaining - code_length(q << k, k) >= rest)
            m = q << k;
        end
        if (m < 0)
          return 1'b0;
        remaining -= code_length(m, k);
        left = unmap_residual(m, left);
        t[10*(64*7+i) +: 10] = 10'(left);
        state_prev = state_now;
        state_now = next_state(state_now, m);
      end
      return remaining == 0;
    endfunction

  endclass

  // A request with a trigger is presented only in the cycle that follows its event.
  typedef enum int {
    AT_ONCE,
    AFTER_FILL,       // a table fill returns
    AFTER_ENTRY_AW,   // an entry write is issued
    AFTER_DONE        // its own tile's rec_done
  } trigger_t;

  // BENCH STATE
  // One copy of the world is shared by the agents: memory image, injected errors, the
  // configuration in effect and the expected contents of tiles.
  int unsigned error_count = 0;
  longint cycle = 0;
  tile_maker maker = new(1);

  // Each agent draws from a generator of its own, seeded from +seed. The simulator orders the
  // processes of one clock edge differently for the RTL and for each netlist, and with one shared
  // generator the draws then reached other pins, so the netlists ran other stimulus.
  function automatic tile_maker agent_maker(int unsigned stream);
    tile_maker made;
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    made = new(seed ^ (stream * 32'h9E37_79B9));
    return made;
  endfunction

  // A run goes on after a failure, so that one run shows several faults; it stops at
  // error_limit (+error_limit=N).
  int unsigned error_limit = 30;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // CONFIGURATION
  typedef struct {
    longint slot_base;
    longint slot_stride;
    longint lt_base;
    longint lt_stride;
    bit     dec_en;
    bit     enc_en;
  } config_t;

  config_t setting = '{default: 0};

  function automatic longint tile_address(config_t c, int slot, int tile);
    return (c.slot_base + slot * c.slot_stride) * 64 + longint'(tile) * 640;
  endfunction

  function automatic longint entry_address(config_t c, int slot, int tile);
    return (c.lt_base + slot * c.lt_stride) * 64 + tile;
  endfunction

  function automatic int tile_key(int slot, int tile);
    return slot * 131072 + tile;
  endfunction

  // Every completed AXI write, for the encoder checks.
  typedef struct {
    logic [2:0]  id;
    longint      line;
    int          beats;
    logic [63:0] strobe;
    logic [1:0]  resp;
    longint      aw_cycle;
    longint      b_cycle;
  } write_record_t;

  write_record_t write_log [$];

  // MEMORY IMAGE
  // Lines are 64 bytes and indexed by address / 64; an unwritten line reads as zero.
  logic [511:0] memory [longint];
  int           read_error [longint];   // READ_SLVERR or READ_NO_LAST
  localparam int READ_SLVERR  = 1;
  localparam int READ_NO_LAST = 2;   // OKAY with RLAST low, which counts as an error
  bit           write_error [longint];

  // Expected tile by slot address, and the lines that it was derived from.
  // any_data: the tile must come back without the error flag, whatever its samples.
  typedef struct {
    bit     error;
    bit     any_data;
    longint entry_at;
    tile_t  samples;
  } truth_t;

  truth_t truth [longint];

  // Tiles whose expectation rests on a data line or an entry byte; several slot bases may
  // share one table, so a byte can have several.
  longint line_owner [longint][$];
  longint entry_owner [longint][$];

  function automatic logic [511:0] read_line(longint line);
    return memory.exists(line) ? memory[line] : '0;
  endfunction

  // A changed line or entry byte drops the expectations that were derived from it.
  function automatic void forget_line(longint line);
    longint owners [$];
    if (line_owner.exists(line)) begin
      owners = line_owner[line];
      foreach (owners[n])
        truth.delete(owners[n]);
      line_owner.delete(line);
    end
  endfunction

  function automatic void forget_entry(longint at);
    longint owners [$];
    if (entry_owner.exists(at)) begin
      owners = entry_owner[at];
      foreach (owners[n])
        truth.delete(owners[n]);
      entry_owner.delete(at);
    end
  endfunction

  function automatic void write_line(longint line, logic [511:0] data, logic [63:0] strobe);
    logic [511:0] old;
    old = read_line(line);
    for (int b = 0; b < 64; b++)
      if (strobe[b]) begin
        old[8*b +: 8] = data[8*b +: 8];
        forget_entry(line * 64 + b);
      end
    memory[line] = old;
    forget_line(line);
  endfunction

  function automatic void set_read_error(longint line, bit value, int kind = READ_SLVERR);
    if (value)
      read_error[line] = kind;
    else if (read_error.exists(line))
      read_error.delete(line);
    forget_line(line);
    for (int b = 0; b < 64; b++)
      forget_entry(line * 64 + b);
  endfunction

  function automatic void set_entry(config_t c, int slot, int tile, int entry);
    longint at;
    at = entry_address(c, slot, tile);
    write_line(at >> 6, 512'(entry) << (8 * (at & 63)), 64'(1) << (at & 63));
  endfunction

  function automatic void write_slot(config_t c, int slot, int tile, slot_t bits, int beats);
    longint line;
    line = tile_address(c, slot, tile) >> 6;
    for (int b = 0; b < beats; b++)
      write_line(line + b, bits[512*b +: 512], '1);
  endfunction

  function automatic void note_truth(longint at, longint entry_at, bit error, tile_t samples, bit any_data = 1'b0);
    truth[at] = '{error: error, any_data: any_data, entry_at: entry_at, samples: samples};
    for (int b = 0; b < 10; b++)
      line_owner[(at >> 6) + b].push_back(at);
    entry_owner[entry_at].push_back(at);
  endfunction

  // A tile coded once and placed in many slots.
  typedef struct {
    tile_t samples;
    slot_t bits;
    int    entry;
    int    beats;
  } coded_t;

  function automatic coded_t code(tile_t samples);
    coded_t result;
    int total;
    result.samples = samples;
    encode_tile(samples, result.bits, result.entry, result.beats, total);
    return result;
  endfunction

  function automatic void place_coded(config_t c, int slot, int tile, coded_t coded);
    write_slot(c, slot, tile, coded.bits, coded.beats);
    set_entry(c, slot, tile, coded.entry);
    note_truth(tile_address(c, slot, tile), entry_address(c, slot, tile), 1'b0, coded.samples);
  endfunction

  // Stores a tile as the encoder would, and records what a request must return.
  function automatic void place_tile(config_t c, int slot, int tile, tile_t samples);
    slot_t bits;
    int entry;
    int beats;
    int total;
    encode_tile(samples, bits, entry, beats, total);
    write_slot(c, slot, tile, bits, beats);
    set_entry(c, slot, tile, entry);
    note_truth(tile_address(c, slot, tile), entry_address(c, slot, tile), 1'b0, samples);
  endfunction

  // What a request must return, from the memory image by the rules of the format.
  function automatic void expect_tile(config_t c, int slot, int tile, output bit error, output tile_t samples,
                                     output bit any_data);
    longint at;
    longint entry_at;
    slot_t bits;
    logic [9:0] beat_error;
    int entry;
    at = tile_address(c, slot, tile);
    entry_at = entry_address(c, slot, tile);
    any_data = 1'b0;
    if (truth.exists(at) && truth[at].entry_at == entry_at) begin
      error = truth[at].error;
      samples = truth[at].samples;
      any_data = truth[at].any_data;
      return;
    end
    entry = int'(read_line(entry_at >> 6) >> (8 * (entry_at & 63))) & 31;
    for (int b = 0; b < 10; b++) begin
      bits[512*b +: 512] = read_line((at >> 6) + b);
      beat_error[b] = read_error.exists((at >> 6) + b);
    end
    if (read_error.exists(entry_at >> 6)) begin
      error = 1'b1;
      samples = '0;
    end else begin
      error = decode_tile(bits, entry, beat_error, samples);
    end
    note_truth(at, entry_at, error, samples);
  endfunction

endpackage
