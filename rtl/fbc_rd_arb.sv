// AXI read address arbiter: first reads, length-table fills and paced continuation reads.
module fbc_rd_arb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_en,
  input  logic             scan_en,

  // FIRST READS
  input  logic             hit_push,
  input  logic [1:0]       hit_slice,
  input  logic [33:0]      hit_addr,
  input  logic [4:0]       hit_ring,
  output logic             hit_room,
  input  logic [3:0]       fr_push,
  input  logic [3:0][33:0] fr_addr,
  input  logic [3:0][4:0]  fr_ring,
  output logic [3:0]       fr_busy,

  // CONTINUATION READS
  input  logic [3:0]       cont_push,
  input  logic [3:0][33:0] cont_addr,      // held tile's address; a fresh hit's is hit_addr
  input  logic [3:0]       cont_fresh,
  input  logic [3:0][5:0]  cont_ring,      // allocation number of the tile's first beat
  input  logic [3:0][3:0]  cont_beats,
  input  logic [3:0][5:0]  ring_freed,     // beats freed per slice, modulo 64
  input  logic [3:0]       first_soon,     // a first read of the slice may come within a few cycles

  // LENGTH-TABLE FILLS
  input  logic             fill_req_valid,
  input  logic [33:0]      fill_req_addr,
  input  logic [1:0]       fill_req_id,
  input  logic             fill_req_half,
  output logic             fill_req_ready,

  // AXI READ ADDRESS
  output logic             axi_arvalid,
  input  logic             axi_arready,
  output logic [2:0]       axi_arid,
  output logic [39:0]      axi_araddr,

  // RING ADDRESSES IN ISSUE ORDER
  output logic [3:0]       ring_ready,
  output logic [3:0][4:0]  ring_head,
  input  logic [3:0]       ring_pop,
  output logic             fillq_ready,
  output logic [1:0]       fillq_id,
  output logic             fillq_half,
  input  logic             fillq_pop
);

  localparam logic [2:0] FILL_ID = 3'd4;

  // FIRST-READ SLOTS
  logic             hit_v;
  logic [1:0]       hit_slice_q;
  logic [33:0]      hit_addr_q;
  logic [4:0]       hit_ring_q;
  logic [3:0]       first_v;
  logic [3:0][33:0] first_addr;
  logic [3:0][4:0]  first_ring;

  // CONTINUATION QUEUES
  logic [33:0]      cq_addr  [4][8];
  logic [5:0]       cq_ring  [4][8];
  logic [3:0]       cq_beats [4][8];
  logic [3:0][3:0]  cq_count;
  logic [3:0][2:0]  cq_head;
  logic [3:0][2:0]  cq_tail;
  logic [3:0][3:0]  next_beat;
  logic [3:0]       cont_v;
  logic [3:0][33:0] cont_addr_q;
  logic [3:0][5:0]  cont_ring_q;
  logic [3:0][5:0]  cont_ahead;   // beats of the read's position beyond the last beat freed

  // PACING
  // busy mirrors the fan-out's model of each slice's beat registers, on AR handshakes: with
  // a memory that keeps each ID's spacing, a continuation read finds the slice's registers
  // empty. First reads are not paced, and a slice can get one in each of several cycles in a
  // row, so its count can reach 43.
  logic [3:0][2:0]  queued;       // reads of this slice past the arbitration register, not yet seen at the handshake
  logic [3:0][5:0]  busy;         // cycles of beat writing ahead, as seen at the AR port

  // FILL SLOT
  logic             fill_v;
  logic [33:0]      fill_addr;
  logic [1:0]       fill_id;
  logic             fill_half;

  // ARBITRATION REGISTER
  // The grant is registered beside the arbiter and crosses to the south edge in a cycle of
  // its own. It moves on whenever the pins' skid register is free.
  logic             arb_v;
  logic             arb_new;      // loaded at the last edge: its ring address is queued now
  logic [2:0]       arb_id;
  logic [33:0]      arb_addr;
  logic [4:0]       arb_ring;
  logic [3:0]       rq_push;      // a read of this slice entered the arbitration register
  logic             arb_room;
  logic             arb_move;

  // AR REGISTER AND SKID
  // axi_arready reaches only the enables of these two registers. The handshake is seen by
  // the rest of the arbiter a cycle later, through the pin registers below.
  logic             ar_v;
  logic [2:0]       ar_id;
  logic [33:0]      ar_addr;
  logic             ar_fire;
  logic             ar_free;
  logic             skid_v;
  logic [2:0]       skid_id;
  logic [33:0]      skid_addr;
  logic             ready_q;
  logic             shown_v;
  logic [2:0]       shown_id;
  logic             fired;

  assign axi_arvalid = ar_v & port_en;
  assign axi_arid = ar_id;
  assign axi_araddr = {ar_addr, 6'd0};
  assign ar_fire = ar_v & axi_arready;
  assign ar_free = !ar_v | ar_fire;
  assign arb_move = arb_v & !skid_v;
  assign arb_room = !arb_v | !skid_v;
  assign fired = shown_v & ready_q;

  // ARBITRATION
  // A hit's first read goes first, so that it reaches the pins a fixed number of cycles after
  // its request. Other first reads follow, then the fill, then continuations.
  logic [1:0]  first_rr;
  logic [1:0]  cont_rr;
  logic [3:0]  cont_ok;
  logic        grant_hit;
  logic        any_first;
  logic [1:0]  first_pick;
  logic        any_cont;
  logic [1:0]  cont_pick;
  logic [3:0]  grant_first;
  logic [3:0]  grant_cont;
  logic        grant_fill;
  logic        grant_any;
  logic [2:0]  grant_id;
  logic [33:0] grant_addr;
  logic [4:0]  grant_ring;
  logic        push;

  // A tile can be given ring beats that an older tile of its slice still holds, so a
  // continuation read waits until its beat has been freed.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cont_ahead[k] = cont_ring_q[k] - ring_freed[k];
      cont_ok[k] = cont_v[k] & (queued[k] == 3'd0) & !rq_push[k] & (busy[k] <= 6'd3) & !cont_ahead[k][5]
                 & !first_soon[k];
    end
  end

  always_comb begin
    any_first = 1'b0;
    first_pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (first_v[2'(first_rr + 2'(i))]) begin
        any_first = 1'b1;
        first_pick = first_rr + 2'(i);
      end
    end
    any_cont = 1'b0;
    cont_pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (cont_ok[2'(cont_rr + 2'(i))]) begin
        any_cont = 1'b1;
        cont_pick = cont_rr + 2'(i);
      end
    end
  end

  always_comb begin
    grant_hit = 1'b0;
    grant_first = '0;
    grant_cont = '0;
    grant_fill = 1'b0;
    grant_id = {1'b0, first_pick};
    grant_addr = first_addr[first_pick];
    grant_ring = first_ring[first_pick];
    if (hit_v) begin
      grant_hit = arb_room;
      grant_id = {1'b0, hit_slice_q};
      grant_addr = hit_addr_q;
      grant_ring = hit_ring_q;
    end else if (any_first) begin
      grant_first[first_pick] = arb_room;
    end else if (fill_v) begin
      grant_fill = arb_room;
      grant_id = FILL_ID;
      grant_addr = fill_addr;
      grant_ring = {2'd0, fill_id, fill_half};
    end else if (any_cont) begin
      grant_cont[cont_pick] = arb_room;
      grant_id = {1'b0, cont_pick};
      grant_addr = cont_addr_q[cont_pick];
      grant_ring = cont_ring_q[cont_pick][4:0];
    end
    grant_any = hit_v | any_first | fill_v | any_cont;
  end

  assign push = arb_room & grant_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arb_v <= 1'b0;
      arb_new <= 1'b0;
      ar_v <= 1'b0;
      skid_v <= 1'b0;
      first_rr <= 2'd0;
      cont_rr <= 2'd0;
    end else begin
      if (arb_room) begin
        arb_v <= grant_any;
      end
      arb_new <= push;
      if (ar_free) begin
        ar_v <= skid_v | arb_move;
        skid_v <= skid_v & arb_move;
      end else begin
        skid_v <= skid_v | arb_move;
      end
      if (|grant_first) begin
        first_rr <= first_pick + 2'd1;
      end
      if (|grant_cont) begin
        cont_rr <= cont_pick + 2'd1;
      end
    end
  end

  logic arb_clk;
  logic ar_clk;
  logic skid_clk;

  fbc_clk_gate u_arb_gate (
    .clk     (clk),
    .en      (push),
    .test_en (scan_en),
    .gclk    (arb_clk)
  );

  fbc_clk_gate u_ar_gate (
    .clk     (clk),
    .en      (ar_free),
    .test_en (scan_en),
    .gclk    (ar_clk)
  );

  fbc_clk_gate u_skid_gate (
    .clk     (clk),
    .en      (arb_move && !ar_free),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge arb_clk) begin
    arb_id <= grant_id;
    arb_addr <= grant_addr;
    arb_ring <= grant_ring;
  end

  always_ff @(posedge ar_clk) begin
    ar_id <= skid_v ? skid_id : arb_id;
    ar_addr <= skid_v ? skid_addr : arb_addr;
  end

  always_ff @(posedge skid_clk) begin
    skid_id <= arb_id;
    skid_addr <= arb_addr;
  end

  // HANDSHAKE SEEN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      shown_v <= 1'b0;
    end else begin
      ready_q <= axi_arready;
      shown_v <= ar_v;
    end
  end

  always_ff @(posedge clk) begin
    shown_id <= ar_id;
  end

  // FIRST-READ SLOTS
  assign fr_busy = first_v;
  assign hit_room = !hit_v | arb_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_v <= 1'b0;
      first_v <= '0;
    end else begin
      if (hit_push) begin
        hit_v <= 1'b1;
      end else if (grant_hit) begin
        hit_v <= 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        if (fr_push[k]) begin
          first_v[k] <= 1'b1;
        end else if (grant_first[k]) begin
          first_v[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit_push) begin
      hit_slice_q <= hit_slice;
      hit_addr_q <= hit_addr;
      hit_ring_q <= hit_ring;
    end
    for (int k = 0; k < 4; k++) begin
      if (fr_push[k]) begin
        first_addr[k] <= fr_addr[k];
        first_ring[k] <= fr_ring[k];
      end
    end
  end

  // CONTINUATION QUEUES
  // Tiles enter through a register, since their address comes straight from the final adder
  // of a hit. The hit's address and the held tile's address are both registered, and the
  // choice between them is made from a register on the way into the queue, so that the late
  // hit decision reaches only clock gates and flags. The oldest queued tile moves to registers
  // of its own, and the upper address bits are incremented there once, so that each read adds
  // only the beat to the low four bits.
  logic [3:0]       in_v;
  logic [3:0]       in_fresh;
  logic [33:0]      in_hit_addr;
  logic [3:0][33:0] in_addr;
  logic [3:0][5:0]  in_ring;
  logic [3:0][3:0]  in_beats;
  logic [3:0]       cq_pop;
  logic [3:0]       cur_v;
  logic [3:0]       cur_ready;
  logic [3:0][33:0] cur_addr;
  logic [3:0][29:0] cur_upper;    // cur_addr[33:4] + 1
  logic [3:0][5:0]  cur_ring;
  logic [3:0][3:0]  cur_beats;
  logic [3:0]       cont_load;
  logic [3:0]       cur_last;
  logic [3:0][4:0]  low_sum;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cq_pop[k] = (cq_count[k] != 4'd0) & !cur_v[k];
      cont_load[k] = cur_v[k] & cur_ready[k] & !cont_v[k];
      cur_last[k] = next_beat[k] == cur_beats[k] - 4'd1;
      low_sum[k] = {1'b0, cur_addr[k][3:0]} + {1'b0, next_beat[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_v <= '0;
      cq_count <= '0;
      cq_head <= '0;
      cq_tail <= '0;
      cur_v <= '0;
      cur_ready <= '0;
      cont_v <= '0;
      for (int k = 0; k < 4; k++) begin
        next_beat[k] <= 4'd1;
      end
    end else begin
      in_v <= cont_push;
      for (int k = 0; k < 4; k++) begin
        cq_count[k] <= cq_count[k] + {3'd0, in_v[k]} - {3'd0, cq_pop[k]};
        if (in_v[k]) begin
          cq_tail[k] <= cq_tail[k] + 3'd1;
        end
        if (cq_pop[k]) begin
          cq_head[k] <= cq_head[k] + 3'd1;
          cur_v[k] <= 1'b1;
        end else if (cont_load[k] && cur_last[k]) begin
          cur_v[k] <= 1'b0;
        end
        cur_ready[k] <= cur_v[k] & !cq_pop[k] & !(cont_load[k] & cur_last[k]);
        if (cont_load[k]) begin
          next_beat[k] <= cur_last[k] ? 4'd1 : next_beat[k] + 4'd1;
        end
        if (cont_load[k]) begin
          cont_v[k] <= 1'b1;
        end else if (grant_cont[k]) begin
          cont_v[k] <= 1'b0;
        end
      end
    end
  end

  logic in_hit_clk;

  fbc_clk_gate u_in_hit_gate (
    .clk     (clk),
    .en      (|(cont_push & cont_fresh)),
    .test_en (scan_en),
    .gclk    (in_hit_clk)
  );

  always_ff @(posedge in_hit_clk) begin
    in_hit_addr <= hit_addr;
  end

  generate
    for (genvar k = 0; k < 4; k++) begin : g_in
      logic in_clk;

      fbc_clk_gate u_in_gate (
        .clk     (clk),
        .en      (cont_push[k]),
        .test_en (scan_en),
        .gclk    (in_clk)
      );

      always_ff @(posedge in_clk) begin
        in_fresh[k] <= cont_fresh[k];
        in_addr[k] <= cont_addr[k];
        in_ring[k] <= cont_ring[k];
        in_beats[k] <= cont_beats[k];
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (in_v[k]) begin
        cq_addr[k][cq_tail[k]] <= in_fresh[k] ? in_hit_addr : in_addr[k];
        cq_ring[k][cq_tail[k]] <= in_ring[k];
        cq_beats[k][cq_tail[k]] <= in_beats[k];
      end
      if (cq_pop[k]) begin
        cur_addr[k] <= cq_addr[k][cq_head[k]];
        cur_ring[k] <= cq_ring[k][cq_head[k]];
        cur_beats[k] <= cq_beats[k][cq_head[k]];
      end
      cur_upper[k] <= cur_addr[k][33:4] + 30'd1;
      if (cont_load[k]) begin
        cont_addr_q[k] <= {low_sum[k][4] ? cur_upper[k] : cur_addr[k][33:4], low_sum[k][3:0]};
        cont_ring_q[k] <= cur_ring[k] + {2'd0, next_beat[k]};
      end
    end
  end

  // PACING
  // The handshake is seen a cycle late, so busy starts a cycle late too, and a continuation
  // read may be granted at 3 instead of 1. The grant also reaches the pins a cycle later
  // than the AR register alone would, so the spacing at the handshakes is unchanged.
  logic [3:0][5:0] busy_idle;
  logic [3:0][5:0] busy_taken;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      busy_idle[k] = busy[k] - {5'd0, busy[k] != 6'd0};
      busy_taken[k] = (busy[k] > 6'd59) ? 6'd63 : busy_idle[k] + 6'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      busy <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        busy[k] <= (fired && shown_id == 3'(k)) ? busy_taken[k] : busy_idle[k];
        queued[k] <= queued[k] + {2'd0, rq_push[k]} - {2'd0, fired && shown_id == 3'(k)};
      end
    end
  end

  // FILL SLOT
  assign fill_req_ready = !fill_v;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_v <= 1'b0;
    end else if (fill_req_valid && fill_req_ready) begin
      fill_v <= 1'b1;
    end else if (grant_fill) begin
      fill_v <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_req_valid && fill_req_ready) begin
      fill_addr <= fill_req_addr;
      fill_id <= fill_req_id;
      fill_half <= fill_req_half;
    end
  end

  // RING ADDRESS QUEUES
  // One entry per read, in grant order, which is also its AR order. The entry is written two
  // cycles after the grant, from registers, so that the arbitration decision reaches none of
  // the queues and the arbitration register can stay beside the arbiter. The beat comes back
  // no earlier than a cycle after the AR handshake, which is later still. A slice has at most
  // RING_BEATS reads outstanding, because every read fills a ring beat that stays allocated
  // until the slice frees its tile.
  logic [4:0]      rq_mem [4][32];
  logic [3:0][4:0] rq_wp;
  logic [3:0][4:0] rq_rp;
  logic [3:0][5:0] rq_count;
  logic [3:0]      rq_write;
  logic [4:0]      rq_ring;
  logic            fq_push;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rq_push[k] = arb_new & (arb_id == 3'(k));
      ring_ready[k] = rq_count[k] != 6'd0;
      ring_head[k] = rq_mem[k][rq_rp[k]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_write <= '0;
      fq_push <= 1'b0;
    end else begin
      rq_write <= rq_push;
      fq_push <= arb_new & (arb_id == FILL_ID);
    end
  end

  always_ff @(posedge clk) begin
    rq_ring <= arb_ring;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_wp <= '0;
      rq_rp <= '0;
      rq_count <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        rq_count[k] <= rq_count[k] + {5'd0, rq_write[k]} - {5'd0, ring_pop[k]};
        if (rq_write[k]) begin
          rq_wp[k] <= rq_wp[k] + 5'd1;
        end
        if (ring_pop[k]) begin
          rq_rp[k] <= rq_rp[k] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rq_write[k]) begin
        rq_mem[k][rq_wp[k]] <= rq_ring;
      end
    end
  end

  // FILL QUEUE
  logic [2:0] fq_mem [4];
  logic [1:0] fq_wp;
  logic [1:0] fq_rp;
  logic [2:0] fq_count;

  assign fillq_ready = fq_count != 3'd0;
  assign {fillq_id, fillq_half} = fq_mem[fq_rp];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fq_wp <= '0;
      fq_rp <= '0;
      fq_count <= '0;
    end else begin
      fq_count <= fq_count + {2'd0, fq_push} - {2'd0, fillq_pop};
      if (fq_push) begin
        fq_wp <= fq_wp + 2'd1;
      end
      if (fillq_pop) begin
        fq_rp <= fq_rp + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fq_push) begin
      fq_mem[fq_wp] <= rq_ring[2:0];
    end
  end

endmodule
