// Reconstructed-sample driver and the checks of what the encoder writes.
module fbc_tb_rec
  import fbc_ref_pkg::*;
  import fbc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [3:0]  rec_slot,
  output logic [16:0] rec_tile,
  output logic [79:0] rec_data,
  input  logic        rec_done_valid,
  input  logic [3:0]  rec_done_slot,
  input  logic [16:0] rec_done_tile
);

  // SETTINGS
  int gap_percent = 0;       // chance of an idle cycle between beats
  bit scramble_header = 1'b1; // drive rec_slot and rec_tile with noise after beat 0
  bit ignore_open = 1'b0;     // break interface rule 2, to see its check fail

  tile_maker draws;

  // TILE QUEUE
  typedef struct {
    int    slot;
    int    tile;
    tile_t samples;
  } job_t;

  job_t queue [$];

  // Tiles sent and not yet reported, in rec order, with what they must leave in DRAM.
  typedef struct {
    job_t         job;
    config_t      setting;
    slot_t        bits;
    int           entry;
    int           beats;
    logic [511:0] untouched [10];
    int           data_bursts;
    int           data_beats [10];
    longint       last_data_b;
    bit           data_failed;
    int           entry_writes;
    longint       entry_aw;
    longint       first_beat;
  } flight_t;

  flight_t flight [$];

  // COUNTS
  int unsigned tiles_done = 0;
  int unsigned beats_taken = 0;
  longint      beat_cycles [$];
  longint      done_cycles [$];
  longint      last_done = -1;
  realtime     last_beat_time = 0;
  longint      first_take_after_reset = -1;
  realtime     first_take_time = 0;
  int          beat = 0;
  bit          sending = 1'b0;
  job_t        current;

  function automatic void push(int slot, int tile, tile_t samples);
    queue.push_back('{slot: slot, tile: tile, samples: samples});
  endfunction

  function automatic bit busy();
    return queue.size() > 0 || flight.size() > 0 || sending;
  endfunction

  // A tile sent or being sent and not yet reported.
  function automatic bit in_flight(int key);
    if (sending && tile_key(current.slot, current.tile) == key)
      return 1'b1;
    foreach (flight[f])
      if (tile_key(flight[f].job.slot, flight[f].job.tile) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  // DRIVER
  // The next tile is held back from requests for a cycle first, so that a request picked in
  // the same cycle shows up, and then waits until no request for it is open or presented.
  longint held_since [int];

  function automatic bit may_start();
    int key;
    if (queue.size() == 0)
      return 1'b0;
    key = tile_key(queue[0].slot, queue[0].tile);
    if (!held_since.exists(key)) begin
      held_since[key] = cycle;
      mc.blocked[key] = 1'b1;
    end
    return held_since[key] < cycle && ((!mc.key_open(key) && !mc.presenting(key)) || ignore_open);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    flight_t record;
    int      total;
    longint  line;
    if (!rst_n) begin

      // tiles cut by the reset go first again, the open one presented at once
      for (int f = flight.size() - 1; f >= 0; f--)
        if (!sending || tile_key(flight[f].job.slot, flight[f].job.tile) != tile_key(current.slot, current.tile))
          queue.push_front(flight[f].job);
      flight.delete();
      write_log.delete();
      if (!sending && queue.size() > 0 && !mc.presenting(tile_key(queue[0].slot, queue[0].tile))) begin
        current = queue.pop_front();
        sending = 1'b1;
      end
      if (sending) begin
        held_since[tile_key(current.slot, current.tile)] = cycle - 1;
        mc.blocked[tile_key(current.slot, current.tile)] = 1'b1;
        present(0);
      end
      beat <= 0;
    end else begin
      if (rec_valid && rec_ready) begin
        beats_taken++;
        last_beat_time = $realtime;
        if (first_take_after_reset < 0) begin
          first_take_after_reset = cycle;
          first_take_time = $realtime;
        end
        beat_cycles.push_back(cycle);
        if (beat == 0) begin
          record.job = current;
          record.setting = setting;
          encode_tile(current.samples, record.bits, record.entry, record.beats, total);
          line = tile_address(setting, current.slot, current.tile) >> 6;
          for (int b = 0; b < 10; b++) begin
            record.untouched[b] = read_line(line + b);
            record.data_beats[b] = 0;
          end
          record.data_bursts = 0;
          record.last_data_b = -1;
          record.data_failed = 1'b0;
          record.entry_writes = 0;
          record.entry_aw = -1;
          record.first_beat = cycle;
          flight.push_back(record);
        end
        beat <= (beat + 1) % 64;
      end

      // the next tile is held back from requests while this one is sent
      if (queue.size() > 0 && !held_since.exists(tile_key(queue[0].slot, queue[0].tile))) begin
        held_since[tile_key(queue[0].slot, queue[0].tile)] = cycle;
        mc.blocked[tile_key(queue[0].slot, queue[0].tile)] = 1'b1;
      end

      if (!rec_valid || rec_ready) begin
        if (sending && !(rec_valid && rec_ready && beat == 63)) begin
          present((rec_valid && rec_ready) ? beat + 1 : beat);
        end else if (may_start()) begin
          current = queue.pop_front();
          sending = 1'b1;
          present(0);
        end else begin
          sending = 1'b0;
          rec_valid <= 1'b0;
        end
      end
    end
  end

  task automatic present(int number);
    if (gap_percent > 0 && draws.below(100) < gap_percent) begin
      rec_valid <= 1'b0;
      return;
    end
    rec_valid <= 1'b1;
    rec_data <= input_beat(current.samples, number);
    if (number == 0 || !scramble_header) begin
      rec_slot <= 4'(current.slot);
      rec_tile <= 17'(current.tile);
    end else begin
      rec_slot <= 4'(draws.next());
      rec_tile <= 17'(draws.next());
    end
  endtask

  initial begin
    draws = agent_maker(3);
    rec_valid = 1'b0;
    rec_slot = '0;
    rec_tile = '0;
    rec_data = '0;
  end

  // WRITES
  // Each completed write is matched to the tile in flight whose slot or entry it touches.
  function automatic void absorb_writes();
    write_record_t write;
    flight_t       tile;
    bit            found;
    longint        start;
    longint        entry_at;
    int            index;
    while (write_log.size() > 0 && write_log[0].b_cycle >= 0) begin
      write = write_log.pop_front();
      found = 1'b0;
      for (int f = 0; f < flight.size() && !found; f++) begin
        tile = flight[f];
        start = tile_address(tile.setting, tile.job.slot, tile.job.tile) >> 6;
        entry_at = entry_address(tile.setting, tile.job.slot, tile.job.tile);
        if (write.id == 3'd5 && write.line >= start && write.line < start + 10) begin
          found = 1'b1;
          tile.data_bursts++;
          for (int b = 0; b < write.beats; b++) begin
            index = int'(write.line - start) + b;
            if (index < 10)
              tile.data_beats[index]++;
            else
              fail($sformatf("write burst at line %0h runs past the slot of slot %0d tile %0d", write.line,
                             tile.job.slot, tile.job.tile));
          end
          if (write.b_cycle > tile.last_data_b)
            tile.last_data_b = write.b_cycle;
          if (write.resp != 2'b00)
            tile.data_failed = 1'b1;
        end else if (write.id == 3'd6 && write.line == (entry_at >> 6) && write.strobe == (64'(1) << (entry_at & 63))) begin
          found = 1'b1;
          tile.entry_writes++;
          tile.entry_aw = write.aw_cycle;
        end
        if (found)
          flight[f] = tile;
      end
      if (!found)
        fail($sformatf("write ID %0d at line %0h strobe %h matches no tile being encoded", write.id, write.line,
                       write.strobe));
    end
  endfunction

  // REPORTS
  // At rec_done the slot holds the coded tile in its first B beats, the rest is as it was,
  // and the entry byte holds E (0 after a failed data write).
  always @(posedge clk) begin
    flight_t done;
    longint  line;
    longint  entry_at;
    int      entry;
    int      expected_entry;
    int      boundary;
    absorb_writes();
    if (rst_n && rec_done_valid) begin
      if (flight.size() == 0) begin
        fail($sformatf("rec_done for slot %0d tile %0d with no tile sent", rec_done_slot, rec_done_tile));
      end else begin
        done = flight.pop_front();
        tiles_done++;
        if (mc.trace)
          $display("trace %0d: rec_done slot %0d tile %0d", cycle, rec_done_slot, rec_done_tile);
        done_cycles.push_back(cycle);
        last_done = cycle;
        if (int'(rec_done_slot) != done.job.slot || int'(rec_done_tile) != done.job.tile)
          fail($sformatf("rec_done for slot %0d tile %0d, expected slot %0d tile %0d", rec_done_slot, rec_done_tile,
                         done.job.slot, done.job.tile));
        line = tile_address(done.setting, done.job.slot, done.job.tile) >> 6;
        entry_at = entry_address(done.setting, done.job.slot, done.job.tile);

        // bursts: B beats once each, split only at a 4 KB boundary
        boundary = ((line % 64) + done.beats > 64) ? 2 : 1;
        if (done.data_bursts != boundary)
          fail($sformatf("slot %0d tile %0d written in %0d bursts, expected %0d", done.job.slot, done.job.tile,
                         done.data_bursts, boundary));
        for (int b = 0; b < 10; b++)
          if (done.data_beats[b] != ((b < done.beats) ? 1 : 0))
            fail($sformatf("slot %0d tile %0d beat %0d written %0d times with B %0d", done.job.slot, done.job.tile, b,
                           done.data_beats[b], done.beats));
        if (done.entry_writes != 1)
          fail($sformatf("slot %0d tile %0d has %0d entry writes", done.job.slot, done.job.tile, done.entry_writes));
        else if (done.entry_aw <= done.last_data_b)
          fail($sformatf("slot %0d tile %0d entry write issued at %0d, before the data response at %0d",
                         done.job.slot, done.job.tile, done.entry_aw, done.last_data_b));

        // contents
        if (!done.data_failed)
          for (int b = 0; b < 10; b++)
            if (read_line(line + b) != ((b < done.beats) ? done.bits[512*b +: 512] : done.untouched[b]))
              fail($sformatf("slot %0d tile %0d beat %0d differs from the coded tile (entry %0d)", done.job.slot,
                             done.job.tile, b, done.entry));
        entry = int'(read_line(entry_at >> 6) >> (8 * (entry_at & 63))) & 255;
        expected_entry = done.data_failed ? 0 : done.entry;
        if (entry != expected_entry && !write_error.exists(entry_at >> 6))
          fail($sformatf("slot %0d tile %0d entry %0d, expected %0d", done.job.slot, done.job.tile, entry, expected_entry));
        if (!done.data_failed && !write_error.exists(entry_at >> 6))
          note_truth(line * 64, entry_at, 1'b0, done.job.samples);
        if (!in_flight(tile_key(done.job.slot, done.job.tile))
            && !(queue.size() > 0 && tile_key(queue[0].slot, queue[0].tile) == tile_key(done.job.slot, done.job.tile))) begin
          mc.blocked.delete(tile_key(done.job.slot, done.job.tile));
          held_since.delete(tile_key(done.job.slot, done.job.tile));
        end
      end
    end
  end

endmodule
