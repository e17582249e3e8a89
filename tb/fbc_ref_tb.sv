// Self-test of the reference model against hand-computed tiles and round trips.
module fbc_ref_tb;

  import fbc_ref_pkg::*;
  import fbc_tb_pkg::*;

  tile_maker maker;
  int errors = 0;
  int checks = 0;

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("BENCH FAIL %s", what);
    end
  endtask

  // HAND-COMPUTED TILES
  task automatic check_vectors(string path);
    int file;
    int fill;
    int lengths[8];
    int total;
    int entry;
    int beats;
    int bytes[16];
    int fields;
    int tiles;
    string line;
    tile_t t;
    tile_t back;
    slot_t slot;
    stream_t stream;
    int row_bits[8];
    int got_total;
    int got_entry;
    int got_beats;
    bit error;
    file = $fopen(path, "r");
    check(file != 0, $sformatf("cannot open %s", path));
    if (file == 0)
      return;
    tiles = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       fill, lengths[0], lengths[1], lengths[2], lengths[3], lengths[4], lengths[5],
                       lengths[6], lengths[7], total, entry, beats,
                       bytes[0], bytes[1], bytes[2], bytes[3], bytes[4], bytes[5], bytes[6], bytes[7],
                       bytes[8], bytes[9], bytes[10], bytes[11], bytes[12], bytes[13], bytes[14], bytes[15]);
      check(fields == 28, $sformatf("unreadable vector line: %s", line));
      if (fields != 28)
        continue;
      tiles++;
      t = maker.gradient(fill, 0, 0, 0);
      encode_stream(t, stream, row_bits, got_total);
      encode_tile(t, slot, got_entry, got_beats, got_total);
      for (int r = 0; r < 8; r++)
        check(row_bits[r] == lengths[r], $sformatf("fill %0d row %0d length %0d, expected %0d", fill, r, row_bits[r], lengths[r]));
      check(got_total == total, $sformatf("fill %0d total %0d, expected %0d", fill, got_total, total));
      check(got_entry == entry, $sformatf("fill %0d entry %0d, expected %0d", fill, got_entry, entry));
      check(got_beats == beats, $sformatf("fill %0d beats %0d, expected %0d", fill, got_beats, beats));
      for (int b = 0; b < 16; b++)
        check(slot[8*b +: 8] == bytes[b][7:0], $sformatf("fill %0d byte %0d is %02x, expected %02x", fill, b, slot[8*b +: 8], bytes[b]));
      error = decode_tile(slot, entry, '0, back);
      check(!error && back == t, $sformatf("fill %0d does not decode", fill));
    end
    $fclose(file);
    check(tiles >= 2, "too few hand-computed tiles");
  endtask

  // PRIMITIVES
  task automatic check_primitives();
    int m;
    int length;
    int x;

    // predictor cases
    check(med(10, 20, 25) == 10, "med with c above both");
    check(med(10, 20, 5) == 20, "med with c below both");
    check(med(10, 20, 15) == 15, "med between");
    check(med(30, 20, 25) == 25, "med between, a above b");
    check(med(0, 1023, 1023) == 0, "med at the range ends");

    // mapping is a bijection for every prediction
    for (int p = 0; p < 1024; p += 7)
      for (int v = 0; v < 1024; v++) begin
        m = map_residual(v, p);
        x = unmap_residual(m, p);
        if (m < 0 || m > 1023 || x != v)
          check(1'b0, $sformatf("mapping x %0d p %0d gives m %0d back %0d", v, p, m, x));
      end
    check(map_residual(512, 512) == 0, "zero residual");
    check(map_residual(513, 512) == 2, "residual +1");
    check(map_residual(511, 512) == 1, "residual -1");
    check(map_residual(0, 512) == 1023, "residual -512");
    check(map_residual(1023, 512) == 1022, "residual +511");

    // state and parameter
    check(k_of(16) == 3, "k of the initial state");
    check(k_of(3) == 0 && k_of(4) == 1 && k_of(8) == 2 && k_of(1023) == 8 && k_of(1024) == 9 && k_of(4092) == 9, "k table");
    check(next_state(16, 0) == 12, "state decay");
    check(next_state(4092, 1023) == 4092, "state bound");

    // every code parses back to its value and length
    for (int k = 0; k <= 9; k++)
      for (int v = 0; v < 1024; v++) begin
        parse_code(code_bits(v, k), k, m, length);
        if (m != v || length != code_length(v, k))
          check(1'b0, $sformatf("code m %0d k %0d parses as %0d length %0d", v, k, m, length));
        if (((v >> k) >= 6) != (length == 16) || length > 16)
          check(1'b0, $sformatf("code m %0d k %0d length %0d", v, k, length));
      end
    check(code_bits(0, 0) == 16'h8000, "shortest code");
    check(code_bits(48, 3) == 16'h0030, "escape at k 3");
    check(code_bits(47, 3) == 16'h0780, "longest unary at k 3");
    check(code_length(767, 7) == 13, "longest non-escape code");
  endtask

  // ROUND TRIPS
  task automatic check_round_trips(int count);
    tile_t t;
    tile_t back;
    slot_t slot;
    stream_t stream;
    int row_bits[8];
    int total;
    int entry;
    int beats;
    int stream_total;
    int kinds[32];
    bit error;
    for (int n = 0; n < count; n++) begin
      t = maker.content(content_t'(n % CONTENT_KINDS));
      encode_tile(t, slot, entry, beats, total);
      encode_stream(t, stream, row_bits, stream_total);
      kinds[entry]++;
      check(entry == ((total > 5120) ? 31 : (total + 255) / 256), $sformatf("tile %0d entry %0d for %0d bits", n, entry, total));
      check(beats == ((entry == 31) ? 10 : (entry + 1) / 2), $sformatf("tile %0d beats %0d", n, beats));
      for (int r = 0; r < 8; r++)
        check(row_bits[r] <= 1024, $sformatf("tile %0d row %0d is %0d bits", n, r, row_bits[r]));
      if (entry != 31) begin
        check((slot >> total) == '0, $sformatf("tile %0d has bits past its stream", n));
        check(slot == stream[TILE_BITS-1:0], $sformatf("tile %0d slot differs from stream", n));
      end else begin
        check(slot == t, $sformatf("tile %0d raw slot is not the samples", n));
      end
      error = decode_tile(slot, entry, '0, back);
      check(!error && back == t, $sformatf("tile %0d kind %0d entry %0d does not round trip", n, n % CONTENT_KINDS, entry));
    end
    $display("round trips: %0d tiles, raw %0d, entries 1-5 %0d, 6-10 %0d, 11-15 %0d, 16-20 %0d", count, kinds[31],
             kinds[1] + kinds[2] + kinds[3] + kinds[4] + kinds[5], kinds[6] + kinds[7] + kinds[8] + kinds[9] + kinds[10],
             kinds[11] + kinds[12] + kinds[13] + kinds[14] + kinds[15], kinds[16] + kinds[17] + kinds[18] + kinds[19] + kinds[20]);
  endtask

  // RAW RULE AND LENGTH BOUNDARIES
  task automatic check_boundaries();
    int wanted[8] = '{5120, 5121, 5119, 768, 769, 4864, 4865, 2560};
    tile_t t;
    tile_t back;
    slot_t slot;
    int total;
    int entry;
    int beats;
    bit made;
    bit error;
    foreach (wanted[w]) begin
      made = 1'b0;
      for (int attempt = 0; attempt < 200 && !made; attempt++)
        made = maker.of_length(wanted[w], (wanted[w] > 3000) ? 60 + attempt : attempt % 3, t);
      check(made, $sformatf("no tile of %0d bits", wanted[w]));
      if (!made)
        continue;
      encode_tile(t, slot, entry, beats, total);
      check(total == wanted[w], $sformatf("tile of %0d bits codes in %0d", wanted[w], total));
      check(entry == ((wanted[w] > 5120) ? 31 : (wanted[w] + 255) / 256), $sformatf("%0d bits give entry %0d", wanted[w], entry));
      error = decode_tile(slot, entry, '0, back);
      check(!error && back == t, $sformatf("tile of %0d bits does not round trip", wanted[w]));
    end
  endtask

  // ERROR RULES
  task automatic check_errors();
    tile_t t;
    tile_t back;
    slot_t slot;
    slot_t bad;
    int total;
    int entry;
    int beats;
    bit error;
    t = maker.content(CONTENT_HALF);
    encode_tile(t, slot, entry, beats, total);
    check(entry >= 2 && entry <= 20, "half content is not coded");

    // invalid entries
    error = decode_tile(slot, 0, '0, back);
    check(error && back == '0, "entry 0 is not an error");
    for (int e = 21; e <= 30; e++) begin
      error = decode_tile(slot, e, '0, back);
      check(error, $sformatf("entry %0d is not an error", e));
    end

    // error responses on fetched beats only
    for (int b = 0; b < 10; b++) begin
      error = decode_tile(slot, entry, 10'(1 << b), back);
      check(error == (b < beats), $sformatf("error on beat %0d of %0d", b, beats));
    end
    error = decode_tile(t, 31, 10'h200, back);
    check(error, "error on the last raw beat");
    error = decode_tile(t, 31, '0, back);
    check(!error && back == t, "raw tile does not decode");

    // header pointing past the data, and an overlong row
    error = decode_tile(slot, (total - 1) / 256, '0, back);
    check(error, "entry below the stream length is not an error");
    error = decode_tile(slot, 20, '0, back);
    check(!error && back == t, "larger entry than needed must still decode");
    check(header_length(slot, 0) == row_length(t, 0), "header field 0");
    bad = set_header_length(slot, 0, 1025);
    error = decode_tile(bad, 20, '0, back);
    check(error, "row of 1025 bits is not an error");
    bad = set_header_length(slot, 0, 1024);
    for (int r = 1; r < 8; r++)
      bad = set_header_length(bad, r, 0);
    error = decode_tile(bad, 20, '0, back);
    check(!error, "row of 1024 bits within the entry is an error");
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    maker = new(seed);
    check_vectors("tests/cases/ref_vectors.txt");
    check_primitives();
    check_round_trips(400);
    check_boundaries();
    check_errors();
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
