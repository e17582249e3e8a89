// Bit-exact reference model of the coded tile format.
package fbc_ref_pkg;

  // Functions with loops carry Verilator's no_inline_task, because inlining them into every
  // caller made a build of several hundred megabytes.

  // FORMAT CONSTANTS
  localparam int TILE_SAMPLES = 512;
  localparam int TILE_BITS    = 5120;
  localparam int HEADER_BITS  = 88;
  localparam int ROW_LIMIT    = 1024;
  localparam int STATE_INIT   = 16;
  localparam int ENTRY_RAW    = 31;
  localparam int ESCAPE_ZEROS = 6;

  // A tile holds sample 64r+i at bits [10(64r+i) +: 10], which is also the raw slot layout.
  // A slot holds stream bit j at bit j (byte j/8, bit j%8).
  typedef logic [TILE_BITS-1:0] tile_t;
  typedef logic [TILE_BITS-1:0] slot_t;

  // Rows can run past the slot before the raw rule is applied.
  typedef logic [HEADER_BITS+8*ROW_LIMIT-1:0] stream_t;

  // SAMPLE ACCESS
  function automatic int sample(tile_t t, int r, int i);
    return int'(t[10*(64*r+i) +: 10]);
  endfunction

  function automatic tile_t set_sample(tile_t t, int r, int i, int value);
    tile_t result;
    result = t;
    result[10*(64*r+i) +: 10] = value[9:0];
    return result;
  endfunction

  // PREDICTION
  function automatic int med(int a, int b, int c);
    int low;
    int high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    if (c >= high)
      return low;
    if (c <= low)
      return high;
    return a + b - c;
  endfunction

  // Edge substitutes: the first sample sees 512, row 0 sees its left neighbor, column 0 the one above.
  function automatic int predict(tile_t t, int r, int i);
    /*verilator no_inline_task*/
    int a;
    int b;
    int c;
    if (r == 0 && i == 0) begin
      a = 512;
      b = 512;
      c = 512;
    end else if (r == 0) begin
      a = sample(t, r, i-1);
      b = a;
      c = a;
    end else if (i == 0) begin
      b = sample(t, r-1, i);
      a = b;
      c = b;
    end else begin
      a = sample(t, r, i-1);
      b = sample(t, r-1, i);
      c = sample(t, r-1, i-1);
    end
    return med(a, b, c);
  endfunction

  // RESIDUAL MAPPING
  function automatic int map_residual(int x, int p);
    int d;
    int e;
    d = (x - p) & 1023;
    e = (d >= 512) ? d - 1024 : d;
    return (e >= 0) ? 2*e : -2*e - 1;
  endfunction

  function automatic int unmap_residual(int m, int p);
    int e;
    e = ((m & 1) != 0) ? -((m + 1) >> 1) : (m >> 1);
    return (p + e) & 1023;
  endfunction

  // MAGNITUDE STATE
  function automatic int bit_length(int v);
    /*verilator no_inline_task*/
    int n;
    n = 0;
    while (v > 0) begin
      n++;
      v = v >> 1;
    end
    return n;
  endfunction

  function automatic int k_of(int state);
    int k;
    k = bit_length(state >> 2);
    return (k > 9) ? 9 : k;
  endfunction

  function automatic int next_state(int state, int m);
    return state - (state >> 2) + m;
  endfunction

  // CODES
  function automatic int code_length(int m, int k);
    int q;
    q = m >> k;
    return (q < ESCAPE_ZEROS) ? q + 1 + k : 16;
  endfunction

  // Code bits, first bit sent in bit 15 of the result.
  function automatic logic [15:0] code_bits(int m, int k);
    /*verilator no_inline_task*/
    logic [15:0] bits;
    int q;
    int position;
    bits = '0;
    q = m >> k;
    if (q >= ESCAPE_ZEROS) begin
      bits[9:0] = m[9:0];
    end else begin
      position = 15 - q;
      bits[position] = 1'b1;
      for (int b = k-1; b >= 0; b--) begin
        position--;
        bits[position] = m[b];
      end
    end
    return bits;
  endfunction

  // Parse one code from the 16 bits at the read position (first bit in bit 15).
  function automatic void parse_code(logic [15:0] window, int k, output int m, output int length);
    /*verilator no_inline_task*/
    int q;
    if (window[15:10] == 6'd0) begin
      m = int'(window[9:0]);
      length = 16;
      return;
    end
    q = 0;
    while (!window[15-q])
      q++;
    m = q << k;
    for (int b = k-1; b >= 0; b--)
      m = m | (int'(window[15-q-k+b]) << b);
    length = q + 1 + k;
  endfunction

  // Parameter schedule: k of sample i comes from the state after sample i-2.
  function automatic void row_schedule(tile_t t, int r, output int k[64], output int m[64]);
    /*verilator no_inline_task*/
    int state_prev;
    int state_now;
    state_prev = STATE_INIT;
    state_now = STATE_INIT;
    for (int i = 0; i < 64; i++) begin
      k[i] = k_of(state_prev);
      m[i] = map_residual(sample(t, r, i), predict(t, r, i));
      state_prev = state_now;
      state_now = next_state(state_now, m[i]);
    end
  endfunction

  function automatic int row_length(tile_t t, int r);
    /*verilator no_inline_task*/
    int k[64];
    int m[64];
    int length;
    row_schedule(t, r, k, m);
    length = 0;
    for (int i = 0; i < 64; i++)
      length += code_length(m[i], k[i]);
    return length;
  endfunction

  // ENCODER
  // Fields go most significant bit first into increasing stream positions.
  function automatic void encode_stream(tile_t t, output stream_t stream, output int row_bits[8], output int total);
    /*verilator no_inline_task*/
    int k[64];
    int m[64];
    int position;
    int length;
    logic [15:0] bits;
    stream = '0;
    position = HEADER_BITS;
    for (int r = 0; r < 8; r++) begin
      row_schedule(t, r, k, m);
      row_bits[r] = 0;
      for (int i = 0; i < 64; i++) begin
        bits = code_bits(m[i], k[i]);
        length = code_length(m[i], k[i]);
        for (int b = 0; b < length; b++)
          stream[position + b] = bits[15-b];
        position += length;
        row_bits[r] += length;
      end
    end
    for (int r = 0; r < 8; r++)
      for (int b = 0; b < 11; b++)
        stream[11*r + b] = row_bits[r][10-b];
    total = position;
  endfunction

  // HEADER FIELDS
  function automatic int header_length(slot_t slot, int r);
    /*verilator no_inline_task*/
    int length;
    length = 0;
    for (int b = 0; b < 11; b++)
      length = (length << 1) | int'(slot[11*r + b]);
    return length;
  endfunction

  function automatic slot_t set_header_length(slot_t slot, int r, int length);
    /*verilator no_inline_task*/
    slot_t result;
    result = slot;
    for (int b = 0; b < 11; b++)
      result[11*r + b] = length[10-b];
    return result;
  endfunction

  function automatic int entry_of_length(int total);
    if (total > TILE_BITS)
      return ENTRY_RAW;
    return (total + 255) / 256;
  endfunction

  function automatic bit entry_valid(int entry);
    return (entry >= 1 && entry <= 20) || entry == ENTRY_RAW;
  endfunction

  // Beats fetched for an entry, 0 for an invalid entry.
  function automatic int entry_beats(int entry);
    if (entry == ENTRY_RAW)
      return 10;
    if (!entry_valid(entry))
      return 0;
    return (entry + 1) / 2;
  endfunction

  // Slot contents, entry and beat count of a tile; bits past the stream are zero.
  function automatic void encode_tile(tile_t t, output slot_t slot, output int entry, output int beats, output int total);
    /*verilator no_inline_task*/
    stream_t stream;
    int row_bits[8];
    encode_stream(t, stream, row_bits, total);
    entry = entry_of_length(total);
    beats = entry_beats(entry);
    if (entry == ENTRY_RAW)
      slot = t;
    else
      slot = stream[TILE_BITS-1:0];
  endfunction

  // DECODER
  // Parse window at a stream position; bits past the stream read as zero.
  function automatic logic [15:0] window(stream_t stream, int position);
    /*verilator no_inline_task*/
    logic [15:0] bits;
    for (int b = 0; b < 16; b++)
      bits[15-b] = (position + b < $bits(stream)) ? stream[position + b] : 1'b0;
    return bits;
  endfunction

  // beat_error[b] marks an error response on beat b of the fetch; only fetched beats count.
  // Returns 1 for an error tile, whose samples are then zero.
  function automatic bit decode_tile(slot_t slot, int entry, logic [9:0] beat_error, output tile_t t);
    /*verilator no_inline_task*/
    stream_t stream;
    int beats;
    int row_bits[8];
    int total;
    int start;
    int position;
    int state_prev;
    int state_now;
    int k;
    int m;
    int length;
    t = '0;
    beats = entry_beats(entry);
    if (beats == 0)
      return 1'b1;
    for (int b = 0; b < beats; b++)
      if (beat_error[b])
        return 1'b1;
    if (entry == ENTRY_RAW) begin
      t = slot;
      return 1'b0;
    end

    // header checks
    stream = '0;
    stream[TILE_BITS-1:0] = slot & ({TILE_BITS{1'b1}} >> (TILE_BITS - 512*beats));
    total = HEADER_BITS;
    for (int r = 0; r < 8; r++) begin
      row_bits[r] = 0;
      for (int b = 0; b < 11; b++)
        row_bits[r] = (row_bits[r] << 1) | int'(stream[11*r + b]);
      if (row_bits[r] > ROW_LIMIT)
        return 1'b1;
      total += row_bits[r];
    end
    if (total > 256 * entry)
      return 1'b1;

    // rows
    start = HEADER_BITS;
    for (int r = 0; r < 8; r++) begin
      position = start;
      state_prev = STATE_INIT;
      state_now = STATE_INIT;
      for (int i = 0; i < 64; i++) begin
        k = k_of(state_prev);
        parse_code(window(stream, position), k, m, length);
        position += length;
        t = set_sample(t, r, i, unmap_residual(m, predict(t, r, i)));
        state_prev = state_now;
        state_now = next_state(state_now, m);
      end
      start += row_bits[r];
    end
    return 1'b0;
  endfunction

  // RETURN BEATS
  // Beat b carries row b/2, columns 32(b%2) to 32(b%2)+31.
  function automatic logic [319:0] return_beat(tile_t t, int beat);
    return t[320*beat +: 320];
  endfunction

  // Input beat k of an encoded tile carries samples 8k to 8k+7.
  function automatic logic [79:0] input_beat(tile_t t, int beat);
    return t[80*beat +: 80];
  endfunction

endpackage
