// Encoder partition: streams tiles, decodes the write beats and measures the input rate.
module enc_tb;

  import fbc_pkg::*;
  import enc_model_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   seed = 1;
  bit   reset_done = 1'b0; // outputs are known from here on

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE
  logic                  in_valid = 1'b0;
  logic [3:0]            in_slot = '0;
  logic [16:0]           in_tile = '0;
  logic [79:0]           in_data = '0;
  logic                  in_credit;
  logic                  wb_valid;
  logic                  wb_first;
  logic                  wb_last;
  logic [3:0]            wb_slot;
  logic [16:0]           wb_tile;
  logic [4:0]            wb_entry;
  logic [3:0]            wb_beats;
  logic [511:0]          wb_data;
  logic                  wb_credit = 1'b0;
  logic [ENC_CHAINS-1:0] scan_out;

  fbc_enc u_enc (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out),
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

  // CONTENT
  // Kinds: smooth, noise, spikes, flat, sweep, wrap, checker, threshold, and short rows, which
  // alternate tiles of nearly flat and flat content, so every row codes to two words.
  function automatic tile_t make_tile(int kind, int n);
    /*verilator no_inline_task*/
    tile_t x;
    int amplitude;
    amplitude = (kind == 4) ? (1 << (n % 10)) : 80 + ($urandom() % 140);
    for (int r = 0; r < 8; r++) begin
      for (int i = 0; i < 64; i++) begin
        case (kind)
          0: x[r][i] = sample_t'(300 + 3 * i + 5 * r + ($urandom() % 5));
          1: x[r][i] = sample_t'($urandom());
          2: x[r][i] = (i % 4 == 2) ? (((i / 4 + r) % 2 == 0) ? 10'd1023 : 10'd0) : 10'd500;
          3: x[r][i] = sample_t'(n * 37);
          5: x[r][i] = sample_t'(64 * i + 100 * r + n);
          6: x[r][i] = ((i + r) % 2 == 0) ? 10'd0 : 10'd1023;
          8: x[r][i] = (n % 2 == 1) ? 10'd512 : sample_t'(512 + ($urandom() % 2));
          default: x[r][i] = sample_t'(512 + int'($urandom() % (2 * amplitude + 1)) - amplitude);
        endcase
      end
    end
    return x;
  endfunction

  // TILE QUEUE
  tile_t sent [$];
  int    sent_slot [$];
  int    sent_tile [$];
  int    tiles_sent = 0;
  int    tiles_checked = 0;
  int    tiles_raw = 0;
  int    total_min = 1 << 30;
  int    total_max = 0;
  int    near_threshold = 0;

  // INPUT DRIVER
  // Inputs change on the falling edge. Credits come back through two registers, as they would
  // through the top. A reset request holds rst_n low for its cycles, and the first beat after it
  // meets the first rising edge at which rst_n is high.
  int   credits = ENC_IN_CREDITS;
  logic credit_delay [2] = '{1'b0, 1'b0};
  int   pending_beats = 0;
  int   beat_index = 0;
  int   gap_percent = 0;
  int   starved = 0;   // cycles with data to send but no credit
  int   accepted = 0;
  int   reset_cycles = 0;
  int   reset_length = 0;
  tile_t current;

  always @(negedge clk) begin
    int give;
    give = int'(credit_delay[1]);
    credit_delay[1] = credit_delay[0];
    credit_delay[0] = in_credit;
    if (reset_done && in_credit === 1'bx) begin
      errors++;
      $display("ERROR in_credit unknown at cycle %0d", cycle);
    end
    in_valid = 1'b0;
    if (reset_cycles > 0) begin
      if (reset_cycles == reset_length) begin
        rst_n = 1'b0;
        flush_traffic();
      end
      if (reset_length - reset_cycles >= 2 && (in_credit !== 1'b0 || wb_valid !== 1'b0)) begin
        errors++;
        $display("ERROR output active in reset at cycle %0d", cycle);
      end
      reset_cycles--;
      give = 0;
      if (reset_cycles == 0) begin
        rst_n = 1'b1;
      end
    end
    if (rst_n && pending_beats > 0) begin
      if (credits + give == 0) begin
        starved++;
      end else if ($urandom() % 100 >= gap_percent) begin
        if (beat_index == 0) begin
          current = sent[tiles_sent];
          in_slot = 4'(sent_slot[tiles_sent]);
          in_tile = 17'(sent_tile[tiles_sent]);
        end else begin
          in_slot = 4'($urandom());
          in_tile = 17'($urandom());
        end
        for (int j = 0; j < 8; j++) begin
          in_data[10 * j +: 10] = current[(8 * beat_index + j) / 64][(8 * beat_index + j) % 64];
        end
        in_valid = 1'b1;
        credits--;
        accepted++;
        pending_beats--;
        beat_index++;
        if (beat_index == 64) begin
          beat_index = 0;
          tiles_sent++;
        end
      end
    end
    credits += give;
    if (credits > ENC_IN_CREDITS) begin
      errors++;
      $display("ERROR %0d input credits at cycle %0d", credits, cycle);
    end
  end

  // WRITE BEAT SINK
  int   wb_delay_min = 2;
  int   wb_delay_spread = 0;
  int   wb_due [$];
  int   wb_outstanding = 0;
  slot_t image;
  int   image_beats = 0;
  int   image_entry = 0;
  int   image_count = 0;

  always @(negedge clk) begin
    wb_credit = 1'b0;
    if (rst_n && wb_due.size() > 0 && wb_due[0] <= cycle) begin
      void'(wb_due.pop_front());
      wb_credit = 1'b1;
      wb_outstanding--;
    end
    if (reset_done && wb_valid === 1'bx) begin
      errors++;
      $display("ERROR wb_valid unknown at cycle %0d", cycle);
    end
    if (rst_n && wb_valid === 1'b1) begin
      wb_outstanding++;
      if (wb_outstanding > WB_CREDITS) begin
        errors++;
        $display("ERROR %0d write beats without credit at cycle %0d", wb_outstanding, cycle);
      end
      wb_due.push_back(cycle + wb_delay_min + int'($urandom() % (wb_delay_spread + 1)));
      take_beat();
    end
  end

  // The write-beat fields load with a beat and hold between beats.
  logic [543:0] wb_fields_last;
  int           high_cycles = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      high_cycles = 0;
    end else if (high_cycles < 8) begin
      high_cycles++;
    end else if (wb_valid === 1'b0
                 && {wb_first, wb_last, wb_slot, wb_tile, wb_entry, wb_beats, wb_data} !== wb_fields_last) begin
      errors++;
      $display("ERROR write-beat fields changed between beats at cycle %0d", cycle);
    end
    wb_fields_last = {wb_first, wb_last, wb_slot, wb_tile, wb_entry, wb_beats, wb_data};
  end

  // Tiles in flight are lost in a reset, and both credit pools start again.
  task automatic flush_traffic();
    tiles_checked = sent.size();
    tiles_sent = sent.size();
    pending_beats = 0;
    beat_index = 0;
    credits = ENC_IN_CREDITS;
    credit_delay[0] = 1'b0;
    credit_delay[1] = 1'b0;
    image_count = 0;
    wb_due.delete();
    wb_outstanding = 0;
  endtask

  task automatic take_beat();
    if (wb_first) begin
      if (image_count != 0) begin
        errors++;
        $display("ERROR tile %0d restarted after %0d beats", tiles_checked, image_count);
      end
      image = '0;
      image_count = 0;
      image_entry = int'(wb_entry);
      image_beats = int'(wb_beats);
      if (tiles_checked >= sent.size()) begin
        errors++;
        $display("ERROR beat of an unsent tile at cycle %0d", cycle);
        return;
      end
      if (wb_slot != 4'(sent_slot[tiles_checked]) || wb_tile != 17'(sent_tile[tiles_checked])) begin
        errors++;
        $display("ERROR tile %0d leaves as slot %0d tile %0d", tiles_checked, wb_slot, wb_tile);
      end
    end else if (image_count == 0) begin
      errors++;
      $display("ERROR beat without a first beat at cycle %0d", cycle);
    end
    if (wb_entry != 5'(image_entry) || wb_beats != 4'(image_beats)) begin
      errors++;
      $display("ERROR tile %0d beat %0d entry %0d beats %0d changed", tiles_checked, image_count, wb_entry,
               wb_beats);
    end
    if (image_count < 10) begin
      image[512 * image_count +: 512] = wb_data;
    end
    image_count++;
    if (wb_last != (image_count == image_beats)) begin
      errors++;
      $display("ERROR tile %0d last flag on beat %0d of %0d", tiles_checked, image_count, image_beats);
    end
    if (wb_last) begin
      check_tile();
      image_count = 0;
    end
  endtask

  task automatic check_tile();
    tile_t decoded;
    slot_t expected_image;
    int lengths [8];
    int total;
    string fault;
    total = encode_tile(sent[tiles_checked], expected_image, lengths);
    if (image_entry != entry_of(total) || image_beats != beats_of(total)) begin
      errors++;
      $display("ERROR tile %0d length %0d gives entry %0d beats %0d, got %0d and %0d", tiles_checked, total,
               entry_of(total), beats_of(total), image_entry, image_beats);
    end
    fault = decode_slot(image, image_entry, image_beats, decoded);
    if (fault != "") begin
      errors++;
      $display("ERROR tile %0d: %s", tiles_checked, fault);
    end else if (decoded != sent[tiles_checked]) begin
      errors++;
      $display("ERROR tile %0d decodes to other samples", tiles_checked);
    end
    if (total > 5120) begin
      tiles_raw++;
    end
    if (total > 4600 && total < 5600) begin
      near_threshold++;
    end
    total_min = (total < total_min) ? total : total_min;
    total_max = (total > total_max) ? total : total_max;
    tiles_checked++;
  endtask

  // PHASES
  int passed = 0;
  int failed = 0;

  task automatic run_phase(string name, int kind, int count, int gaps, int delay, int delay_spread, bit measure);
    int errors_before;
    int first_cycle;
    int starved_before;
    int checked_before;
    int raw_before;
    int accepted_start;
    int cycle_start;
    int cycle_end;
    int accepted_end;
    real rate;
    errors_before = errors;
    starved_before = starved;
    checked_before = tiles_checked;
    raw_before = tiles_raw;
    gap_percent = gaps;
    wb_delay_min = delay;
    wb_delay_spread = delay_spread;
    for (int n = 0; n < count; n++) begin
      sent.push_back(make_tile(kind, n));
      sent_slot.push_back(int'($urandom() % 16));
      sent_tile.push_back(int'($urandom() % (1 << 17)));
    end
    pending_beats += 64 * count;
    first_cycle = cycle;
    // The rate is taken between the fourth tile and the last, after the buffer has filled.
    wait (tiles_sent >= checked_before + 4 || tiles_sent == sent.size());
    cycle_start = cycle;
    accepted_start = accepted;
    wait (pending_beats == 0);
    cycle_end = cycle;
    accepted_end = accepted;
    fork
      wait (tiles_checked == sent.size());
      repeat (400 * count + 2000) @(posedge clk);
    join_any
    disable fork;
    if (tiles_checked != sent.size()) begin
      errors++;
      $display("ERROR %s: %0d of %0d tiles came out", name, tiles_checked - checked_before, count);
    end
    rate = real'(accepted_end - accepted_start) / real'((cycle_end > cycle_start) ? cycle_end - cycle_start : 1);
    $display("%s: %0d tiles, %0d raw, %0d cycles, input %.3f beats/cycle (%.2f Gsample/s), %0d starved cycles",
             name, count, tiles_raw - raw_before, cycle - first_cycle, rate, rate * 8.0 * 1.2,
             starved - starved_before);
    if (measure && rate < 0.999 * real'(ROWS) / 8.0) begin
      errors++;
      $display("ERROR %s: input rate %.3f is below %0d samples a cycle", name, rate, ROWS);
    end
    if (errors == errors_before) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
    repeat (20) @(posedge clk);
  endtask

  // Traffic, a reset of the minimum length in the middle of a tile, and new tiles from the first
  // cycle after it.
  task automatic run_reset_phase(int lost_tiles, int new_tiles);
    int errors_before;
    int start;
    errors_before = errors;
    gap_percent = 0;
    wb_delay_min = 2;
    wb_delay_spread = 0;
    start = sent.size();
    for (int n = 0; n < lost_tiles; n++) begin
      sent.push_back(make_tile(7, n));
      sent_slot.push_back(int'($urandom() % 16));
      sent_tile.push_back(int'($urandom() % (1 << 17)));
    end
    pending_beats += 64 * lost_tiles;
    wait (tiles_sent == start + 2 && beat_index == 20);
    reset_length = 32;
    reset_cycles = 32;
    wait (reset_cycles == 1);
    for (int n = 0; n < new_tiles; n++) begin
      sent.push_back(make_tile(n % 2, n));
      sent_slot.push_back(int'($urandom() % 16));
      sent_tile.push_back(int'($urandom() % (1 << 17)));
    end
    pending_beats += 64 * new_tiles;
    fork
      wait (tiles_checked == sent.size());
      repeat (400 * new_tiles + 2000) @(posedge clk);
    join_any
    disable fork;
    if (tiles_checked != sent.size()) begin
      errors++;
      $display("ERROR reset: %0d of %0d tiles came out after the reset", tiles_checked - start - lost_tiles, new_tiles);
    end
    $display("reset: %0d tiles, reset of %0d cycles in tile %0d, then %0d tiles", lost_tiles, reset_length, 2, new_tiles);
    if (errors == errors_before) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL reset");
    end
    repeat (20) @(posedge clk);
  endtask

  // WATCHDOG
  // A deadlock ends the run as a failure.
  initial begin
    repeat (100000) @(posedge clk);
    $display("ERROR no progress: %0d tiles sent, %0d checked", tiles_sent, tiles_checked);
    $display("enc_tb: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // RUN
  // Each phase: content, tiles, percent of cycles without an input beat, least delay and spread of
  // the write-beat credits, and whether the input rate must reach one beat a cycle. In "raw slow"
  // the raw beats leave slower than input beats arrive, so the input catches up with the raw reads;
  // in "coded slow" the encoders wait for the code buffer while the input runs three tiles ahead.
  localparam int PHASES = 14;
  string phase_name [PHASES] = '{"smooth", "noise", "spikes", "flat", "sweep", "wrap", "checker", "threshold",
                                 "raw late", "raw slow", "coded slow", "short slow", "gaps", "stalls"};
  int phase_kind [PHASES] = '{0, 1, 2, 3, 4, 5, 6, 7, 1, 1, 4, 8, 7, 4};
  int phase_tiles [PHASES] = '{24, 24, 12, 8, 30, 8, 8, 40, 24, 12, 16, 16, 24, 30};
  int phase_gaps [PHASES] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 40, 0};
  int phase_delay [PHASES] = '{2, 2, 2, 2, 2, 2, 2, 2, 10, 40, 60, 400, 2, 2};
  int phase_spread [PHASES] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 24};
  bit phase_measure [PHASES] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0};

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (8) @(posedge clk);
    reset_done = 1'b1;
    repeat (32) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    for (int phase = 0; phase < PHASES; phase++) begin
      run_phase(phase_name[phase], phase_kind[phase], phase_tiles[phase], phase_gaps[phase], phase_delay[phase],
                phase_spread[phase], phase_measure[phase]);
    end
    run_reset_phase(6, 6);
    $display("tiles %0d, raw %0d, near the raw limit %0d, lengths %0d to %0d bits", tiles_checked, tiles_raw,
             near_threshold, total_min, total_max);
    $display("enc_tb: %0d errors", errors);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
