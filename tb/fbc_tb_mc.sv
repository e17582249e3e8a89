// Motion-compensation side: request driver, return scoreboard and request-path figures.
module fbc_tb_mc
  import fbc_ref_pkg::*;
  import fbc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic [3:0]   mc_req_slot,
  output logic [16:0]  mc_req_tile,
  output logic [5:0]   mc_req_tag,
  input  logic         mc_ret_valid,
  input  logic [5:0]   mc_ret_tag,
  input  logic [3:0]   mc_ret_beat,
  input  logic         mc_ret_err,
  input  logic [319:0] mc_ret_data,

  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [2:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [2:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [2:0]   axi_awid,

  input  logic         rec_done_valid,
  input  logic [3:0]   rec_done_slot,
  input  logic [16:0]  rec_done_tile
);

  // SETTINGS
  int gap_percent = 0;       // chance of an idle cycle between requests
  bit trace = 1'b0;          // print every request and first read (+trace)
  bit ignore_blocks = 1'b0;  // break interface rule 1, to see its check fail
  int tag_limit = 64;        // tags in use at once
  bit keep_returns = 1'b0;   // keep the samples of every returned tile in kept

  tile_maker draws;

  // REQUEST QUEUE
  // A request with a hold is withdrawn after that many edges on the pins without a transfer.
  // The gap is the number of edges with valid low after a request leaves the pins, taken or
  // withdrawn. A request withdrawn with no gap is replaced in place, which breaks interface
  // rule 5 and is there to see its check fail.
  typedef struct {
    int       slot;
    int       tile;
    trigger_t trigger;
    bit       seen;
    int       hold;
    int       gap;
  } request_t;

  request_t queue [$];

  // The request on the pins
  int shown = 0;      // edges it has been on the pins without a transfer
  int hold_now = 0;
  int gap_now = 0;
  int quiet = 0;      // edges of valid low still to come before the next request
  longint presented_at = -1;  // cycle of the first edge that carries it

  // Keys that may not be requested now (a tile being encoded, or about to be).
  bit blocked [int];

  // OPEN REQUESTS
  // While a configuration change is in flight a request may see either configuration,
  // so it carries both expectations and must match one of them in every beat.
  typedef struct {
    bit     open;
    int     slot;
    int     tile;
    longint accepted;
    int     beats;
    bit     error [2];
    bit     any_data [2];
    tile_t  samples [2];
    int     choices;
    int     chosen;
    bit      two_settings;
    config_t settings [2];
    tile_t   got;
  } open_t;

  open_t  open_tags [64];
  int     open_count = 0;
  int     open_for_key [int];

  config_t old_setting;
  bit      setting_changing = 1'b0;
  longint  newest_seen = -1;  // acceptance cycle of the latest request seen with the new setting

  // Lines that open requests may read: their fetched beats, their first beats and their
  // table lines.
  int allowed [longint];
  int allowed_starts [longint];
  int start_beats [longint];
  int allowed_table [longint];

  // Next table lines that a request at tile offset 16 lets the block prefetch, one read each.
  int prefetch_credit [longint];

  // COUNTS
  int unsigned accepted = 0;
  int unsigned withdrawn = 0;
  int unsigned old_setting_seen = 0;
  int unsigned new_setting_seen = 0;
  realtime     last_accept_time = 0;
  int unsigned returned = 0;
  int unsigned error_tiles = 0;
  int unsigned beats_returned = 0;
  longint      beat_cycles [$];  // cycle of every returned beat
  longint      accept_cycles [$];
  longint      first_accept_after_reset = -1;
  tile_t       kept [$];         // in return order

  function automatic void push(int slot, int tile, trigger_t trigger = AT_ONCE, int hold = 0, int gap = 0);
    queue.push_back('{slot: slot, tile: tile, trigger: trigger, seen: 1'b0, hold: hold, gap: gap});
  endfunction

  // An event seen while the port was busy keeps its request ready for the next free cycle.
  function automatic bit fired(request_t request);
    if (request.seen)
      return 1'b1;
    case (request.trigger)
      AFTER_FILL:
        return axi_rvalid && axi_rready && axi_rid == 3'd4;
      AFTER_ENTRY_AW:
        return axi_awvalid && axi_awready && axi_awid == 3'd6;
      AFTER_DONE:
        return rec_done_valid && tile_key(int'(rec_done_slot), int'(rec_done_tile)) == tile_key(request.slot, request.tile);
      default:
        return ignore_blocks || !blocked.exists(tile_key(request.slot, request.tile));
    endcase
  endfunction

  function automatic bit busy();
    return queue.size() > 0 || open_count > 0 || mc_req_valid;
  endfunction

  function automatic bit key_open(int key);
    return open_for_key.exists(key) && open_for_key[key] > 0;
  endfunction

  function automatic bit presenting(int key);
    return mc_req_valid && tile_key(int'(mc_req_slot), int'(mc_req_tile)) == key;
  endfunction

  // A configuration change: requests accepted from now on may use either setting
  // until one of them shows the new one.
  function automatic void begin_change(config_t previous);
    old_setting = previous;
    setting_changing = 1'b1;
    newest_seen = -1;
  endfunction

  function automatic void end_change();
    setting_changing = 1'b0;
    first_reads.delete();
  endfunction

  // Drop everything open, as the block does in its reset.
  function automatic void drop_open();
    for (int t = 0; t < 64; t++)
      open_tags[t].open = 1'b0;
    open_count = 0;
    open_for_key.delete();
    allowed.delete();
    allowed_starts.delete();
    start_beats.delete();
    allowed_table.delete();
    prefetch_credit.delete();
  endfunction

  // DRIVER AND SCOREBOARD
  always @(posedge clk or negedge rst_n) begin
    int     tag;
    int     key;
    int     pick;
    bit     replace;
    logic [319:0] expected;
    bit     match [2];
    if (!rst_n) begin
      drop_open();
      shown = 0;
      quiet = 0;
    end else begin

      // returns
      if (mc_ret_valid) begin
        tag = int'(mc_ret_tag);
        beats_returned++;
        beat_cycles.push_back(cycle);
        if (!open_tags[tag].open) begin
          fail($sformatf("return for tag %0d, which has no request", tag));
        end else begin
          for (int c = 0; c < 2; c++)
            match[c] = c < open_tags[tag].choices && mc_ret_err == open_tags[tag].error[c]
                       && (open_tags[tag].any_data[c]
                           || mc_ret_data == (open_tags[tag].error[c] ? 320'b0 : return_beat(open_tags[tag].samples[c], int'(mc_ret_beat))));
          if (open_tags[tag].chosen < 0 && match[0] != match[1]) begin
            open_tags[tag].chosen = match[0] ? 0 : 1;
            if (trace)
              $display("trace %0d: tag %0d slot %0d tile %0d beat %0d matches setting %0d, candidates %s", cycle, tag,
                       open_tags[tag].slot, open_tags[tag].tile, mc_ret_beat, open_tags[tag].chosen,
                       (open_tags[tag].samples[0] == open_tags[tag].samples[1]) ? "equal" : "differ");
          end
          pick = (open_tags[tag].chosen < 0) ? 0 : open_tags[tag].chosen;
          if (int'(mc_ret_beat) != open_tags[tag].beats)
            fail($sformatf("tag %0d beat %0d, expected beat %0d", tag, mc_ret_beat, open_tags[tag].beats));
          else if (!match[pick]) begin
            expected = open_tags[tag].error[pick] ? 320'b0 : return_beat(open_tags[tag].samples[pick], int'(mc_ret_beat));
            fail($sformatf("slot %0d tile %0d tag %0d beat %0d: err %0b data %h, expected err %0b data %h",
                           open_tags[tag].slot, open_tags[tag].tile, tag, mc_ret_beat, mc_ret_err, mc_ret_data,
                           open_tags[tag].error[pick], expected));
          end
          if (open_tags[tag].choices == 2 && open_tags[tag].chosen == 1 && open_tags[tag].accepted > newest_seen)
            newest_seen = open_tags[tag].accepted;
          if (open_tags[tag].choices == 2 && open_tags[tag].chosen == 0 && open_tags[tag].accepted > newest_seen
              && newest_seen >= 0 && open_tags[tag].beats == 15)
            fail($sformatf("tag %0d accepted at %0d used the old setting after one accepted at %0d used the new one",
                           tag, open_tags[tag].accepted, newest_seen));
          if (keep_returns)
            open_tags[tag].got[320*int'(mc_ret_beat) +: 320] = mc_ret_data;
          open_tags[tag].beats++;
          if (open_tags[tag].beats == 16 && open_tags[tag].choices == 2 && open_tags[tag].chosen >= 0) begin
            if (open_tags[tag].chosen == 1)
              new_setting_seen++;
            else
              old_setting_seen++;
          end
          if (open_tags[tag].beats == 16) begin
            allow(open_tags[tag].settings[1], open_tags[tag].slot, open_tags[tag].tile, -1);
            if (open_tags[tag].two_settings)
              allow(open_tags[tag].settings[0], open_tags[tag].slot, open_tags[tag].tile, -1);
            open_tags[tag].open = 1'b0;
            open_count--;
            open_for_key[tile_key(open_tags[tag].slot, open_tags[tag].tile)]--;
            returned++;
            if (keep_returns)
              kept.push_back(open_tags[tag].got);
            if (mc_ret_err)
              error_tiles++;
            if (trace)
              $display("trace %0d: returned tag %0d slot %0d tile %0d err %0b", cycle, tag, open_tags[tag].slot,
                       open_tags[tag].tile, mc_ret_err);
          end
        end
      end

      // acceptance
      if (mc_req_valid && mc_req_ready) begin
        tag = int'(mc_req_tag);
        key = tile_key(int'(mc_req_slot), int'(mc_req_tile));
        open_tags[tag].open = 1'b1;
        open_tags[tag].slot = int'(mc_req_slot);
        open_tags[tag].tile = int'(mc_req_tile);
        open_tags[tag].accepted = cycle;
        open_tags[tag].beats = 0;
        open_tags[tag].chosen = -1;
        open_tags[tag].settings[1] = setting;
        open_tags[tag].settings[0] = setting_changing ? old_setting : setting;
        expect_tile(setting, open_tags[tag].slot, open_tags[tag].tile, open_tags[tag].error[1], open_tags[tag].samples[1],
                    open_tags[tag].any_data[1]);
        if (setting_changing) begin
          expect_tile(old_setting, open_tags[tag].slot, open_tags[tag].tile, open_tags[tag].error[0], open_tags[tag].samples[0],
                      open_tags[tag].any_data[0]);
          open_tags[tag].choices = 2;
          open_tags[tag].two_settings = 1'b1;
        end else begin
          open_tags[tag].two_settings = 1'b0;
          open_tags[tag].error[0] = open_tags[tag].error[1];
          open_tags[tag].samples[0] = open_tags[tag].samples[1];
          open_tags[tag].any_data[0] = open_tags[tag].any_data[1];
          open_tags[tag].choices = 1;
        end
        open_count++;
        open_for_key[key] = open_for_key.exists(key) ? open_for_key[key] + 1 : 1;
        accepted++;
        accept_cycles.push_back(cycle);
        last_accept_time = $realtime;
        if (first_accept_after_reset < 0)
          first_accept_after_reset = cycle;
        if (trace)
          $display("trace %0d: request tag %0d slot %0d tile %0d at %0h, table line %0h", cycle, tag, open_tags[tag].slot,
                   open_tags[tag].tile, tile_address(setting, open_tags[tag].slot, open_tags[tag].tile),
                   entry_address(setting, open_tags[tag].slot, open_tags[tag].tile) >> 6);
        mc_req_valid <= 1'b0;
        quiet = gap_now;
      end

      // withdrawal after the request's hold, and the edges of valid low after it
      replace = 1'b0;
      if (mc_req_valid && !mc_req_ready) begin
        shown++;
        if (hold_now > 0 && shown >= hold_now) begin
          if (trace)
            $display("trace %0d: request tag %0d slot %0d tile %0d withdrawn after %0d edges", cycle, mc_req_tag, mc_req_slot,
                     mc_req_tile, shown);
          withdrawn++;
          mc_req_valid <= 1'b0;
          quiet = gap_now;
          replace = gap_now == 0;
        end
      end else if (!mc_req_valid && quiet > 0) begin
        quiet--;
      end

      // next request, held until taken or withdrawn
      for (int q = 0; q < queue.size() && q < 8; q++)
        if (queue[q].trigger != AT_ONCE && fired(queue[q]))
          queue[q].seen = 1'b1;
      if ((!mc_req_valid || mc_req_ready || replace) && quiet == 0) begin
        if (queue.size() > 0 && (gap_percent == 0 || draws.below(100) >= gap_percent) && open_count < tag_limit) begin
          pick = -1;
          for (int q = 0; q < queue.size() && q < 8 && pick < 0; q++)
            if (fired(queue[q]))
              pick = q;
          tag = -1;
          for (int t = 0; t < 64 && tag < 0; t++)
            if (!open_tags[(t + accepted) % 64].open && !(mc_req_valid && !mc_req_ready && int'(mc_req_tag) == (t + accepted) % 64))
              tag = (t + accepted) % 64;
          if (pick >= 0 && tag >= 0) begin
            mc_req_valid <= 1'b1;
            mc_req_slot <= 4'(queue[pick].slot);
            mc_req_tile <= 17'(queue[pick].tile);
            mc_req_tag <= 6'(tag);
            shown = 0;
            presented_at = cycle + 1;
            hold_now = queue[pick].hold;
            gap_now = queue[pick].gap;
            queue.delete(pick);
          end else begin
            mc_req_valid <= 1'b0;
          end
        end else begin
          mc_req_valid <= 1'b0;
        end
      end
    end
  end

  initial begin
    draws = agent_maker(4);
    trace = $test$plusargs("trace");
    mc_req_valid = 1'b0;
    mc_req_slot = '0;
    mc_req_tile = '0;
    mc_req_tag = '0;
  end

  // HIT LATENCY
  // A request counts as a hit when the last fill of its table line returned at least SETTLE
  // cycles before its handshake, no fill of that line was open then, and none was issued
  // before its first tile read.
  typedef struct {
    longint accepted;
    longint line;
    bit     counted;
  } first_read_t;

  first_read_t first_reads [longint][$];
  int          fills_open [longint];
  longint      fill_issued [longint];
  longint      fill_returned [longint];

  // A fill returned this recently may still be on its way into the cache.
  localparam int SETTLE = 16;
  longint      fill_lines [$];
  int          hit_cycles_max = -1;
  int unsigned hits = 0;
  int unsigned misses = 0;
  bit          measure_hits = 1'b0;


  function automatic void tally(ref int counts [longint], input longint line, input int step);
    counts[line] = (counts.exists(line) ? counts[line] : 0) + step;
  endfunction

  function automatic void allow(config_t c, int slot, int tile, int step);
    longint entry_at;
    longint at;
    int entry;
    int beats;
    entry_at = entry_address(c, slot, tile);
    at = tile_address(c, slot, tile);
    entry = int'(read_line(entry_at >> 6) >> (8 * (entry_at & 63))) & 31;
    beats = entry_beats(entry);
    tally(allowed_table, entry_at >> 6, step);
    for (int b = 0; b < beats; b++)
      tally(allowed, (at >> 6) + b, step);
    if (beats > 0) begin
      tally(allowed_starts, at >> 6, step);
      if (allowed_starts[at >> 6] <= 0)
        start_beats.delete(at >> 6);
      else if (step > 0 && (!start_beats.exists(at >> 6) || beats < start_beats[at >> 6]))
        start_beats[at >> 6] = beats;
    end
  endfunction

  // The next line of the slot, unless the tile is on the slot's last line.
  function automatic void allow_prefetch(config_t c, int slot, int tile);
    if (tile % 32 == 16 && tile / 32 != 4095)
      tally(prefetch_credit, entry_address(c, slot, (tile / 32 + 1) * 32) >> 6, 1);
  endfunction

  function automatic void note_request(int slot, int tile);
    longint line;
    longint at;
    bit     error;
    bit     any_data;
    tile_t  samples;
    allow(setting, slot, tile, 1);
    allow_prefetch(setting, slot, tile);
    if (setting_changing) begin
      allow(old_setting, slot, tile, 1);
      allow_prefetch(old_setting, slot, tile);
    end
    line = entry_address(setting, slot, tile) >> 6;
    at = tile_address(setting, slot, tile);
    expect_tile(setting, slot, tile, error, samples, any_data);
    if (error)
      return;
    first_reads[at].push_back('{accepted: cycle, line: line,
                                counted: !(fills_open.exists(line) && fills_open[line] > 0) && !setting_changing
                                         && fill_returned.exists(line) && cycle - fill_returned[line] >= SETTLE});
  endfunction

  // SLICE HOLDINGS
  // From its first read to its last beat at the port a tile certainly holds a descriptor and
  // its beats in its slice's ring, whatever slice the block chose. Beats go to the first tile
  // of the slice that lacks them, and a tile with a failed beat is let go, so the count can
  // only be low. No tile is started while a configuration changes, when a fetched beat of one
  // setting can sit at the first beat of a tile of the other.
  typedef struct {
    longint start;
    int     beats;
    int     arrived;   // one bit a beat
  } held_t;

  held_t       held [4][$];
  longint      read_lines [4][$];   // outstanding tile reads of each slice, in issue order
  longint      fill_cycles [longint][$];

  function automatic void hold_check(int id);
    int beats;
    beats = 0;
    for (int n = 0; n < held[id].size(); n++)
      beats += held[id][n].beats;
    if (beats > 32 || held[id].size() > 8)
      fail($sformatf("slice %0d holds %0d tiles of %0d beats in all between their first reads and last beats", id,
                     held[id].size(), beats));
  endfunction

  function automatic void beat_arrived(int id, longint line, bit failed);
    for (int n = 0; n < held[id].size(); n++)
      if (line >= held[id][n].start && line < held[id][n].start + held[id][n].beats
          && !held[id][n].arrived[int'(line - held[id][n].start)]) begin
        held[id][n].arrived[int'(line - held[id][n].start)] = 1'b1;
        if (failed || held[id][n].arrived == (1 << held[id][n].beats) - 1)
          held[id].delete(n);
        return;
      end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    first_read_t first;
    longint      at;
    longint      line;
    int          id;
    if (!rst_n) begin
      first_reads.delete();
      fills_open.delete();
      fill_lines.delete();
      fill_returned.delete();
      allowed.delete();
      allowed_starts.delete();
      start_beats.delete();
      allowed_table.delete();
      prefetch_credit.delete();
      for (int k = 0; k < 4; k++) begin
        read_lines[k].delete();
        held[k].delete();
      end
    end else begin
      if (axi_rvalid && axi_rready) begin
        id = int'(axi_rid);
        if (id < 4 && read_lines[id].size() > 0)
          beat_arrived(id, read_lines[id].pop_front(), axi_rresp != 2'b00 || !axi_rlast);
      end
      if (axi_rvalid && axi_rready && axi_rid == 3'd4 && fill_lines.size() > 0) begin
        line = fill_lines.pop_front();
        fills_open[line]--;
        fill_returned[line] = cycle;
      end
      if (axi_arvalid && axi_arready) begin
        at = longint'(axi_araddr);
        line = at >> 6;
        id = int'(axi_arid);
        if (id < 4)
          read_lines[id].push_back(line);
        if (id == 4) begin
          if (!(allowed_table.exists(line) && allowed_table[line] > 0)) begin
            if (prefetch_credit.exists(line) && prefetch_credit[line] > 0) begin
              prefetch_credit[line]--;
            end else begin
              fail($sformatf("table read at %0h belongs to no open request and follows no request at tile offset 16 of the line before",
                             at));
            end
          end
          if (trace)
            $display("trace %0d: fill of line %0h", cycle, line);
          fills_open[line] = fills_open.exists(line) ? fills_open[line] + 1 : 1;
          fill_issued[line] = cycle;
          fill_cycles[line].push_back(cycle);
          fill_lines.push_back(line);
        end else begin
          if (!allowed.exists(line) || allowed[line] <= 0)
            fail($sformatf("tile read ID %0d at %0h belongs to no open request", id, at));
          if (id < 4 && allowed_starts.exists(line) && allowed_starts[line] > 0 && !setting_changing) begin
            held[id].push_back('{start: line, beats: start_beats[line], arrived: 0});
            hold_check(id);
          end
        end
        if (id != 4 && first_reads.exists(at) && first_reads[at].size() > 0) begin
          first = first_reads[at].pop_front();
          if (trace)
            $display("trace %0d: first read %0h ID %0d of the request accepted at %0d, counted %0b, last fill %0d",
                     cycle, at, axi_arid, first.accepted, first.counted, fill_issued.exists(first.line) ? fill_issued[first.line] : -1);
          if (first.counted && !(fill_issued.exists(first.line) && fill_issued[first.line] > first.accepted)) begin
            hits++;
            if (measure_hits && int'(cycle - first.accepted) > hit_cycles_max)
              hit_cycles_max = int'(cycle - first.accepted);
          end else begin
            misses++;
          end
        end
      end

      // the request taken at this edge, after this edge's fill and read events
      if (mc_req_valid && mc_req_ready)
        note_request(int'(mc_req_slot), int'(mc_req_tile));
    end
  end

  // Table fills of a line issued after the cycle given.
  function automatic int fills_since(longint line, longint since);
    int made;
    made = 0;
    if (fill_cycles.exists(line))
      for (int n = 0; n < fill_cycles[line].size(); n++)
        if (fill_cycles[line][n] > since)
          made++;
    return made;
  endfunction

  // DECODE RATE
  // Samples per cycle between two beat counts, so that the ramp at the start and the
  // drain at the end stay out.
  function automatic real samples_per_cycle(int first_beat, int last_beat);
    if (last_beat <= first_beat || last_beat >= beat_cycles.size())
      return 0.0;
    return 32.0 * (last_beat - first_beat) / real'(beat_cycles[last_beat] - beat_cycles[first_beat]);
  endfunction

endmodule
