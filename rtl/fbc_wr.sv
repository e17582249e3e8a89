// AXI write path: tile bursts, length-entry write, cache invalidation and the done report.
module fbc_wr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aw_en,         // synchronized resets that gate the valid and ready outputs
  input  logic         w_en,
  input  logic         b_en,
  input  logic         done_en,
  input  logic         scan_en,
  input  logic [33:0]  cfg_slot_base,
  input  logic [33:0]  cfg_slot_stride,
  input  logic [33:0]  cfg_lt_base,
  input  logic [33:0]  cfg_lt_stride,

  // ENCODER WRITE BEATS
  input  logic         wb_valid,
  input  logic         wb_first,
  input  logic [3:0]   wb_slot,
  input  logic [16:0]  wb_tile,
  input  logic [4:0]   wb_entry,
  input  logic [3:0]   wb_beats,
  input  logic [511:0] wb_data,
  output logic         wb_credit,

  // AXI WRITE
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [2:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [2:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // ENTRY WRITE RESPONSE AND INVALIDATION
  output logic         drop_valid,    // the entry write of this line has its response now
  output logic [3:0]   drop_slot,
  output logic [16:0]  drop_tile,
  output logic         inv_valid,
  output logic [3:0]   inv_slot,
  output logic [16:0]  inv_tile,
  input  logic         inv_ready,

  // ENCODE DONE
  output logic         rec_done_valid,
  output logic [3:0]   rec_done_slot,
  output logic [16:0]  rec_done_tile
);

  import fbc_pkg::*;

  localparam logic [2:0] DATA_ID = 3'd5;
  localparam logic [2:0] ENTRY_ID = 3'd6;

  // BEAT QUEUE
  // The encoder sends a beat only against a credit, so WB_CREDITS entries never overflow.
  logic [511:0] beat_mem [WB_CREDITS];
  logic [1:0]   beat_wp;
  logic [1:0]   beat_rp;
  logic [2:0]   beat_count;
  logic         beat_pop;

  generate
    for (genvar i = 0; i < WB_CREDITS; i++) begin : g_beat
      logic beat_clk;

      fbc_clk_gate u_beat_gate (
        .clk     (clk),
        .en      (wb_valid && beat_wp == 2'(i)),
        .test_en (scan_en),
        .gclk    (beat_clk)
      );

      logic [511:0] beat;

      always_ff @(posedge beat_clk) begin
        beat <= wb_data;
      end

      assign beat_mem[i] = beat;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_wp <= '0;
      beat_rp <= '0;
      beat_count <= '0;
      wb_credit <= 1'b0;
    end else begin
      beat_count <= beat_count + {2'd0, wb_valid} - {2'd0, beat_pop};
      if (wb_valid) begin
        beat_wp <= beat_wp + 2'd1;
      end
      if (beat_pop) begin
        beat_rp <= beat_rp + 2'd1;
      end
      wb_credit <= beat_pop;
    end
  end

  // TILE QUEUE
  logic [29:0] tile_mem [4];    // slot, tile, entry, beats
  logic [1:0]  tile_wp;
  logic [1:0]  tile_rp;
  logic [2:0]  tile_count;
  logic        tile_push;
  logic        tile_pop;

  assign tile_push = wb_valid & wb_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_wp <= '0;
      tile_rp <= '0;
      tile_count <= '0;
    end else begin
      tile_count <= tile_count + {2'd0, tile_push} - {2'd0, tile_pop};
      if (tile_push) begin
        tile_wp <= tile_wp + 2'd1;
      end
      if (tile_pop) begin
        tile_rp <= tile_rp + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_push) begin
      tile_mem[tile_wp] <= {wb_slot, wb_tile, wb_entry, wb_beats};
    end
  end

  // BURST SEQUENCER
  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_CALC,
    SEQ_SPLIT,
    SEQ_PAGE,
    SEQ_BURST1,
    SEQ_BURST2
  } seq_t;

  seq_t        seq;
  logic [1:0]  calc_wait;
  logic [3:0]  cur_slot;
  logic [16:0] cur_tile;
  logic [4:0]  cur_entry;
  logic [3:0]  cur_beats;
  logic [33:0] tile_sum;
  logic [33:0] line_sum;
  logic [33:0] tile_addr;
  logic [33:0] entry_line;
  logic [33:0] second_addr;
  logic [14:0] page_low;       // next 4 KB page, low bits and carry
  logic [3:0]  first_len;
  logic [3:0]  second_len;
  logic [6:0]  page_room;
  logic        data_aw_req;
  logic        data_aw_take;
  logic        entry_aw_take;

  logic [2:0]  bw_count;

  // TILE AND ENTRY ADDRESSES
  // Each address is base + slot * stride plus offsets of the tile index. The first cycle of
  // SEQ_CALC compresses the terms to two words, the second adds them and the third takes the
  // sums. A configuration copy is applied only while no encode tile is open, long before a
  // tile's addresses are formed, so the adders work from copies of their own a cycle behind.
  function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    logic [33:0] bit_sum;
    logic [33:0] carry;
    bit_sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {bit_sum, carry[32:0], 1'b0};
  endfunction

  function automatic logic [67:0] slot_terms(input logic [33:0] base, input logic [33:0] stride,
                                             input logic [3:0] slot, input logic [33:0] offset_a,
                                             input logic [33:0] offset_b);
    logic [33:0] level1 [4];
    logic [33:0] level2 [2];
    logic [33:0] level3 [2];
    {level1[0], level1[1]} = compress(base, slot[0] ? stride : 34'd0, slot[1] ? {stride[32:0], 1'b0} : 34'd0);
    {level1[2], level1[3]} = compress(slot[2] ? {stride[31:0], 2'b0} : 34'd0, slot[3] ? {stride[30:0], 3'b0} : 34'd0,
                                      offset_a);
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level1[3]);
    return compress(level3[0], level3[1], offset_b);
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
  logic [33:0] tile_save_a;
  logic [33:0] tile_save_b;
  logic [33:0] line_save_a;
  logic [33:0] line_save_b;

  always_ff @(posedge clk) begin
    slot_base <= cfg_slot_base;
    slot_stride <= cfg_slot_stride;
    lt_base <= cfg_lt_base;
    lt_stride <= cfg_lt_stride;
  end

  always_ff @(posedge clk) begin
    {tile_save_a, tile_save_b} <= slot_terms(slot_base, slot_stride, cur_slot, {14'd0, cur_tile, 3'd0},
                                             {16'd0, cur_tile, 1'd0});
    {line_save_a, line_save_b} <= slot_terms(lt_base, lt_stride, cur_slot, {23'd0, cur_tile[16:6]}, 34'd0);
  end

  always_ff @(posedge clk) begin
    tile_sum <= prefix_add(tile_save_a, tile_save_b);
    line_sum <= prefix_add(line_save_a, line_save_b);
  end

  assign tile_pop = (seq == SEQ_IDLE) & (tile_count != 3'd0) & (bw_count != 3'd4);
  assign page_room = 7'd64 - {1'b0, tile_addr[5:0]};
  assign data_aw_req = (seq == SEQ_BURST1) | (seq == SEQ_BURST2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= SEQ_IDLE;
      calc_wait <= 2'd0;
    end else begin
      case (seq)
        SEQ_IDLE: begin
          calc_wait <= 2'd0;
          if (tile_pop) begin
            seq <= SEQ_CALC;
          end
        end
        SEQ_CALC: begin
          calc_wait <= calc_wait + 2'd1;
          if (calc_wait == 2'd2) begin
            seq <= SEQ_SPLIT;
          end
        end
        SEQ_SPLIT: begin
          seq <= SEQ_PAGE;
        end
        SEQ_PAGE: begin
          seq <= SEQ_BURST1;
        end
        SEQ_BURST1: begin
          if (data_aw_take) begin
            seq <= (second_len != 4'd0) ? SEQ_BURST2 : SEQ_IDLE;
          end
        end
        SEQ_BURST2: begin
          if (data_aw_take) begin
            seq <= SEQ_IDLE;
          end
        end
        default: begin
          seq <= SEQ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tile_pop) begin
      {cur_slot, cur_tile, cur_entry, cur_beats} <= tile_mem[tile_rp];
    end
    if (seq == SEQ_CALC) begin
      tile_addr <= tile_sum;
      entry_line <= line_sum;
    end
    if (seq == SEQ_SPLIT) begin
      page_low <= {1'b0, tile_addr[19:6]} + 15'd1;
      if (page_room < {3'd0, cur_beats}) begin
        first_len <= page_room[3:0];
        second_len <= cur_beats - page_room[3:0];
      end else begin
        first_len <= cur_beats;
        second_len <= 4'd0;
      end
    end
    if (seq == SEQ_PAGE) begin
      second_addr <= {tile_addr[33:20] + {13'd0, page_low[14]}, page_low[13:0], 6'd0};
    end
  end

  // WAITING FOR DATA RESPONSES
  // Tiles whose data bursts are out, in AW order. bw_done counts the oldest ones whose every
  // burst has its response; the oldest of those gets its entry write next.
  logic [3:0]  bw_slot  [4];
  logic [16:0] bw_tile  [4];
  logic [4:0]  bw_entry [4];
  logic [33:0] bw_line  [4];
  logic [1:0]  bw_left  [4];
  logic        bw_failed [4];
  logic [1:0]  bw_head;
  logic [1:0]  bw_tail;
  logic [2:0]  bw_done;
  logic [1:0]  bw_next;
  logic        bw_push;
  logic        data_resp;
  logic        data_complete;

  // WAITING FOR ENTRY RESPONSES
  // Entry writes in AW order, until their invalidation starts. The AW side, the response side
  // and the invalidation side each keep counts of their own, which meet only through
  // registers, since the three lie at the south edge, near the B pins and beside the cache.
  logic [3:0]  ew_slot [4];
  logic [16:0] ew_tile [4];
  logic [1:0]  ew_tail;
  logic [2:0]  ew_used;        // entries taken, freed a cycle after their invalidation starts
  logic [2:0]  ew_wait;        // entry writes without a response
  logic [1:0]  resp_ptr;       // entry of the next response
  logic [1:0]  ew_head;
  logic [2:0]  ew_done;        // entries with a response, not yet invalidated
  logic        entry_resp;
  logic        entry_resp_q;   // counted into ew_done at the next edge
  logic        inv_take;
  logic        inv_pop;        // inv_take, a cycle later, on the AW side

  // W PLAN
  // One entry per AW in AW order, so that W beats follow the addresses.
  logic [15:0] plan_mem [4];    // entry write, length or lane, entry value
  logic [1:0]  plan_wp;
  logic [1:0]  plan_rp;
  logic [2:0]  plan_count;
  logic        plan_push;
  logic [15:0] plan_in;
  logic        plan_pop;

  // AW REGISTER
  // Loaded only when empty, so axi_awready reaches only the valid bit. A tile needs at most
  // three addresses in the 64 cycles that its samples take to arrive.
  logic        aw_v;
  logic        aw_fire;
  logic        aw_load;
  logic        entry_ready;    // an entry write may go next
  logic        plan_room;      // the W plan has a free entry
  logic        in_burst1;

  assign axi_awvalid = aw_v & aw_en;
  assign aw_fire = aw_v & axi_awready;
  assign aw_load = !aw_v;
  assign in_burst1 = seq == SEQ_BURST1;

  assign entry_aw_take = aw_load & entry_ready & plan_room;
  assign data_aw_take = aw_load & data_aw_req & !entry_ready & plan_room;
  assign plan_push = entry_aw_take | data_aw_take;
  assign bw_push = data_aw_take & in_burst1;

  // A tile whose data write failed gets entry 0, so that a request for it returns an error tile.
  always_comb begin
    if (entry_ready) begin
      plan_in = {1'b1, 4'd0, bw_tile[bw_head][5:0], bw_failed[bw_head] ? 5'd0 : bw_entry[bw_head]};
    end else if (in_burst1) begin
      plan_in = {1'b0, first_len, 11'd0};
    end else begin
      plan_in = {1'b0, second_len, 11'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_v <= 1'b0;
    end else if (aw_load) begin
      aw_v <= entry_aw_take | data_aw_take;
    end else if (aw_fire) begin
      aw_v <= 1'b0;
    end
  end

  // The empty AW register takes the candidate of every cycle, chosen by registers alone, so
  // the AW decision reaches only the valid bit and the queue pointers.
  logic aw_clk;

  fbc_clk_gate u_aw_gate (
    .clk     (clk),
    .en      (aw_load),
    .test_en (scan_en),
    .gclk    (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (entry_ready) begin
      axi_awid <= ENTRY_ID;
      axi_awaddr <= {bw_line[bw_head], 6'd0};
      axi_awlen <= 8'd0;
    end else begin
      axi_awid <= DATA_ID;
      axi_awaddr <= in_burst1 ? {tile_addr, 6'd0} : {second_addr, 6'd0};
      axi_awlen <= in_burst1 ? {4'd0, first_len - 4'd1} : {4'd0, second_len - 4'd1};
    end
  end

  // RESPONSES
  // The B inputs go straight into registers, and the handshake is known a cycle later. The
  // response is taken a cycle after that, from a register of its own beside the queues, since
  // the pin registers sit at the south edge, away from the rest of the write path.
  logic       bvalid_q;
  logic       bready_q;
  logic       b_offered;
  logic [2:0] pin_bid;
  logic [1:0] pin_bresp;
  logic       b_v;
  logic [2:0] b_id;
  logic       b_err;

  assign axi_bready = bready_q & b_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      b_offered <= 1'b0;
      bready_q <= 1'b0;
      b_v <= 1'b0;
    end else begin
      bvalid_q <= axi_bvalid;
      b_offered <= bready_q;
      bready_q <= 1'b1;
      b_v <= bvalid_q & b_offered;
    end
  end

  always_ff @(posedge clk) begin
    pin_bid <= axi_bid;
    pin_bresp <= axi_bresp;
    b_id <= pin_bid;
    b_err <= pin_bresp != 2'b00;
  end

  // The line of the next entry write response is held ready. The write at that index is
  // older than a cycle when its response can come, and the response itself only picks one of
  // the two lines formed ahead.
  logic [3:0]  next_slot;
  logic [16:0] next_tile;

  always_ff @(posedge clk) begin
    if (entry_resp) begin
      next_slot <= ew_slot[resp_ptr + 2'd1];
      next_tile <= ew_tile[resp_ptr + 2'd1];
    end else begin
      next_slot <= ew_slot[resp_ptr];
      next_tile <= ew_tile[resp_ptr];
    end
  end

  // DROP BROADCAST
  // The response reaches the miss table across the die a cycle after it is taken, with its
  // line, from registers. The invalidation of the line starts a cycle later still, so every
  // fill that is installed before the drop arrives is cleared again before rec_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= entry_resp;
    end
  end

  always_ff @(posedge clk) begin
    drop_slot <= next_slot;
    drop_tile <= next_tile;
  end

  assign bw_next = bw_head + bw_done[1:0];
  assign data_resp = b_v & (b_id == DATA_ID) & (bw_count > bw_done);
  assign data_complete = data_resp & (bw_left[bw_next] == 2'd1);
  assign entry_resp = b_v & (b_id == ENTRY_ID) & (ew_wait != 3'd0);

  // QUEUE COUNTS
  // The AW choice reads flags formed from the next counts, so that no count comparison lies
  // between the queues and the wide registers.
  logic [2:0] bw_done_next;
  logic [2:0] ew_used_next;
  logic [2:0] plan_count_next;

  assign bw_done_next = bw_done + {2'd0, data_complete} - {2'd0, entry_aw_take};
  assign ew_used_next = ew_used + {2'd0, entry_aw_take} - {2'd0, inv_pop};
  assign plan_count_next = plan_count + {2'd0, plan_push} - {2'd0, plan_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= 1'b0;
      plan_room <= 1'b1;
    end else begin
      entry_ready <= (bw_done_next != 3'd0) & (ew_used_next != 3'd4);
      plan_room <= plan_count_next != 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bw_head <= '0;
      bw_tail <= '0;
      bw_count <= '0;
      bw_done <= '0;
      ew_tail <= '0;
      ew_used <= '0;
      ew_wait <= '0;
      resp_ptr <= '0;
      ew_head <= '0;
      ew_done <= '0;
      entry_resp_q <= 1'b0;
      inv_pop <= 1'b0;
    end else begin
      entry_resp_q <= entry_resp;
      inv_pop <= inv_take;
      bw_count <= bw_count + {2'd0, bw_push} - {2'd0, entry_aw_take};
      bw_done <= bw_done_next;
      if (bw_push) begin
        bw_tail <= bw_tail + 2'd1;
      end
      if (entry_aw_take) begin
        bw_head <= bw_head + 2'd1;
      end
      ew_used <= ew_used_next;
      if (entry_aw_take) begin
        ew_tail <= ew_tail + 2'd1;
      end
      ew_wait <= ew_wait + {2'd0, entry_aw_take} - {2'd0, entry_resp};
      if (entry_resp) begin
        resp_ptr <= resp_ptr + 2'd1;
      end
      ew_done <= ew_done + {2'd0, entry_resp_q} - {2'd0, inv_take};
      if (inv_take) begin
        ew_head <= ew_head + 2'd1;
      end
    end
  end

  // The tail entry is free while a tile waits for its first AW, since only that tile can
  // push, so it is written in every cycle of SEQ_BURST1 and the push moves only the pointer.
  always_ff @(posedge clk) begin
    if (data_resp) begin
      bw_left[bw_next] <= bw_left[bw_next] - 2'd1;
      bw_failed[bw_next] <= bw_failed[bw_next] | b_err;
    end
    if (in_burst1) begin
      bw_left[bw_tail] <= (second_len != 4'd0) ? 2'd2 : 2'd1;
      bw_failed[bw_tail] <= 1'b0;
    end
  end

  generate
    for (genvar i = 0; i < 4; i++) begin : g_bw
      logic bw_clk;

      fbc_clk_gate u_bw_gate (
        .clk     (clk),
        .en      (in_burst1 && bw_tail == 2'(i)),
        .test_en (scan_en),
        .gclk    (bw_clk)
      );

      logic [3:0]  slot;
      logic [16:0] tile;
      logic [4:0]  entry;
      logic [33:0] line;

      always_ff @(posedge bw_clk) begin
        slot <= cur_slot;
        tile <= cur_tile;
        entry <= cur_entry;
        line <= entry_line;
      end

      assign bw_slot[i] = slot;
      assign bw_tile[i] = tile;
      assign bw_entry[i] = entry;
      assign bw_line[i] = line;
    end
  endgenerate

  // An entry write's slot and tile are written into its queue a cycle after its address is
  // taken, from registers, so that the AW decision reaches only the pointers. Its response
  // comes many cycles later.
  logic        ew_push;
  logic [1:0]  ew_push_at;
  logic [3:0]  ew_push_slot;
  logic [16:0] ew_push_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ew_push <= 1'b0;
    end else begin
      ew_push <= entry_aw_take;
    end
  end

  always_ff @(posedge clk) begin
    ew_push_at <= ew_tail;
    ew_push_slot <= bw_slot[bw_head];
    ew_push_tile <= bw_tile[bw_head];
    if (ew_push) begin
      ew_slot[ew_push_at] <= ew_push_slot;
      ew_tile[ew_push_at] <= ew_push_tile;
    end
  end

  // INVALIDATION AND DONE
  // The tile is reported only after its cache line is invalid, so a request that follows
  // rec_done cannot hit the old entry. The request is held in registers, since it reaches
  // the cache and the miss table across the die, and is taken from a copy of the queue's
  // head, so that the queue itself stays beside the write responses.
  logic        done_v;
  logic        inv_done;
  logic [3:0]  head_slot;
  logic [16:0] head_tile;

  assign inv_take = !inv_valid & (ew_done != 3'd0);
  assign inv_done = inv_valid & inv_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
      done_v <= 1'b0;
    end else begin
      if (inv_take) begin
        inv_valid <= 1'b1;
      end else if (inv_done) begin
        inv_valid <= 1'b0;
      end
      done_v <= inv_done;
    end
  end

  always_ff @(posedge clk) begin
    head_slot <= ew_slot[ew_head + {1'b0, inv_take}];
    head_tile <= ew_tile[ew_head + {1'b0, inv_take}];
    if (inv_take) begin
      inv_slot <= head_slot;
      inv_tile <= head_tile;
    end
    if (inv_done) begin
      rec_done_slot <= inv_slot;
      rec_done_tile <= inv_tile;
    end
  end

  assign rec_done_valid = done_v & done_en;

  // W SEQUENCER
  // The next beat is formed beside the beat queue in a register of its own, and moves to the
  // W pin register unchanged. The W register is loaded only when empty, one beat in two
  // cycles, which carries a tile's eleven beats well inside its 64 input cycles.
  logic         w_v;
  logic         w_fire;
  logic         next_v;
  logic         next_move;
  logic         next_free;
  logic         next_entry;
  logic [5:0]   next_lane;
  logic [4:0]   next_value;
  logic [511:0] next_data;
  logic         next_last;
  logic [15:0]  plan_head;
  logic         plan_entry;
  logic [3:0]   plan_len;
  logic [3:0]   w_beat;
  logic         w_take;
  logic         w_last_beat;

  assign axi_wvalid = w_v & w_en;
  assign w_fire = w_v & axi_wready;
  assign next_move = next_v & !w_v;
  assign next_free = !next_v | next_move;
  assign plan_head = plan_mem[plan_rp];
  assign plan_entry = plan_head[15];
  assign plan_len = plan_head[14:11];
  assign w_last_beat = w_beat == plan_len - 4'd1;
  assign w_take = next_free & (plan_count != 3'd0) & (plan_entry | (beat_count != 3'd0));
  assign beat_pop = w_take & !plan_entry;
  assign plan_pop = w_take & (plan_entry | w_last_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_wp <= '0;
      plan_rp <= '0;
      plan_count <= '0;
      w_beat <= '0;
      next_v <= 1'b0;
      w_v <= 1'b0;
    end else begin
      plan_count <= plan_count_next;
      if (plan_push) begin
        plan_wp <= plan_wp + 2'd1;
      end
      if (plan_pop) begin
        plan_rp <= plan_rp + 2'd1;
        w_beat <= 4'd0;
      end else if (beat_pop) begin
        w_beat <= w_beat + 4'd1;
      end
      if (next_free) begin
        next_v <= w_take;
      end
      if (!w_v) begin
        w_v <= next_v;
      end else if (w_fire) begin
        w_v <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load && plan_room) begin
      plan_mem[plan_wp] <= plan_in;
    end
  end

  logic next_clk;

  fbc_clk_gate u_next_gate (
    .clk     (clk),
    .en      (w_take),
    .test_en (scan_en),
    .gclk    (next_clk)
  );

  // The beat is taken from the queue whatever the plan says, so that the plan's head selects
  // nothing wide. The entry write's lane is formed on the way to the pins.
  always_ff @(posedge next_clk) begin
    next_entry <= plan_entry;
    next_lane <= plan_head[10:5];
    next_value <= plan_head[4:0];
    next_data <= beat_mem[beat_rp];
    next_last <= plan_entry | w_last_beat;
  end

  // W PIN REGISTER
  logic w_clk;

  fbc_clk_gate u_w_gate (
    .clk     (clk),
    .en      (next_move),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    for (int lane = 0; lane < 64; lane++) begin
      if (next_entry) begin
        axi_wdata[8 * lane +: 8] <= (next_lane == 6'(lane)) ? {3'd0, next_value} : 8'd0;
        axi_wstrb[lane] <= next_lane == 6'(lane);
      end else begin
        axi_wdata[8 * lane +: 8] <= next_data[8 * lane +: 8];
        axi_wstrb[lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wlast <= 1'b0;
    end else if (next_move) begin
      axi_wlast <= next_last;
    end
  end

endmodule
