// Coded tile format as seen by the encoder unit testbenches.
package enc_model_pkg;

  typedef logic [9:0] sample_t;
  typedef sample_t tile_t [8][64];
  typedef logic [5119:0] slot_t;
  typedef logic [1023:0] row_bits_t;

  // PREDICTION
  function automatic sample_t median_edge(sample_t a, sample_t b, sample_t c);
    sample_t low;
    sample_t high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    if (c >= high) begin
      return low;
    end
    if (c <= low) begin
      return high;
    end
    return sample_t'(a + b - c);
  endfunction

  function automatic void neighbors(input tile_t x, input int r, input int i,
                                    output sample_t a, output sample_t b, output sample_t c);
    if (r == 0 && i == 0) begin
      a = 10'd512;
      b = 10'd512;
      c = 10'd512;
    end else if (r == 0) begin
      a = x[r][i - 1];
      b = a;
      c = a;
    end else if (i == 0) begin
      b = x[r - 1][i];
      a = b;
      c = b;
    end else begin
      a = x[r][i - 1];
      b = x[r - 1][i];
      c = x[r - 1][i - 1];
    end
  endfunction

  function automatic int rice_k(int state);
    int scaled;
    int length;
    scaled = state >> 2;
    length = 0;
    while (scaled != 0) begin
      length++;
      scaled = scaled >> 1;
    end
    return (length > 9) ? 9 : length;
  endfunction

  // ENCODER
  // Row bits are numbered in stream order, bit 0 first.
  function automatic int encode_row(input tile_t x, input int r, output row_bits_t bits);
    /*verilator no_inline_task*/
    int position;
    int state_after [64];
    bits = '0;
    position = 0;
    for (int i = 0; i < 64; i++) begin
      sample_t a;
      sample_t b;
      sample_t c;
      sample_t p;
      int e;
      int m;
      int k;
      int q;
      int previous;
      neighbors(x, r, i, a, b, c);
      p = median_edge(a, b, c);
      e = int'(x[r][i]) - int'(p);
      e = ((e % 1024) + 1024) % 1024;
      if (e >= 512) begin
        e = e - 1024;
      end
      m = (e >= 0) ? 2 * e : -2 * e - 1;
      k = (i < 2) ? 3 : rice_k(state_after[i - 2]);
      q = m >> k;
      if (q < 6) begin
        position += q;
        bits[position] = 1'b1;
        position++;
        for (int t = k - 1; t >= 0; t--) begin
          bits[position] = m[t];
          position++;
        end
      end else begin
        position += 6;
        for (int t = 9; t >= 0; t--) begin
          bits[position] = m[t];
          position++;
        end
      end
      previous = (i == 0) ? 16 : state_after[i - 1];
      state_after[i] = previous - (previous >> 2) + m;
    end
    return position;
  endfunction

  // Returns T; the slot image is only meaningful for T <= 5120.
  function automatic int encode_tile(input tile_t x, output slot_t slot, output int lengths [8]);
    /*verilator no_inline_task*/
    row_bits_t bits;
    int position;
    slot = '0;
    position = 88;
    for (int r = 0; r < 8; r++) begin
      lengths[r] = encode_row(x, r, bits);
      for (int t = 0; t < 11; t++) begin
        slot[11 * r + t] = lengths[r][10 - t];
      end
      for (int t = 0; t < lengths[r]; t++) begin
        if (position + t < 5120) begin
          slot[position + t] = bits[t];
        end
      end
      position += lengths[r];
    end
    return position;
  endfunction

  function automatic int entry_of(int total);
    return (total > 5120) ? 31 : (total + 255) / 256;
  endfunction

  function automatic int beats_of(int total);
    return (total > 5120) ? 10 : (total + 511) / 512;
  endfunction

  // DECODER
  // Decodes a slot image of `beats` beats; returns an error text, empty when the tile is clean.
  function automatic string decode_slot(input slot_t slot, input int entry, input int beats, output tile_t x);
    /*verilator no_inline_task*/
    int lengths [8];
    int position;
    int total;
    for (int r = 0; r < 8; r++) begin
      for (int i = 0; i < 64; i++) begin
        x[r][i] = '0;
      end
    end
    if (entry == 31) begin
      if (beats != 10) begin
        return $sformatf("raw tile with %0d beats", beats);
      end
      for (int n = 0; n < 512; n++) begin
        x[n / 64][n % 64] = slot[10 * n +: 10];
      end
      return "";
    end
    if (entry < 1 || entry > 20) begin
      return $sformatf("entry %0d out of range", entry);
    end
    if (beats != (entry + 1) / 2) begin
      return $sformatf("entry %0d with %0d beats", entry, beats);
    end
    total = 88;
    for (int r = 0; r < 8; r++) begin
      lengths[r] = 0;
      for (int t = 0; t < 11; t++) begin
        lengths[r] = 2 * lengths[r] + int'(slot[11 * r + t]);
      end
      if (lengths[r] > 1024 || lengths[r] < 64) begin
        return $sformatf("row %0d length %0d", r, lengths[r]);
      end
      total += lengths[r];
    end
    if ((total + 255) / 256 != entry) begin
      return $sformatf("length %0d does not give entry %0d", total, entry);
    end
    for (int j = total; j < 512 * beats; j++) begin
      if (slot[j] !== 1'b0) begin
        return $sformatf("bit %0d after the tile end %0d is not zero", j, total);
      end
    end
    position = 88;
    for (int r = 0; r < 8; r++) begin
      int state_after [64];
      int start;
      start = position;
      for (int i = 0; i < 64; i++) begin
        sample_t a;
        sample_t b;
        sample_t c;
        sample_t p;
        int k;
        int q;
        int m;
        int e;
        int previous;
        k = (i < 2) ? 3 : rice_k(state_after[i - 2]);
        if (slot[position +: 6] == 6'b0) begin
          position += 6;
          m = 0;
          for (int t = 0; t < 10; t++) begin
            m = 2 * m + int'(slot[position]);
            position++;
          end
        end else begin
          q = 0;
          while (slot[position] == 1'b0) begin
            q++;
            position++;
          end
          position++;
          m = q;
          for (int t = 0; t < k; t++) begin
            m = 2 * m + int'(slot[position]);
            position++;
          end
        end
        neighbors(x, r, i, a, b, c);
        p = median_edge(a, b, c);
        e = (m % 2 == 1) ? -((m + 1) / 2) : m / 2;
        x[r][i] = sample_t'((int'(p) + e + 1024) % 1024);
        previous = (i == 0) ? 16 : state_after[i - 1];
        state_after[i] = previous - (previous >> 2) + m;
      end
      if (position - start != lengths[r]) begin
        return $sformatf("row %0d decodes %0d bits against length %0d", r, position - start, lengths[r]);
      end
    end
    return "";
  endfunction

endpackage
