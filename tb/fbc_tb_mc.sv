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
  // From its first read to its last beat at R a tile certainly holds a descriptor of the slice
  // that reads it. Beats go to the first tile of the slice that lacks them, and a tile with a
  // failed beat is let go, so the count can only be low. No tile is started while a
  // configuration changes, when a fetched beat of one setting can sit at the first beat of a
  // tile of the other.
  typedef struct {
    longint start;
    int     beats;
    int     arrived;   // one bit a beat
  } held_t;

  held_t       held [4][$];
  longint      read_lines [4][$];   // outstanding tile reads of each slice, in issue order
  longint      fill_cycles [longint][$];

  function automatic void hold_check(int id);
    if (held[id].size() > 8)
      fail($sformatf("slice %0d holds %0d tiles between their first reads and last beats", id, held[id].size()));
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

  // RING POSITIONS
  // A slice gives its tiles ring positions in descriptor order, contiguous and wrapping at 32,
  // and returns its tiles in that order, so a tile's place is known at its first return beat.
  // The read of allocation number a needs position a mod 32, which the tile that holds a - 32
  // must have freed first. The pins bound that free: the older tile's return has ended, or its
  // reads are all answered and at most 6 tiles of the slice, counted up to it, are in their
  // return (2 for a raw tile, which frees in its return). An error tile frees once a read has
  // failed or all are answered. Each read is checked when its tile's place is known.
  int ring_beats = 32;   // positions per slice; 30 only to see the check fail

  typedef struct {
    int     slot;
    int     tile;
    int     choices;
    longint start [2];
    int     beats [2];
    bit     raw [2];
    bit     error [2];
    int     slice;       // -1 unless its reads were found
    int     index;       // in ring_tiles of that slice
  } ring_request_t;

  typedef struct {
    longint issued;
    longint line;
    longint answered;    // R handshake, -1 before
    bit     failed;
    int     tile;        // index in ring_tiles, -1 while its tile is not placed
    int     beat;
  } ring_read_t;

  typedef struct {
    int     tag;
    int     slot;
    int     tile;
    longint start;
    int     base;        // allocation number of its first beat
    int     beats;
    bit     raw;
    bit     error;
    int     reads [16];  // index of each beat's read, -1 before it is seen
    int     missing;
    longint ended;       // its 16th return beat, -1 before
    int     twin;        // its group of requests for one tile, -1 if none
  } ring_tile_t;

  // Requests for one tile whose reads were all answered on several slices when the first of
  // them was returned, so that it is not known which slice holds which. Every slice then has
  // one of them, and the allocation numbers from the first placement to the last are not
  // known, nor which return ended each member.
  typedef struct {
    longint start;
    int     beats;
    int     slices;      // one bit a slice
    int     awaited;     // members still to be placed on those slices
    int     low [4];     // allocation number of each slice at the first placement
    longint ended;       // first 16th return beat of a member, -1 before
    int     members;
    int     ends;
  } ring_twin_t;

  ring_request_t ring_requests [64];
  ring_read_t    ring_reads [4][$];
  int            ring_unplaced [4][longint][$];   // indices of reads not placed, by line
  int            ring_answer [4][$];              // reads waiting for R, in issue order
  ring_tile_t    ring_tiles [4][$];
  int            ring_next [4];
  int            ring_live [4];                   // reads whose tile has not ended
  bit            ring_unsure [4];                 // a tile of the slice could not be placed
  int            ring_open = 0;
  ring_twin_t    ring_twins [$];
  int            ring_twin_members [int][$];      // slice * 65536 + index of each member
  int            ring_twins_open [4];
  int            ring_unknown_low [4][$];         // allocation numbers whose tiles are not known
  int            ring_unknown_high [4][$];

  int unsigned ring_checked = 0;      // reads at a used position, its older tile seen free
  int unsigned ring_early = 0;        // of those, before the older tile's return ended
  int unsigned ring_fresh = 0;        // reads at a position not used since the slice was empty
  int unsigned ring_skipped = 0;
  int unsigned ring_ambiguous = 0;
  int unsigned ring_debt_tiles = 0;   // tiles read while the slice certainly was in debt
  int          ring_debt_max = 0;

  function automatic void ring_clear(int id);
    ring_reads[id].delete();
    ring_unplaced[id].delete();
    ring_answer[id].delete();
    ring_tiles[id].delete();
    ring_next[id] = 0;
    ring_live[id] = 0;
    ring_unsure[id] = 1'b0;
    ring_twins_open[id] = 0;
    ring_unknown_low[id].delete();
    ring_unknown_high[id].delete();
  endfunction

  function automatic bit ring_unknown(int id, int position);
    foreach (ring_unknown_low[id][k])
      if (position >= ring_unknown_low[id][k] && position < ring_unknown_high[id][k])
        return 1'b1;
    return 1'b0;
  endfunction

  // With no read of the slice open, every position it used has been freed, so the count of
  // positions starts again.
  function automatic void ring_restart(int id);
    if (ring_live[id] == 0 && ring_answer[id].size() == 0)
      ring_clear(id);
  endfunction

  function automatic void ring_request(int tag, int slot, int tile);
    longint entry_at;
    int     entry;
    tile_t  samples;
    bit     any_data;
    ring_requests[tag].slot = slot;
    ring_requests[tag].tile = tile;
    ring_requests[tag].slice = -1;
    ring_requests[tag].choices = setting_changing ? 2 : 1;
    for (int c = 0; c < ring_requests[tag].choices; c++) begin
      config_t chosen_setting;
      chosen_setting = (c == 0) ? setting : old_setting;
      entry_at = entry_address(chosen_setting, slot, tile);
      entry = int'(read_line(entry_at >> 6) >> (8 * (entry_at & 63))) & 31;
      ring_requests[tag].start[c] = tile_address(chosen_setting, slot, tile) >> 6;
      ring_requests[tag].beats[c] = entry_beats(entry);
      ring_requests[tag].raw[c] = entry == ENTRY_RAW;
      expect_tile(chosen_setting, slot, tile, ring_requests[tag].error[c], samples, any_data);
    end
    ring_open++;
  endfunction

  // The last R handshake of a tile's reads, -1 while one is not answered.
  function automatic longint ring_answered_at(int id, int j);
    longint last;
    last = 0;
    if (ring_tiles[id][j].missing > 0)
      return -1;
    for (int b = 0; b < ring_tiles[id][j].beats; b++) begin
      if (ring_reads[id][ring_tiles[id][j].reads[b]].answered < 0)
        return -1;
      if (ring_reads[id][ring_tiles[id][j].reads[b]].answered > last)
        last = ring_reads[id][ring_tiles[id][j].reads[b]].answered;
    end
    return last;
  endfunction

  function automatic bit ring_failed_before(int id, int j, longint t);
    for (int b = 0; b < ring_tiles[id][j].beats; b++)
      if (ring_tiles[id][j].reads[b] >= 0 && ring_reads[id][ring_tiles[id][j].reads[b]].failed
          && ring_reads[id][ring_tiles[id][j].reads[b]].answered < t)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint ring_first_read(int id, int j);
    longint first;
    first = -1;
    for (int b = 0; b < ring_tiles[id][j].beats; b++)
      if (ring_tiles[id][j].reads[b] >= 0 && (first < 0 || ring_reads[id][ring_tiles[id][j].reads[b]].issued < first))
        first = ring_reads[id][ring_tiles[id][j].reads[b]].issued;
    return first;
  endfunction

  // Whether tile j of the slice can have freed its positions before cycle t.
  function automatic bit ring_freeable(int id, int j, longint t);
    longint answered;
    if (ring_tiles[id][j].ended >= 0 && ring_tiles[id][j].ended <= t)
      return 1'b1;
    answered = ring_answered_at(id, j);
    if (ring_tiles[id][j].error)
      return ring_failed_before(id, j, t) || (answered >= 0 && answered < t);
    if (answered < 0 || answered >= t)
      return 1'b0;
    return ring_in_return(id, j, t) <= (ring_tiles[id][j].raw ? 2 : 6);
  endfunction

  function automatic int ring_in_return(int id, int j, longint t);
    int in_return;
    in_return = 0;
    for (int k = j; k >= 0 && k > j - 16; k--)
      if (ring_tiles[id][k].ended < 0 || ring_tiles[id][k].ended > t)
        in_return++;
    return in_return;
  endfunction

  function automatic void ring_check(int id, int n);
    ring_read_t read;
    int         position;
    int         older;
    read = ring_reads[id][n];
    position = ring_tiles[id][read.tile].base + read.beat;
    if (ring_unsure[id] || ring_twins_open[id] > 0 || ring_unknown(id, position)
        || (position >= ring_beats && ring_unknown(id, position - ring_beats))) begin
      ring_skipped++;
      return;
    end
    if (position < ring_beats) begin
      ring_fresh++;
      return;
    end
    older = read.tile - 1;
    while (older > 0 && ring_tiles[id][older].base > position - ring_beats)
      older--;
    if (ring_freeable(id, older, read.issued)) begin
      ring_checked++;
      if (ring_tiles[id][older].ended < 0 || ring_tiles[id][older].ended > read.issued)
        ring_early++;
    end else begin
      fail($sformatf("slice %0d read beat %0d of slot %0d tile %0d (tag %0d) at cycle %0d into ring position %0d, still held by slot %0d tile %0d (tag %0d): its reads answered at %0d, its return ended at %0d, %0d tiles of the slice in return up to it",
                     id, read.beat, ring_tiles[id][read.tile].slot, ring_tiles[id][read.tile].tile,
                     ring_tiles[id][read.tile].tag, read.issued, position % ring_beats, ring_tiles[id][older].slot,
                     ring_tiles[id][older].tile, ring_tiles[id][older].tag,
                     ring_answered_at(id, older), ring_tiles[id][older].ended,
                     ring_in_return(id, older, read.issued)));
    end
  endfunction

  // At a tile's first read its slice has allocated every position up to the tile's end, and has
  // freed none past the oldest tile that cannot have freed its own. A credit never falls below
  // -9, so that is never more than 41 beats.
  function automatic void ring_debt(int id, int j);
    int     freed_to;
    longint t;
    int     debt;
    t = ring_first_read(id, j);
    freed_to = ring_tiles[id][j].base;
    for (int k = (j > 16) ? j - 16 : 0; k < j; k++)
      if (!ring_freeable(id, k, t)) begin
        freed_to = ring_tiles[id][k].base;
        break;
      end
    if (ring_unknown(id, freed_to))
      return;
    debt = ring_tiles[id][j].base + ring_tiles[id][j].beats - freed_to - ring_beats;
    if (debt > 9)
      fail($sformatf("slice %0d read slot %0d tile %0d (tag %0d) at cycle %0d with %0d beats allocated past the last it can have freed",
                     id, ring_tiles[id][j].slot, ring_tiles[id][j].tile, ring_tiles[id][j].tag, t, debt + ring_beats));
    if (trace && debt > 0)
      $display("trace %0d: slice %0d read slot %0d tile %0d (tag %0d) at %0d, allocation %0d to %0d, nothing freed from %0d",
               cycle, id, ring_tiles[id][j].slot, ring_tiles[id][j].tile, ring_tiles[id][j].tag, t, ring_tiles[id][j].base,
               ring_tiles[id][j].base + ring_tiles[id][j].beats, freed_to);
    if (debt > 0) begin
      ring_debt_tiles++;
      if (debt > ring_debt_max)
        ring_debt_max = debt;
    end
  endfunction

  function automatic void ring_bind(int id, int j, int n, int beat);
    ring_reads[id][n].tile = j;
    ring_reads[id][n].beat = beat;
    ring_tiles[id][j].reads[beat] = n;
    ring_tiles[id][j].missing--;
  endfunction

  // Once every member is placed the allocation numbers after them are known again, and those
  // from the first placement on stay unknown.
  function automatic void ring_twin_join(int twin, int id, int j);
    ring_twins[twin].members++;
    ring_twins[twin].awaited--;
    ring_twin_members[twin].push_back(id * 65536 + j);
    if (ring_twins[twin].ended >= 0)
      ring_tiles[id][j].ended = ring_twins[twin].ended;
    if (ring_twins[twin].awaited == 0)
      for (int k = 0; k < 4; k++)
        if (ring_twins[twin].slices[k]) begin
          ring_unknown_low[k].push_back(ring_twins[twin].low[k]);
          ring_unknown_high[k].push_back(ring_next[k]);
          ring_twins_open[k]--;
        end
  endfunction

  // A member counts as ended at the first end of any member, and its reads as open until all
  // have ended.
  function automatic void ring_twin_end(int twin);
    int id;
    int j;
    int reads;
    ring_twins[twin].ends++;
    if (ring_twins[twin].ended < 0) begin
      ring_twins[twin].ended = cycle;
      foreach (ring_twin_members[twin][m])
        ring_tiles[ring_twin_members[twin][m] / 65536][ring_twin_members[twin][m] % 65536].ended = cycle;
    end
    if (ring_twins[twin].awaited > 0 || ring_twins[twin].ends < ring_twins[twin].members)
      return;
    foreach (ring_twin_members[twin][m]) begin
      id = ring_twin_members[twin][m] / 65536;
      j = ring_twin_members[twin][m] % 65536;
      reads = 0;
      for (int b = 0; b < ring_tiles[id][j].beats; b++)
        reads += int'(ring_tiles[id][j].reads[b] >= 0);
      ring_live[id] -= reads;
    end
    foreach (ring_twin_members[twin][m])
      ring_restart(ring_twin_members[twin][m] / 65536);
  endfunction

  // The slice and reads of a tile at its first return beat. A tile that is not returned as an
  // error tile has had all its reads answered by then, since one failed read would make it one.
  function automatic void ring_place(int tag, bit error);
    int         full_slice [$];
    int         full_choice [$];
    int         part_slice [$];
    int         part_choice [$];
    int         found;
    int         answered;
    int         id;
    int         c;
    int         j;
    int         n;
    longint     line;
    int         twin;
    bit         one_choice;
    ring_tile_t placed;
    for (int k = 0; k < ring_requests[tag].choices; k++) begin
      if (ring_requests[tag].beats[k] == 0 || (k == 1 && ring_requests[tag].start[1] == ring_requests[tag].start[0]
                                                && ring_requests[tag].beats[1] == ring_requests[tag].beats[0]))
        continue;
      for (int s = 0; s < 4; s++) begin
        found = 0;
        answered = 0;
        for (int b = 0; b < ring_requests[tag].beats[k]; b++) begin
          line = ring_requests[tag].start[k] + b;
          if (ring_unplaced[s].exists(line) && ring_unplaced[s][line].size() > 0) begin
            found++;
            if (ring_reads[s][ring_unplaced[s][line][0]].answered >= 0)
              answered++;
          end
        end
        if (answered == ring_requests[tag].beats[k]) begin
          full_slice.push_back(s);
          full_choice.push_back(k);
        end else if (found > 0) begin
          part_slice.push_back(s);
          part_choice.push_back(k);
        end
      end
    end
    if (full_slice.size() == 0 && !error) begin
      fail($sformatf("slot %0d tile %0d (tag %0d) returned its first beat before all of its reads were answered",
                     ring_requests[tag].slot, ring_requests[tag].tile, tag));
      return;
    end
    if (full_slice.size() > 0) begin
      id = full_slice[0];
      c = full_choice[0];
    end else if (part_slice.size() > 0) begin
      id = part_slice[0];
      c = part_choice[0];
    end else begin
      return;
    end
    if (trace && full_slice.size() + part_slice.size() > 1)
      $display("trace %0d: tag %0d slot %0d tile %0d returned with its reads complete on slices %p, in part on %p", cycle, tag,
               ring_requests[tag].slot, ring_requests[tag].tile, full_slice, part_slice);
    twin = -1;
    one_choice = 1'b1;
    foreach (full_choice[k])
      one_choice &= full_choice[k] == c;
    foreach (ring_twins[g])
      if (ring_twins[g].awaited > 0 && ring_twins[g].start == ring_requests[tag].start[c]
          && ring_twins[g].beats == ring_requests[tag].beats[c])
        foreach (full_slice[k])
          if (ring_twins[g].slices[full_slice[k]])
            twin = g;
    if (!error && full_slice.size() > 1 && one_choice) begin
      // A group that meets another one takes in its slices, and counts every set of reads
      // found as awaited, which can only keep the numbers unknown for longer.
      ring_ambiguous++;
      if (twin < 0) begin
        twin = ring_twins.size();
        ring_twins.push_back('{start: ring_requests[tag].start[c], beats: ring_requests[tag].beats[c], slices: 0,
                               awaited: 1, low: '{default: 0}, ended: -1, members: 0, ends: 0});
      end
      ring_twins[twin].awaited += full_slice.size() - 1;
      foreach (full_slice[k])
        if (!ring_twins[twin].slices[full_slice[k]]) begin
          ring_twins[twin].slices |= 1 << full_slice[k];
          ring_twins[twin].low[full_slice[k]] = ring_next[full_slice[k]];
          ring_twins_open[full_slice[k]]++;
        end
    end else if (full_slice.size() + ((full_slice.size() == 0) ? part_slice.size() : 0) > 1) begin
      ring_ambiguous++;
      foreach (full_slice[k])
        ring_unsure[full_slice[k]] = 1'b1;
      foreach (part_slice[k])
        ring_unsure[part_slice[k]] = 1'b1;
    end
    if (twin >= 0 && !ring_twins[twin].slices[id])
      twin = -1;
    placed = '{tag: tag, slot: ring_requests[tag].slot, tile: ring_requests[tag].tile, start: ring_requests[tag].start[c],
               base: ring_next[id], beats: ring_requests[tag].beats[c], raw: ring_requests[tag].raw[c], error: error,
               reads: '{default: -1}, missing: ring_requests[tag].beats[c], ended: -1, twin: twin};
    ring_tiles[id].push_back(placed);
    j = ring_tiles[id].size() - 1;
    ring_next[id] += placed.beats;
    ring_requests[tag].slice = id;
    ring_requests[tag].index = j;
    if (twin >= 0)
      ring_twin_join(twin, id, j);
    for (int b = 0; b < placed.beats; b++) begin
      line = placed.start + b;
      if (ring_unplaced[id].exists(line) && ring_unplaced[id][line].size() > 0)
        ring_bind(id, j, ring_unplaced[id][line].pop_front(), b);
    end
    if (!ring_unsure[id] && ring_twins_open[id] == 0 && !ring_unknown(id, placed.base))
      ring_debt(id, j);
    for (int b = 0; b < placed.beats; b++)
      if (ring_tiles[id][j].reads[b] >= 0)
        ring_check(id, ring_tiles[id][j].reads[b]);
  endfunction

  // A read that comes after its tile's first return beat, which only an error tile allows.
  function automatic bit ring_late(int id, int n);
    longint line;
    line = ring_reads[id][n].line;
    for (int j = ring_tiles[id].size() - 1; j >= 0 && j >= ring_tiles[id].size() - 16; j--)
      if (ring_tiles[id][j].missing > 0 && line >= ring_tiles[id][j].start && line < ring_tiles[id][j].start + ring_tiles[id][j].beats
          && ring_tiles[id][j].reads[int'(line - ring_tiles[id][j].start)] < 0) begin
        ring_bind(id, j, n, int'(line - ring_tiles[id][j].start));
        ring_check(id, n);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void ring_issue(int id, longint line);
    int n;
    ring_reads[id].push_back('{issued: cycle, line: line, answered: -1, failed: 1'b0, tile: -1, beat: 0});
    n = ring_reads[id].size() - 1;
    ring_answer[id].push_back(n);
    ring_live[id]++;
    if (!ring_late(id, n))
      ring_unplaced[id][line].push_back(n);
  endfunction

  function automatic void ring_answered(int id, bit failed);
    int n;
    if (ring_answer[id].size() == 0)
      return;
    n = ring_answer[id].pop_front();
    ring_reads[id][n].answered = cycle;
    ring_reads[id][n].failed = failed;
    ring_restart(id);
  endfunction

  function automatic void ring_return(int tag, int beat, bit error);
    int id;
    int j;
    int reads;
    if (beat == 0)
      ring_place(tag, error);
    if (beat != 15)
      return;
    ring_open--;
    id = ring_requests[tag].slice;
    if (id >= 0) begin
      j = ring_requests[tag].index;
      if (ring_tiles[id][j].twin >= 0) begin
        ring_twin_end(ring_tiles[id][j].twin);
      end else begin
        ring_tiles[id][j].ended = cycle;
        reads = 0;
        for (int b = 0; b < ring_tiles[id][j].beats; b++)
          reads += int'(ring_tiles[id][j].reads[b] >= 0);
        ring_live[id] -= reads;
        ring_restart(id);
      end
    end
    if (ring_open == 0) begin
      for (int k = 0; k < 4; k++)
        if (ring_answer[k].size() == 0)
          ring_clear(k);
      ring_twins.delete();
      ring_twin_members.delete();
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
        ring_clear(k);
      end
      ring_open = 0;
      ring_twins.delete();
      ring_twin_members.delete();
    end else begin
      if (axi_rvalid && axi_rready) begin
        id = int'(axi_rid);
        if (id < 4 && read_lines[id].size() > 0)
          beat_arrived(id, read_lines[id].pop_front(), axi_rresp != 2'b00 || !axi_rlast);
        if (id < 4)
          ring_answered(id, axi_rresp != 2'b00 || !axi_rlast);
      end
      if (mc_ret_valid)
        ring_return(int'(mc_ret_tag), int'(mc_ret_beat), mc_ret_err);
      if (axi_rvalid && axi_rready && axi_rid == 3'd4 && fill_lines.size() > 0) begin
        line = fill_lines.pop_front();
        fills_open[line]--;
        fill_returned[line] = cycle;
      end
      if (axi_arvalid && axi_arready) begin
        at = longint'(axi_araddr);
        line = at >> 6;
        id = int'(axi_arid);
        if (id < 4) begin
          read_lines[id].push_back(line);
          ring_issue(id, line);
        end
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
      if (mc_req_valid && mc_req_ready) begin
        note_request(int'(mc_req_slot), int'(mc_req_tile));
        ring_request(int'(mc_req_tag), int'(mc_req_slot), int'(mc_req_tile));
      end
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
