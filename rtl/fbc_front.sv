// Request front end: pin register, slice choice by credits, lookup pipeline, miss table and descriptor issue.
module fbc_front (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_en,         // synchronized main reset, low as soon as reset asserts
  input  logic                scan_en,

  // TILE REQUESTS
  input  logic                mc_req_valid,
  output logic                mc_req_ready,
  input  logic [3:0]          mc_req_slot,
  input  logic [16:0]         mc_req_tile,
  input  logic [5:0]          mc_req_tag,

  // CONFIGURATION
  input  logic                cfg_ready,
  input  logic                cfg_hold,
  input  logic                cfg_dec_en,
  input  logic                cfg_apply,
  input  logic [33:0]         cfg_slot_base,
  input  logic [33:0]         cfg_slot_stride,
  input  logic [33:0]         cfg_lt_base,
  input  logic [33:0]         cfg_lt_stride,
  input  logic                tile_returned,   // last beat of a tile left on mc_ret
  output logic                front_quiet,     // every accepted request has returned

  // CACHE
  output logic                lk_valid,
  output logic [7:0]          lk_set,
  output logic [7:0]          lk_tag,
  output logic [4:0]          lk_index,
  output logic                lk_peek,         // a look at a request not taken yet, after all else
  input  logic                res_hit,
  input  logic [4:0]          res_entry,
  output logic                ins_valid,
  output logic [7:0]          ins_set,
  output logic [7:0]          ins_tag,
  output logic [159:0]        ins_entries,
  input  logic                ins_ready,
  output logic                pr_valid,
  output logic [7:0]          pr_set,
  output logic [7:0]          pr_tag,
  input  logic                pr_ready,
  input  logic                pr_hit,

  // ENTRY WRITE RESPONSES
  input  logic                drop_valid,      // an entry write of this line has its response
  input  logic [3:0]          drop_slot,
  input  logic [16:0]         drop_tile,

  // LENGTH-TABLE FILLS
  output logic                fill_req_valid,
  output logic [33:0]         fill_req_addr,
  output logic [1:0]          fill_req_id,
  output logic                fill_req_half,
  input  logic                fill_req_ready,
  input  logic                fill_valid,
  input  logic [1:0]          fill_id,
  input  logic                fill_err,
  input  logic [159:0]        fill_data,

  // TILE READS
  output logic                hit_push,        // a hit's first read, straight from the lookup
  output logic [1:0]          hit_slice,
  output logic [33:0]         hit_addr,
  output logic [4:0]          hit_ring,
  input  logic                hit_room,
  output logic [3:0]          fr_push,
  output logic [3:0][33:0]    fr_addr,
  output logic [3:0][4:0]     fr_ring,
  input  logic [3:0]          fr_busy,
  output logic [3:0]          cont_push,
  output logic [3:0][33:0]    cont_addr,
  output logic [3:0]          cont_fresh,      // the tile's address is hit_addr, not cont_addr
  output logic [3:0][5:0]     cont_ring,       // allocation number of the tile's first beat
  output logic [3:0][3:0]     cont_beats,
  output logic [3:0][5:0]     ring_freed,      // beats freed per slice, modulo 64
  output logic [3:0]          first_soon,      // a taken request of the slice is in the lookup pipeline

  // SLICE DESCRIPTORS
  output logic [3:0]          desc_valid,
  output logic [3:0][5:0]     desc_tag,
  output logic [3:0][4:0]     desc_base,
  output logic [3:0][3:0]     desc_beats,
  output logic [3:0]          desc_raw,
  output logic [3:0]          desc_err,
  output logic [3:0][4:0]     desc_entry,
  input  logic [3:0]          free_valid
);

  import fbc_pkg::*;

  localparam logic [3:0] RESERVE = 4'd10;   // ring beats held by a request whose entry is not known

  // Entry decode
  function automatic logic [5:0] tile_kind(input logic [4:0] entry, input logic fill_error);
    logic       error_tile;
    logic       raw;
    logic [3:0] beats;
    error_tile = fill_error | (entry == 5'd0) | ((entry > 5'd20) & (entry != 5'd31));
    raw = !error_tile & (entry == 5'd31);
    if (error_tile) begin
      beats = 4'd0;
    end else if (raw) begin
      beats = 4'd10;
    end else begin
      beats = 4'((entry + 5'd1) >> 1);
    end
    return {error_tile, raw, beats};
  endfunction

  // REQUEST PIN REGISTER
  logic        ready_q;
  logic        offer;            // ready as the pins show it
  logic        offered;          // ready as the pins showed it at the last edge
  logic        sized_q;          // ready rose on a look's reservation under 10 beats
  logic        valid_q;
  logic [1:0]  chosen;           // slice for a request taken at the last edge
  logic [1:0]  last_slice;       // slice of the last request taken before req_v's
  logic [1:0]  choice;
  logic        req_v;
  logic [3:0]  req_slot;
  logic [16:0] req_tile;
  logic [5:0]  req_tag;
  logic [1:0]  req_slice;
  logic        taken_v;          // the request of req_v, a cycle later, for credits and counts
  logic [1:0]  taken_slice;
  logic [3:0]  next_reserve;     // ring beats for a request at the coming edge
  logic [3:0]  req_reserve;
  logic [3:0]  taken_reserve;
  logic        pending;          // the request on the pins at the last edge was not taken
  logic        pending_q;

  // The pins go straight into registers, and the handshake is known a cycle later from the
  // valid and the ready that were on the pins. While the reset asserts, the pin is already
  // low and the front end is reset within two edges, so nothing taken then counts.
  // Ready that rose on a look's reservation is formed from the pins up to the third edge
  // before the transfer. It is taken down again if valid was low at either of the two edges
  // after those, since the request at the transfer may then be another one.
  assign offer = ready_q & (!sized_q | (pending & pending_q));
  assign mc_req_ready = offer & port_en;
  assign req_v = valid_q & offered;
  assign req_slice = chosen;
  assign pending = valid_q & !offered;

  // The first request after reset goes to slice 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      offered <= 1'b0;
      chosen <= 2'd0;
      last_slice <= 2'd3;
      pending_q <= 1'b0;
    end else begin
      valid_q <= mc_req_valid;
      offered <= offer;
      chosen <= choice;
      pending_q <= pending;
      if (req_v) begin
        last_slice <= req_slice;
      end
    end
  end

  always_ff @(posedge clk) begin
    req_slot <= mc_req_slot;
    req_tile <= mc_req_tile;
    req_tag <= mc_req_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_v <= 1'b0;
    end else begin
      taken_v <= req_v;
    end
  end

  always_ff @(posedge clk) begin
    taken_slice <= req_slice;
    req_reserve <= next_reserve;
    taken_reserve <= req_reserve;
  end

  // LOOKUP
  logic [33:0] tile_addr;
  logic [33:0] line_addr;

  // A request that waits while ready is low is looked up as well, at the lowest priority, so
  // that its entry can size its reservation. Only a taken request's lookup goes on.
  assign lk_valid = req_v | (pending & !ready_q);
  assign lk_peek = !req_v;
  assign lk_set = req_tile[12:5];
  assign lk_tag = {req_slot, req_tile[16:13]};
  assign lk_index = req_tile[4:0];

  // LOOKUP PIPELINE
  logic        look2_v;
  logic        look3_v;
  logic [3:0]  look2_slot;
  logic [3:0]  look3_slot;
  logic [16:0] look2_tile;
  logic [16:0] look3_tile;
  logic [5:0]  look2_tag;
  logic [5:0]  look3_tag;
  logic [1:0]  look2_slice;
  logic [1:0]  look3_slice;
  logic [3:0]  look2_reserve;
  logic [3:0]  look3_reserve;
  logic        look2_peek;
  logic        look3_peek;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look2_v <= 1'b0;
      look3_v <= 1'b0;
      look2_peek <= 1'b0;
      look3_peek <= 1'b0;
    end else begin
      look2_v <= req_v;
      look3_v <= look2_v;
      look2_peek <= pending & !ready_q;
      look3_peek <= look2_peek;
    end
  end

  always_ff @(posedge clk) begin
    look2_slot <= req_slot;
    look2_tile <= req_tile;
    look2_tag <= req_tag;
    look2_slice <= req_slice;
    look2_reserve <= req_reserve;
    look3_slot <= look2_slot;
    look3_tile <= look2_tile;
    look3_tag <= look2_tag;
    look3_slice <= look2_slice;
    look3_reserve <= look2_reserve;
  end

  // A taken request's first read may come within a few cycles and is not paced, so a
  // continuation read of its slice waits meanwhile. Otherwise beats freed at once after a
  // debt can bunch with that first read and stall the R channel.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      first_soon[k] = (req_v & (req_slice == 2'(k))) | (look2_v & (look2_slice == 2'(k)))
                    | (look3_v & (look3_slice == 2'(k)));
    end
  end

  // TILE AND LINE ADDRESSES
  // Each address is base + slot * stride plus offsets of the tile index. The request's first
  // cycle carries the wire from the pins and two rows of full adders, which leave four words.
  // The second cycle has two more rows and the final add. A configuration copy is applied only
  // while no request is open, and the first request after it reaches the adders two cycles
  // later, so the adders work from copies of the configuration a cycle behind, placed beside
  // them.
  function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    logic [33:0] bit_sum;
    logic [33:0] carry;
    bit_sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {bit_sum, carry[32:0], 1'b0};
  endfunction

  // seven terms to four words
  function automatic logic [135:0] slot_terms(input logic [33:0] base, input logic [33:0] stride,
                                              input logic [3:0] slot, input logic [33:0] offset_a,
                                              input logic [33:0] offset_b);
    logic [33:0] level1 [4];
    {level1[0], level1[1]} = compress(base, slot[0] ? stride : 34'd0, slot[1] ? {stride[32:0], 1'b0} : 34'd0);
    {level1[2], level1[3]} = compress(slot[2] ? {stride[31:0], 2'b0} : 34'd0, slot[3] ? {stride[30:0], 3'b0} : 34'd0,
                                      offset_a);
    return {compress(level1[0], level1[1], level1[2]), level1[3], offset_b};
  endfunction

  // four words to two
  function automatic logic [67:0] four_to_two(input logic [135:0] words);
    logic [33:0] level [2];
    {level[0], level[1]} = compress(words[135:102], words[101:68], words[67:34]);
    return compress(level[0], level[1], words[33:0]);
  endfunction

  // parallel prefix carry, six levels of generate and propagate
  function automatic logic [33:0] prefix_add(input logic [33:0] x, input logic [33:0] y);
    logic [33:0] group_generate;
    logic [33:0] group_propagate;
    logic [33:0] next_generate;
    logic [33:0] next_propagate;
    group_generate = x & y;
    group_propagate = x ^ y;
    for (int span = 1; span < 34; span = span * 2) begin
      for (int i = 0; i < 34; i++) begin
        if (i >= span) begin
          next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
          next_propagate[i] = group_propagate[i] & group_propagate[i - span];
        end else begin
          next_generate[i] = group_generate[i];
          next_propagate[i] = group_propagate[i];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return (x ^ y) ^ {group_generate[32:0], 1'b0};
  endfunction

  logic [33:0] slot_base;
  logic [33:0] slot_stride;
  logic [33:0] lt_base;
  logic [33:0] lt_stride;
  logic [135:0] tile_part;
  logic [135:0] line_part;
  logic [33:0]  tile_save_a;
  logic [33:0]  tile_save_b;
  logic [33:0]  line_save_a;
  logic [33:0]  line_save_b;

  always_ff @(posedge clk) begin
    slot_base <= cfg_slot_base;
    slot_stride <= cfg_slot_stride;
    lt_base <= cfg_lt_base;
    lt_stride <= cfg_lt_stride;
  end

  always_ff @(posedge clk) begin
    tile_part <= slot_terms(slot_base, slot_stride, req_slot, {14'd0, req_tile, 3'd0}, {16'd0, req_tile, 1'd0});
    line_part <= slot_terms(lt_base, lt_stride, req_slot, {23'd0, req_tile[16:6]}, 34'd0);
  end

  // The line address has no second offset, so its fourth word is zero and is left out.
  assign {tile_save_a, tile_save_b} = four_to_two(tile_part);
  assign {line_save_a, line_save_b} = compress(line_part[135:102], line_part[101:68], line_part[67:34]);

  always_ff @(posedge clk) begin
    tile_addr <= prefix_add(tile_save_a, tile_save_b);
    line_addr <= prefix_add(line_save_a, line_save_b);
  end

  // NEXT-LINE PROBE
  // A lookup at entry 16 of its line asks the cache for the next line of the slot, the last
  // line excepted. Two lines share a 64-byte beat, so the next line is the upper half of the
  // same beat, or the lower half of the next one. The probe waits for a cycle in which the
  // cache has no lookup or invalidation read, and a newer probe replaces one still waiting.
  // One that comes while a probe is in flight is dropped, so a single set of registers serves.
  logic        probe_start;
  logic        probe_take;
  logic        probe_pend;
  logic        probe2_v;
  logic        probe3_v;
  logic [15:0] probe_line;
  logic [33:0] probe_addr;
  logic        probe_half;

  assign probe_start = look3_v & (look3_tile[4:0] == 5'd16) & (look3_tile[16:5] != 12'hfff);
  assign probe_take = probe_start & !(probe_pend & pr_ready) & !probe2_v & !probe3_v;
  assign pr_valid = probe_pend;
  assign pr_set = probe_line[7:0];
  assign pr_tag = probe_line[15:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_pend <= 1'b0;
      probe2_v <= 1'b0;
      probe3_v <= 1'b0;
    end else begin
      probe_pend <= probe_take | (probe_pend & !pr_ready);
      probe2_v <= probe_pend & pr_ready;
      probe3_v <= probe2_v;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_take) begin
      probe_line <= {look3_slot, look3_tile[16:5] + 12'd1};
      probe_addr <= line_addr + {33'd0, look3_tile[5]};
      probe_half <= !look3_tile[5];
    end
  end

  // MISS TABLE ENTRIES
  logic [3:0]         miss_v;
  logic [3:0][15:0]   miss_line;      // {slot, tile[16:5]}: tag in [15:8], set in [7:0]
  logic [3:0][33:0]   miss_addr;
  logic [3:0]         miss_half;
  logic [3:0]         miss_issued;
  logic [3:0]         miss_done;
  logic [3:0]         miss_err;
  logic [3:0]         miss_stale;     // dropped at an entry write response: never installed
  logic [3:0]         miss_inst;
  logic [3:0][5:0]    miss_waiters;
  logic [159:0]       miss_data [4];
  logic [15:0]        drop_line;
  logic [3:0]         drop_hit;       // an entry write of this entry's line has its response

  // MISS TABLE LOOKUP
  // Beside the SRAM read, the lookup is matched against the miss table and each entry's
  // data is read at the request's index, so that a line whose fill has come back but is not
  // installed yet counts as a hit. Data arriving in this cycle is taken from the fill port.
  logic [15:0]     line2;
  logic [3:0]      early_match;
  logic [3:0]      early_ok;
  logic [3:0][4:0] early_entry;
  logic [3:0]      table_hit_way;
  logic            table_hit;
  logic [4:0]      table_entry;

  assign line2 = {look2_slot, look2_tile[16:5]};

  // The entry's state is taken as it will be in the next cycle. An entry allocated or freed at
  // that edge needs no care: a new one has no data yet, and a freed one is installed, so the
  // SRAM answers for it.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      early_match[m] <= miss_v[m] & (miss_line[m] == line2);
      early_ok[m] <= (miss_done[m] | (fill_valid & (fill_id == 2'(m)))) & !miss_err[m]
                   & !(fill_valid & (fill_id == 2'(m)) & fill_err) & !miss_stale[m] & !drop_hit[m];
      if (fill_valid && fill_id == 2'(m)) begin
        early_entry[m] <= fill_data[5 * look2_tile[4:0] +: 5];
      end else begin
        early_entry[m] <= miss_data[m][5 * look2_tile[4:0] +: 5];
      end
    end
  end

  always_comb begin
    table_entry = 5'd0;
    for (int m = 0; m < 4; m++) begin
      table_hit_way[m] = early_match[m] & early_ok[m];
      table_entry = table_entry | (table_hit_way[m] ? early_entry[m] : 5'd0);
    end
    table_hit = |table_hit_way;
  end

  // CLASSIFY
  logic        hit3;
  logic        miss3;
  logic [4:0]  entry3;
  logic [15:0] line3;
  logic        hit_error;
  logic        hit_raw;
  logic [3:0]  hit_beats;

  assign hit3 = look3_v & (res_hit | table_hit);
  assign miss3 = look3_v & !res_hit & !table_hit;
  assign entry3 = res_hit ? res_entry : table_entry;
  assign line3 = {look3_slot, look3_tile[16:5]};
  assign drop_line = {drop_slot, drop_tile[16:5]};
  assign {hit_error, hit_raw, hit_beats} = tile_kind(entry3, 1'b0);

  // RESERVATION OF A WAITING REQUEST
  // A waiting request's lookup sizes the reservation for the request at the coming edge: its
  // beats on a hit, none for an error tile, 10 beats on a miss. It counts only while the same
  // request has waited since that lookup, since a request may be withdrawn and replaced once
  // valid falls. The value is held while ready is high, so that the choice finds the room
  // that ready counted on, and it goes back to 10 beats as soon as a request may be taken.
  logic       peek_live;
  logic [3:0] peek_reserve;
  logic       hit_fits;          // the tile's beats are within what its request reserved
  logic       ready_next;

  logic       applied_q;         // a configuration copy was applied at one of the last two edges
  logic       applied_q2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied_q <= 1'b0;
      applied_q2 <= 1'b0;
    end else begin
      applied_q <= cfg_apply;
      applied_q2 <= applied_q;
    end
  end

  assign peek_live = look3_peek & pending_q & pending & !cfg_apply & !applied_q & !applied_q2;
  assign peek_reserve = !(res_hit | table_hit) ? RESERVE : (hit_error ? 4'd0 : hit_beats);
  assign hit_fits = hit_error | (hit_beats <= look3_reserve);

  always_ff @(posedge clk) begin
    if (!rst_n || ready_q || cfg_apply) begin
      next_reserve <= RESERVE;
    end else if (!ready_next) begin
      if (peek_live) begin
        next_reserve <= peek_reserve;
      end else if (!pending) begin
        next_reserve <= RESERVE;
      end
    end
  end

  // MISS TABLE
  logic [3:0]         match;
  logic               any_match;
  logic [1:0]         match_id;
  logic [1:0]         free_id;
  logic               alloc;
  logic [1:0]         miss_id3;
  logic [3:0]         attach;
  logic [3:0][5:0]    release_count;    // waiters picked this cycle
  logic [3:0]         can_free;
  logic [2:0]         free_count;
  logic               fill_any;
  logic [1:0]         fill_pick;
  logic               ins_any;
  logic [1:0]         ins_pick;
  logic [3:0]         ins_cand;
  logic [2:0]         lookups_open;
  logic               miss_room;
  logic [3:0]         probe_match;
  logic [1:0]         prefetch_id;
  logic               prefetch_slot;
  logic               prefetch;
  logic               fill_demand;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      match[m] = miss_v[m] & !miss_stale[m] & !miss_err[m] & (miss_line[m] == line3);
      drop_hit[m] = drop_valid & (miss_line[m] == drop_line);
    end
  end

  always_comb begin
    any_match = |match;
    match_id = 2'd0;
    free_id = 2'd0;
    for (int m = 3; m >= 0; m--) begin
      if (match[m]) begin
        match_id = 2'(m);
      end
      if (!miss_v[m]) begin
        free_id = 2'(m);
      end
    end
    alloc = miss3 & !any_match;
    miss_id3 = any_match ? match_id : free_id;
    attach = miss3 ? (4'b0001 << miss_id3) : 4'b0000;
  end

  always_comb begin
    free_count = 3'd0;
    for (int m = 0; m < 4; m++) begin
      free_count = free_count + {2'd0, !miss_v[m]};
    end
  end

  // RESERVED ENTRIES
  // Every request accepted and not yet looked up keeps an entry free for its miss: the one
  // that may be taken at the coming edge, those in the lookup pipeline and a miss of this
  // cycle. Ready for the edge after needs one more. A probe result may take an entry at this
  // edge, so it counts as one whether or not it allocates, which keeps the cache's answer off
  // the ready path.
  assign lookups_open = {2'd0, ready_q} + {2'd0, req_v} + {2'd0, look2_v} + {2'd0, miss3};
  assign miss_room = free_count > lookups_open + {2'd0, probe3_v};

  // PREFETCH
  // A probe that misses takes the highest free entry, with no waiter, when no entry holds the
  // line, no miss of this cycle is on it and the entries stay reserved. The lowest free entry
  // is a demand miss's, so the prefetch needs two free and its address is written beside the
  // miss's in every probe result cycle.
  always_comb begin
    prefetch_id = 2'd0;
    for (int m = 0; m < 4; m++) begin
      probe_match[m] = miss_v[m] & (miss_line[m] == probe_line);
      if (!miss_v[m]) begin
        prefetch_id = 2'(m);
      end
    end
  end

  assign prefetch_slot = free_count >= 3'd2;
  assign prefetch = probe3_v & !pr_hit & !(|probe_match) & !(miss3 & (line3 == probe_line))
                  & prefetch_slot & (free_count > lookups_open);

  // fill request: lowest entry not yet sent, prefetches after every demand fill
  always_comb begin
    fill_any = 1'b0;
    fill_pick = 2'd0;
    fill_demand = 1'b0;
    for (int m = 3; m >= 0; m--) begin
      if (miss_v[m] && !miss_issued[m] && (miss_waiters[m] != 6'd0 || !fill_demand)) begin
        fill_any = 1'b1;
        fill_pick = 2'(m);
        fill_demand = miss_waiters[m] != 6'd0;
      end
    end
  end

  assign fill_req_valid = fill_any;
  assign fill_req_addr = miss_addr[fill_pick];
  assign fill_req_id = fill_pick;
  assign fill_req_half = miss_half[fill_pick];

  // install: lowest entry with clean data that no entry write has dropped, through a
  // register
  logic       ins_q_v;
  logic [1:0] ins_q_id;
  logic       ins_load;
  logic       ins_drop;
  logic [3:0] installed;

  always_comb begin
    ins_any = 1'b0;
    ins_pick = 2'd0;
    for (int m = 3; m >= 0; m--) begin
      ins_cand[m] = miss_v[m] & miss_done[m] & !miss_err[m] & !miss_stale[m] & !miss_inst[m];
      if (ins_cand[m]) begin
        ins_any = 1'b1;
        ins_pick = 2'(m);
      end
    end
  end

  assign ins_load = !ins_q_v & ins_any;
  // A fill picked for install and dropped at its line's entry write response leaves the
  // register unwritten, from the cycle after the response on.
  assign ins_drop = ins_q_v & miss_stale[ins_q_id];

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_apply) begin
      ins_q_v <= 1'b0;
    end else if (ins_load) begin
      ins_q_v <= 1'b1;
    end else if (ins_drop || ins_ready) begin
      ins_q_v <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ins_load) begin
      ins_q_id <= ins_pick;
      ins_set <= miss_line[ins_pick][7:0];
      ins_tag <= miss_line[ins_pick][15:8];
    end
  end

  assign ins_valid = ins_q_v & !miss_stale[ins_q_id];
  assign ins_entries = miss_data[ins_q_id];

  // An installed entry stays matchable for one more cycle, so that a lookup which read the
  // SRAM before the install still joins it instead of fetching the line twice.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      installed[m] = miss_inst[m] & !(ins_q_v & (ins_q_id == 2'(m)));
      can_free[m] = miss_v[m] & miss_done[m] & (miss_waiters[m] == 6'd0) & !attach[m]
                  & (miss_err[m] | miss_stale[m] | installed[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_apply) begin
      miss_v <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if ((alloc && free_id == 2'(m)) || (prefetch && prefetch_id == 2'(m))) begin
          miss_v[m] <= 1'b1;
        end else if (can_free[m]) begin
          miss_v[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (alloc && free_id == 2'(m)) begin
        miss_line[m] <= line3;
        miss_issued[m] <= 1'b0;
        miss_done[m] <= 1'b0;
        miss_err[m] <= 1'b0;
        miss_stale[m] <= drop_valid & (line3 == drop_line);
        miss_inst[m] <= 1'b0;
        miss_waiters[m] <= 6'd1;
      end else if (prefetch && prefetch_id == 2'(m)) begin
        miss_line[m] <= probe_line;
        miss_issued[m] <= 1'b0;
        miss_done[m] <= 1'b0;
        miss_err[m] <= 1'b0;
        miss_stale[m] <= drop_valid & (probe_line == drop_line);
        miss_inst[m] <= 1'b0;
        miss_waiters[m] <= 6'd0;
      end else begin
        if (fill_req_valid && fill_req_ready && fill_pick == 2'(m)) begin
          miss_issued[m] <= 1'b1;
        end
        if (fill_valid && fill_id == 2'(m)) begin
          miss_done[m] <= 1'b1;
          miss_err[m] <= fill_err;
        end
        if (drop_hit[m]) begin
          miss_stale[m] <= 1'b1;
        end
        if (ins_load && ins_pick == 2'(m)) begin
          miss_inst[m] <= 1'b1;
        end
        miss_waiters[m] <= miss_waiters[m] + {5'd0, attach[m]} - release_count[m];
      end
    end
  end

  // The line address is written into the lowest free entry in every cycle, allocated or
  // not, so that the late miss decision does not reach these registers. The same holds for a
  // probe's line in the highest free entry.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (!miss_v[m] && free_id == 2'(m)) begin
        miss_addr[m] <= line_addr;
        miss_half[m] <= look3_tile[5];
      end else if (!miss_v[m] && probe3_v && prefetch_slot && prefetch_id == 2'(m)) begin
        miss_addr[m] <= probe_addr;
        miss_half[m] <= probe_half;
      end
    end
  end

  generate
    for (genvar m = 0; m < 4; m++) begin : g_miss_data
      logic data_clk;

      fbc_clk_gate u_data_gate (
        .clk     (clk),
        .en      (fill_valid && fill_id == 2'(m)),
        .test_en (scan_en),
        .gclk    (data_clk)
      );

      logic [159:0] data;

      always_ff @(posedge data_clk) begin
        data <= fill_data;
      end

      assign miss_data[m] = data;
    end
  endgenerate

  // WAITING REQUESTS
  // Misses wait here, apart from the slices' queues, so that later hits of the same slice
  // go ahead of them, each with the reservation that its request was taken with. One waiting
  // request a cycle whose fill has come back is picked, and the next cycle its entry is taken
  // from the fill data into its slice's queue. Ready keeps an entry free for every request
  // that can still miss.
  localparam int POOL = 12;

  logic [POOL-1:0]       pool_v;
  logic [1:0]            pool_slice [POOL];
  logic [5:0]            pool_tag   [POOL];
  logic [4:0]            pool_index [POOL];
  logic [1:0]            pool_miss  [POOL];
  logic [33:0]           pool_addr  [POOL];
  logic [3:0]            pool_reserve [POOL];
  logic [3:0]            pool_used;
  logic                  pool_room;
  logic [$clog2(POOL)-1:0] pool_free;
  logic [$clog2(POOL)-1:0] pool_pick;
  logic                  pool_any;
  logic [POOL-1:0]       pool_ready;

  logic [1:0]  pool_slice_pick;
  logic [5:0]  pool_tag_pick;
  logic [4:0]  pool_index_pick;
  logic [1:0]  pool_miss_pick;
  logic [33:0] pool_addr_pick;
  logic [3:0]  pool_reserve_pick;

  logic        pick_v;
  logic [1:0]  pick_slice;
  logic [5:0]  pick_tag;
  logic [4:0]  pick_index;
  logic [1:0]  pick_miss;
  logic [33:0] pick_addr;
  logic [3:0]  pick_reserve;
  logic        pick_err;
  logic [4:0]  pick_entry;

  always_comb begin
    pool_free = '0;
    pool_pick = '0;
    pool_any = 1'b0;
    for (int i = POOL - 1; i >= 0; i--) begin
      pool_ready[i] = pool_v[i] & miss_done[pool_miss[i]];
      if (!pool_v[i]) begin
        pool_free = ($clog2(POOL))'(i);
      end
      if (pool_ready[i]) begin
        pool_any = 1'b1;
        pool_pick = ($clog2(POOL))'(i);
      end
    end
  end

  // The picked entry is read through a one-hot mux, since the pool is not a power of two.
  always_comb begin
    pool_slice_pick = '0;
    pool_tag_pick = '0;
    pool_index_pick = '0;
    pool_miss_pick = '0;
    pool_addr_pick = '0;
    pool_reserve_pick = '0;
    for (int i = 0; i < POOL; i++) begin
      if (pool_pick == ($clog2(POOL))'(i)) begin
        pool_reserve_pick = pool_reserve_pick | pool_reserve[i];
        pool_slice_pick = pool_slice_pick | pool_slice[i];
        pool_tag_pick = pool_tag_pick | pool_tag[i];
        pool_index_pick = pool_index_pick | pool_index[i];
        pool_miss_pick = pool_miss_pick | pool_miss[i];
        pool_addr_pick = pool_addr_pick | pool_addr[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_v <= '0;
      pick_v <= 1'b0;
    end else begin
      for (int i = 0; i < POOL; i++) begin
        if (miss3 && pool_free == ($clog2(POOL))'(i)) begin
          pool_v[i] <= 1'b1;
        end else if (pool_any && pool_pick == ($clog2(POOL))'(i)) begin
          pool_v[i] <= 1'b0;
        end
      end
      pick_v <= pool_any;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL; i++) begin
      if (miss3 && pool_free == ($clog2(POOL))'(i)) begin
        pool_slice[i] <= look3_slice;
        pool_tag[i] <= look3_tag;
        pool_index[i] <= look3_tile[4:0];
        pool_miss[i] <= miss_id3;
        pool_addr[i] <= tile_addr;
        pool_reserve[i] <= look3_reserve;
      end
    end
    pick_slice <= pool_slice_pick;
    pick_tag <= pool_tag_pick;
    pick_index <= pool_index_pick;
    pick_miss <= pool_miss_pick;
    pick_addr <= pool_addr_pick;
    pick_reserve <= pool_reserve_pick;
    pick_err <= miss_err[pool_miss_pick];
  end

  assign pick_entry = miss_data[pick_miss][5 * pick_index +: 5];

  always_comb begin
    pool_used = 4'd0;
    for (int i = 0; i < POOL; i++) begin
      pool_used = pool_used + {3'd0, pool_v[i]};
    end
  end

  assign pool_room = 4'(POOL) - pool_used > {1'b0, lookups_open};

  // A waiter is released when its entry has been read, a cycle after it was picked.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      release_count[m] = {5'd0, pick_v & (pick_miss == 2'(m))};
    end
  end

  // SLICE QUEUES
  // Requests with a known entry wait here for the slice's first-read slot: hits in order,
  // and resolved misses as they come back. The oldest one sits in a hold register where its
  // beats are decoded, so that issue starts from registers. A hit with no older hit queued
  // in its slice skips both and goes ahead of any resolved miss, through the arbiter's
  // register for hits, which is free whenever the AR channel moves. A tile with more beats
  // than its request reserved is short: its request was replaced after its lookup, or its
  // line changed before a miss resolved. It waits here until its slice has the beats it
  // lacks, while no request is taken, so that no choice counts on the same beats. While it
  // waits it goes to the back of the queue whenever a tile is queued behind it, since the
  // beats it needs can be held by those tiles' reservations.
  logic [3:0][3:0]  queue_count;
  logic [3:0][2:0]  queue_head;
  logic [3:0][2:0]  queue_tail;
  logic [5:0]       queue_tag   [4][8];
  logic [4:0]       queue_entry [4][8];
  logic             queue_ferr  [4][8];
  logic             queue_res   [4][8];   // still holds its request's reservation
  logic [3:0]       queue_reserve [4][8];
  logic [33:0]      queue_addr  [4][8];

  logic [3:0]       hold_v;
  logic [3:0][5:0]  hold_tag;
  logic [3:0][4:0]  hold_entry;
  logic [3:0]       hold_res;
  logic [3:0][3:0]  hold_reserve;
  logic [3:0][3:0]  hold_short;             // beats beyond the reservation
  logic [3:0][4:0]  hold_delta;             // reservation less beats, given back at issue
  logic [3:0][33:0] hold_addr;
  logic [3:0]       hold_error;
  logic [3:0]       hold_raw;
  logic [3:0][3:0]  hold_beats;

  logic [3:0]       queue_v;
  logic [3:0][3:0]  hits_queued;            // hits in the queue and the hold register
  logic [3:0]       issue_hold;
  logic [3:0]       hold_load;
  logic [3:0]       direct;
  logic [3:0]       fresh;
  logic [3:0]       enqueue;
  logic [3:0]       resolved;
  logic [3:0]       issue;
  logic [3:0][5:0]  issue_tag;
  logic [3:0][4:0]  issue_entry;
  logic [3:0]       issue_error;
  logic [3:0]       issue_raw;
  logic [3:0][3:0]  issue_beats;
  logic [3:0][5:0]  write_ptr;              // beats allocated, modulo 64
  logic [3:0]       queued_error;
  logic [3:0]       queued_raw;
  logic [3:0][3:0]  queued_beats;
  logic [3:0]       hold_room;
  logic [3:0]       hold_free;              // the held tile's first ring beat is free
  logic [3:0]       short_hit;              // a short hit entered the queue at the last edge
  logic [3:0]       short_pick;             // a short miss entered the queue two edges ago
  logic [3:0]       resolved_q;
  logic [4:0]       pick_entry_q;
  logic             pick_err_q;
  logic [3:0]       pick_reserve_q;
  logic [3:0]       short_out;
  logic [3:0]       rotate;
  logic [5:0]       short_count;            // short tiles queued or held
  logic [5:0]       pick_kind;
  logic             pick_short;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      queue_v[k] = queue_count[k] != 4'd0;
      fresh[k] = hit3 & hit_fits & (look3_slice == 2'(k)) & (hits_queued[k] == 4'd0) & (hit_error | hit_room);
      issue_hold[k] = hold_v[k] & (hold_error[k] | !fr_busy[k]) & !fresh[k] & hold_room[k] & hold_free[k];
      direct[k] = hit3 & hit_fits & (look3_slice == 2'(k)) & !fresh[k] & !hold_v[k] & !queue_v[k];
      enqueue[k] = hit3 & (look3_slice == 2'(k)) & !fresh[k] & !direct[k];
      resolved[k] = pick_v & (pick_slice == 2'(k));
      rotate[k] = hold_v[k] & !hold_room[k] & queue_v[k] & !enqueue[k] & !resolved[k];
      hold_load[k] = queue_v[k] & (!hold_v[k] | issue_hold[k] | rotate[k]);
      short_out[k] = issue_hold[k] & (hold_short[k] != 4'd0);
      issue[k] = fresh[k] | issue_hold[k];
      {queued_error[k], queued_raw[k], queued_beats[k]} =
        tile_kind(queue_entry[k][queue_head[k]], queue_ferr[k][queue_head[k]]);
      if (fresh[k]) begin
        issue_tag[k] = look3_tag;
        issue_entry[k] = entry3;
        issue_error[k] = hit_error;
        issue_raw[k] = hit_raw;
        issue_beats[k] = hit_beats;
      end else begin
        issue_tag[k] = hold_tag[k];
        issue_entry[k] = hold_entry[k];
        issue_error[k] = hold_error[k];
        issue_raw[k] = hold_raw[k];
        issue_beats[k] = hold_beats[k];
      end
    end
  end

  assign pick_kind = tile_kind(pick_entry_q, pick_err_q);
  assign pick_short = pick_kind[3:0] > pick_reserve_q;

  // A short tile is counted once it is in its queue, a resolved miss a cycle later than a hit,
  // since its entry comes from the fill data. Until then its own issue rule, not ready, keeps
  // the choice off its beats, and it cannot reach the hold register before it is counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_hit <= '0;
      short_pick <= '0;
      resolved_q <= '0;
      short_count <= '0;
    end else begin
      short_hit <= enqueue & {4{!hit_fits}};
      resolved_q <= resolved;
      short_pick <= resolved_q & {4{pick_short}};
      short_count <= short_count + 6'($countones(short_hit)) + 6'($countones(short_pick))
                   - 6'($countones(short_out));
    end
  end

  always_ff @(posedge clk) begin
    pick_entry_q <= pick_entry;
    pick_err_q <= pick_err;
    pick_reserve_q <= pick_reserve;
  end

  // A hit and a resolved miss can enter one queue in the same cycle, the resolved miss first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      hold_v <= '0;
      hits_queued <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        hits_queued[k] <= hits_queued[k] + {3'd0, (enqueue[k] & hit_fits) | direct[k]} - {3'd0, issue_hold[k] & !hold_res[k]};
        queue_count[k] <= queue_count[k] + {3'd0, enqueue[k]} + {3'd0, resolved[k]} + {3'd0, rotate[k]}
                        - {3'd0, hold_load[k]};
        queue_tail[k] <= queue_tail[k] + {2'd0, enqueue[k]} + {2'd0, resolved[k]} + {2'd0, rotate[k]};
        if (hold_load[k]) begin
          queue_head[k] <= queue_head[k] + 3'd1;
        end
        if (hold_load[k] || direct[k]) begin
          hold_v[k] <= 1'b1;
        end else if (issue_hold[k]) begin
          hold_v[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (hold_load[k]) begin
        hold_tag[k] <= queue_tag[k][queue_head[k]];
        hold_entry[k] <= queue_entry[k][queue_head[k]];
        hold_res[k] <= queue_res[k][queue_head[k]];
        hold_reserve[k] <= queue_reserve[k][queue_head[k]];
        hold_delta[k] <= {1'b0, queue_reserve[k][queue_head[k]]} - {1'b0, queued_beats[k]};
        hold_short[k] <= (queue_res[k][queue_head[k]] && queued_beats[k] > queue_reserve[k][queue_head[k]])
                         ? queued_beats[k] - queue_reserve[k][queue_head[k]] : 4'd0;
        hold_addr[k] <= queue_addr[k][queue_head[k]];
        hold_error[k] <= queued_error[k];
        hold_raw[k] <= queued_raw[k];
        hold_beats[k] <= queued_beats[k];
      end else if (direct[k]) begin
        hold_tag[k] <= look3_tag;
        hold_entry[k] <= entry3;
        hold_res[k] <= 1'b0;
        hold_reserve[k] <= look3_reserve;
        hold_delta[k] <= {1'b0, look3_reserve} - {1'b0, hit_beats};
        hold_short[k] <= 4'd0;
        hold_addr[k] <= tile_addr;
        hold_error[k] <= hit_error;
        hold_raw[k] <= hit_raw;
        hold_beats[k] <= hit_beats;
      end
    end
  end

  // Which entry takes which source is known from registers, so the late hit decision only
  // opens the entry's clock gate.
  generate
    for (genvar k = 0; k < 4; k++) begin : g_queue
      for (genvar i = 0; i < 8; i++) begin : g_entry
        logic        from_pick;
        logic        from_hold;
        logic        entry_clk;
        logic [5:0]  tag;
        logic [4:0]  entry;
        logic        ferr;
        logic        res;
        logic [3:0]  reserve;
        logic [33:0] addr;

        assign from_pick = resolved[k] & (queue_tail[k] == 3'(i));
        assign from_hold = rotate[k] & (queue_tail[k] == 3'(i));

        fbc_clk_gate u_entry_gate (
          .clk     (clk),
          .en      (from_pick | from_hold | (enqueue[k] & (queue_tail[k] + {2'd0, resolved[k]} == 3'(i)))),
          .test_en (scan_en),
          .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          if (from_pick) begin
            tag <= pick_tag;
            entry <= pick_entry;
            ferr <= pick_err;
            res <= 1'b1;
            reserve <= pick_reserve;
            addr <= pick_addr;
          end else if (from_hold) begin
            tag <= hold_tag[k];
            entry <= hold_entry[k];
            ferr <= 1'b0;
            res <= 1'b1;
            reserve <= hold_reserve[k];
            addr <= hold_addr[k];
          end else begin
            tag <= look3_tag;
            entry <= entry3;
            ferr <= 1'b0;
            res <= !hit_fits;
            reserve <= look3_reserve;
            addr <= tile_addr;
          end
        end

        assign queue_tag[k][i] = tag;
        assign queue_entry[k][i] = entry;
        assign queue_ferr[k][i] = ferr;
        assign queue_res[k][i] = res;
        assign queue_reserve[k][i] = reserve;
        assign queue_addr[k][i] = addr;
      end
    end
  endgenerate

  // DESCRIPTOR ISSUE
  logic [3:0]       desc_v;
  logic [3:0][5:0]  desc_tag_q;
  logic [3:0][4:0]  desc_base_q;
  logic [3:0][3:0]  desc_beats_q;
  logic [3:0]       desc_raw_q;
  logic [3:0]       desc_err_q;
  logic [3:0][4:0]  desc_entry_q;

  assign hit_push = |fresh & !hit_error;
  assign hit_slice = look3_slice;
  assign hit_addr = tile_addr;
  assign hit_ring = write_ptr[look3_slice][4:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fr_push[k] = issue_hold[k] & (hold_beats[k] != 4'd0);
      fr_addr[k] = hold_addr[k];
      fr_ring[k] = write_ptr[k][4:0];
      cont_push[k] = issue[k] & (issue_beats[k] > 4'd1);
      cont_addr[k] = hold_addr[k];
      cont_fresh[k] = fresh[k];
      cont_ring[k] = write_ptr[k];
      cont_beats[k] = issue_beats[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_v <= '0;
      write_ptr <= '0;
    end else begin
      desc_v <= issue;
      for (int k = 0; k < 4; k++) begin
        if (issue[k]) begin
          write_ptr[k] <= write_ptr[k] + {2'd0, issue_beats[k]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      desc_tag_q[k] <= issue_tag[k];
      desc_base_q[k] <= write_ptr[k][4:0];
      desc_beats_q[k] <= issue_beats[k];
      desc_raw_q[k] <= issue_raw[k];
      desc_err_q[k] <= issue_error[k];
      desc_entry_q[k] <= issue_entry[k];
    end
  end

  // SLICE PORT REGISTERS
  logic [3:0] free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= '0;
      free_q <= '0;
    end else begin
      desc_valid <= desc_v;
      free_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_tag <= desc_tag_q;
    desc_base <= desc_base_q;
    desc_beats <= desc_beats_q;
    desc_raw <= desc_raw_q;
    desc_err <= desc_err_q;
    desc_entry <= desc_entry_q;
  end

  // CREDITS
  // Beats of each issued tile, in descriptor order, go back to the ring pool when the slice
  // frees it. The oldest tile's count is kept in a register of its own, so a free needs no
  // queue read. A raw tile is freed twice, first its leading 8 beats and then the other 2 with
  // its descriptor.
  localparam logic [3:0] RAW_FIRST = 4'd8;

  logic [3:0][6:0] ring_credit;      // signed, below zero while a slice is in debt
  logic [3:0][5:0] freed_count;      // beats freed, modulo 64
  logic [3:0][5:0] ring_used;        // beats allocated and not freed
  logic [3:0][3:0] desc_credit;
  logic [3:0][2:0] beats_wp;
  logic [3:0][2:0] beats_rp;
  logic [3:0][3:0] beats_count;
  logic [4:0]      beats_fifo [4][8];
  logic [3:0][3:0] freed_beats;      // beats of the oldest issued tile
  logic [3:0]      freed_raw;
  logic [3:0]      part_taken;       // the oldest raw tile's first free has come
  logic [3:0]      free_first;
  logic [3:0]      free_pop;
  logic [3:0][3:0] free_gain;
  logic [3:0][5:0] ring_gain;
  logic [3:0]      hit_gain_v;       // a hit's unused reservation, returned a cycle later
  logic [5:0]      hit_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_gain_v <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        hit_gain_v[k] <= hit3 & hit_fits & (look3_slice == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    hit_gain <= {2'd0, look3_reserve - hit_beats};
  end

  // A short tile takes the beats it lacks only while no request is taken or charged, and only
  // once a short tile is counted, so that ready, formed a cycle ahead, stays low.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hold_room[k] = (hold_short[k] == 4'd0)
                   | ((short_count != 6'd0) & !ready_q & !req_v & !taken_v
                      & ($signed(ring_credit[k]) >= $signed({3'd0, hold_short[k]})));
    end
  end

  // A tile can be given ring beats that older tiles of its slice still hold, since a request
  // is taken while its slice is in debt. Every read therefore waits until its beat is freed.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ring_used[k] = write_ptr[k] - freed_count[k];
      hold_free[k] = (hold_beats[k] == 4'd0) | !ring_used[k][5];
      ring_freed[k] = freed_count[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      free_first[k] = free_q[k] & freed_raw[k] & !part_taken[k];
      free_pop[k] = free_q[k] & !free_first[k];
      if (!free_q[k]) begin
        free_gain[k] = 4'd0;
      end else if (free_first[k]) begin
        free_gain[k] = RAW_FIRST;
      end else if (part_taken[k]) begin
        free_gain[k] = freed_beats[k] - RAW_FIRST;
      end else begin
        free_gain[k] = freed_beats[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_taken <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (free_q[k]) begin
          part_taken[k] <= free_first[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (free_pop[k]) begin
        {freed_raw[k], freed_beats[k]} <= beats_fifo[k][beats_rp[k] + 3'd1];
      end
      if (issue[k] && (beats_count[k] == 4'd0 || (beats_count[k] == 4'd1 && free_pop[k]))) begin
        {freed_raw[k], freed_beats[k]} <= {issue_raw[k], issue_beats[k]};
      end
    end
  end

  // The issue of a held tile comes late from the lookup, so both sums are formed beside it and
  // it only picks one.
  logic [3:0][6:0] credit_base;
  logic [3:0][6:0] credit_held;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ring_gain[k] = (hit_gain_v[k] ? hit_gain : 6'd0) + {2'd0, free_gain[k]};
      credit_base[k] = ring_credit[k] + {1'b0, ring_gain[k]}
                     - ((taken_v && taken_slice == 2'(k)) ? {3'd0, taken_reserve} : 7'd0);
      credit_held[k] = credit_base[k] + {{2{hold_delta[k][4]}}, hold_delta[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        ring_credit[k] <= 7'(RING_BEATS);
        freed_count[k] <= '0;
        desc_credit[k] <= 4'(SLICE_DESCS);
      end
      beats_wp <= '0;
      beats_rp <= '0;
      beats_count <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        ring_credit[k] <= (issue_hold[k] && hold_res[k]) ? credit_held[k] : credit_base[k];
        freed_count[k] <= freed_count[k] + {2'd0, free_gain[k]};
        desc_credit[k] <= desc_credit[k] + {3'd0, free_pop[k]} - {3'd0, taken_v && taken_slice == 2'(k)};
        beats_count[k] <= beats_count[k] + {3'd0, issue[k]} - {3'd0, free_pop[k]};
        if (issue[k]) begin
          beats_wp[k] <= beats_wp[k] + 3'd1;
        end
        if (free_pop[k]) begin
          beats_rp[k] <= beats_rp[k] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (issue[k]) begin
        beats_fifo[k][beats_wp[k]] <= {issue_raw[k], issue_beats[k]};
      end
    end
  end

  // SLICE CHOICE AND REQUEST READY
  // The credits are charged two edges after a request is taken, so the reservations of req_v
  // and taken_v are taken off here. A slice has room for the request at the coming edge when
  // it has a descriptor and a credit of at least one beat. The whole reservation is charged,
  // so the credit can fall to -9, and the slice then takes nothing until frees bring it back.
  // Whether that request is taken is not known yet, so ready for the edge after stays high
  // only if room is left for two requests: two slices with credit, or one with 11 beats
  // after a charge of 10. A beat freed at this
  // edge counts at once for ready and a cycle later for the choice, which keeps the adder off
  // the choice's path and still leaves it the room that ready counted on. A short tile stops
  // all taking until it has its beats.
  logic            ready_base;
  logic [3:0][1:0] charges;
  logic [3:0][4:0] charged;          // beats reserved by the requests of req_v and taken_v
  logic [3:0][6:0] ring_avail;       // signed, as the credit
  logic [3:0][6:0] ring_left;
  logic [3:0][6:0] held_left;
  logic [3:0]      held_fits;        // the credit holds the whole reservation
  logic [3:0][3:0] desc_avail;
  logic [3:0]      desc_one;
  logic [3:0]      desc_two;
  logic [3:0]      room_one;
  logic [3:0]      room_two;
  logic [3:0]      room_fit;
  logic [3:0]      room_held;        // room in the credit registers alone
  logic [1:0]      start;
  logic            any_fit;
  logic            room_left;
  logic [2:0]      room_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      charges[k] = {1'b0, taken_v && taken_slice == 2'(k)} + {1'b0, req_v && req_slice == 2'(k)};
      charged[k] = ((taken_v && taken_slice == 2'(k)) ? {1'b0, taken_reserve} : 5'd0)
                 + ((req_v && req_slice == 2'(k)) ? {1'b0, req_reserve} : 5'd0);
      ring_avail[k] = ring_credit[k] + {3'd0, free_gain[k]};
      ring_left[k] = ring_avail[k] - {2'd0, charged[k]};
      held_left[k] = ring_credit[k] - {2'd0, charged[k]};
      held_fits[k] = $signed(held_left[k]) >= $signed({3'd0, next_reserve});
      desc_avail[k] = desc_credit[k] + {3'd0, free_pop[k]};
      case (charges[k])
        2'd0: begin
          desc_one[k] = desc_avail[k] >= 4'd1;
          desc_two[k] = desc_avail[k] >= 4'd2;
          room_held[k] = ($signed(held_left[k]) >= 7'sd1) & (desc_credit[k] >= 4'd1);
        end
        2'd1: begin
          desc_one[k] = desc_avail[k] >= 4'd2;
          desc_two[k] = desc_avail[k] >= 4'd3;
          room_held[k] = ($signed(held_left[k]) >= 7'sd1) & (desc_credit[k] >= 4'd2);
        end
        default: begin
          desc_one[k] = desc_avail[k] >= 4'd3;
          desc_two[k] = desc_avail[k] >= 4'd4;
          room_held[k] = ($signed(held_left[k]) >= 7'sd1) & (desc_credit[k] >= 4'd3);
        end
      endcase
      room_one[k] = ($signed(ring_left[k]) >= 7'sd1) & desc_one[k];
      room_two[k] = ($signed(ring_left[k]) >= $signed(7'd1 + 7'(RESERVE))) & desc_two[k];
      room_fit[k] = room_one[k];
    end
  end

  // A slice whose credit holds the whole reservation goes first, so a slice goes into debt
  // only when no slice has the room. Among those, the slice that took the request at the last
  // edge comes after the others, because two first reads of one slice a cycle apart come back
  // too close for its beat register and stall the R channel. A tile takes about as long to decode
  // whatever its size, so among those the request goes to the slice that holds the fewest
  // tiles, then to the one with the least credit that holds it, which keeps the largest room
  // for a raw tile, or in debt to the one with the most credit, and then in rotation after
  // the slice chosen last.
  logic [3:0][3:0] desc_left;
  logic [3:0][1:0] rank;
  logic [3:0][3:0] better;           // better[j][k]: slice j goes before slice k
  logic [3:0]      recent;           // took the request of the last edge

  assign start = req_v ? req_slice : last_slice;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      desc_left[k] = desc_credit[k] - {2'd0, charges[k]};
      recent[k] = req_v & (req_slice == 2'(k));
      rank[k] = 2'(k) - start - 2'd1;
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        better[j][k] = (held_fits[j] & !held_fits[k])
                     | ((held_fits[j] == held_fits[k]) & !recent[j] & recent[k])
                     | ((held_fits[j] == held_fits[k]) & (recent[j] == recent[k])
                        & (desc_left[j] > desc_left[k]))
                     | ((held_fits[j] == held_fits[k]) & (recent[j] == recent[k])
                        & (desc_left[j] == desc_left[k])
                        & (held_fits[j] ? ($signed(held_left[j]) < $signed(held_left[k]))
                                        : ($signed(held_left[j]) > $signed(held_left[k]))))
                     | ((held_fits[j] == held_fits[k]) & (recent[j] == recent[k])
                        & (desc_left[j] == desc_left[k])
                        & (held_left[j] == held_left[k]) & (rank[j] < rank[k]));
      end
    end
    choice = start + 2'd1;
    for (int j = 0; j < 4; j++) begin
      logic first;
      first = room_held[j];
      for (int k = 0; k < 4; k++) begin
        if (k != j) begin
          first = first & (!room_held[k] | better[j][k]);
        end
      end
      if (first) begin
        choice = 2'(j);
      end
    end
  end

  always_comb begin
    room_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      room_count = room_count + {2'd0, room_one[k]};
    end
  end

  assign any_fit = |room_fit;
  assign room_left = (room_count >= 3'd2) | (|room_two);
  assign ready_base = cfg_ready & !cfg_hold & cfg_dec_en & miss_room & pool_room & (short_count == 6'd0);
  assign ready_next = ready_base & (ready_q ? room_left : any_fit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      sized_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      sized_q <= !ready_q & (next_reserve != RESERVE);
    end
  end

  // OUTSTANDING REQUESTS
  logic [6:0] open_requests;
  logic [6:0] open_next;
  logic       fill_open;
  logic       probe_open;

  assign open_next = open_requests + {6'd0, taken_v} - {6'd0, tile_returned};

  // While ready is high a request may be on the pins, and a taken one is counted a cycle
  // after req_v, so neither counts as quiet. A prefetch has no request, and applying a copy
  // clears the miss table, so a fill still out or a probe would come back to the wrong
  // entry or the old configuration.
  assign fill_open = |(miss_v & ~miss_done);
  assign probe_open = probe_pend | probe2_v | probe3_v;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_requests <= '0;
      front_quiet <= 1'b0;
    end else begin
      open_requests <= open_next;
      front_quiet <= (open_next == 7'd0) & !ready_q & !req_v & !fill_open & !probe_open;
    end
  end

  // CHECKS
  // The checks start once this block's reset has been low for eight edges, since before that
  // the state is random. The mark passes down a chain at each reset edge, and only the checks
  // read it, so synthesis removes the chain.
  localparam int RESET_EDGES = 8;
  localparam logic [31:0] RESET_MARK = 32'hA5C3_96E1;

  logic [31:0] reset_mark [RESET_EDGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark[0] <= RESET_MARK;
      for (int i = 1; i < RESET_EDGES; i++) begin
        reset_mark[i] <= reset_mark[i - 1];
      end
    end
  end

  // MISS TABLE CHECKS
  // A miss always finds a free entry, and a prefetch takes another one.
  miss_entry_free: assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
    alloc |-> !miss_v[free_id]);

  prefetch_entry_free: assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
    prefetch |-> !miss_v[prefetch_id] && !(alloc && free_id == prefetch_id));

  // Each request that may be taken at the coming edge or is in the lookup pipeline has an
  // entry kept for it.
  entries_reserved: assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
    free_count >= lookups_open);

  // A waiter is released only from an entry that has one, so a prefetch never gives one up.
  for (genvar m = 0; m < 4; m++) begin : g_miss_check
    waiter_held: assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
      (release_count[m] != 6'd0) |-> miss_v[m] && (miss_waiters[m] != 6'd0));

    // No two entries that a miss can join hold one line.
    for (genvar n = m + 1; n < 4; n++) begin : g_pair
      line_once: assert property (@(posedge clk)
        disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
        !(match[m] && match[n]) && !(miss_v[m] && miss_v[n] && !miss_stale[m] && !miss_err[m]
                                     && !miss_stale[n] && !miss_err[n] && miss_line[m] == miss_line[n]));
    end
  end

  // CREDIT CHECKS
  // A slice's debt never passes one reservation less a beat, the slice chosen for a request
  // that may be taken has credit, the beats allocated and not freed stay within the ring and
  // that debt, and a hit's first read always finds its beat free.
  for (genvar k = 0; k < 4; k++) begin : g_credit_check
    reserved_in_ring: assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
      ($signed(ring_left[k]) >= $signed(7'd1 - 7'(RESERVE)))
      && ($signed(ring_credit[k]) <= $signed(7'(RING_BEATS))));

    ring_not_overfull: assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
      ring_used[k] <= 6'(RING_BEATS + int'(RESERVE) - 1));

    hit_beat_free: assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
      (fresh[k] && !hit_error) |-> !ring_used[k][5]);

    chosen_has_room: assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
      (offer && mc_req_valid && choice == 2'(k)) |-> room_held[k]);
  end

endmodule
