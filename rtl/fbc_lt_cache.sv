// Length-table cache: two ways of tags and entries in SRAM, valid and LRU bits in flip-flops.
module fbc_lt_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_apply,

  // LOOKUP
  input  logic         lk_valid,
  input  logic [7:0]   lk_set,
  input  logic [7:0]   lk_tag,
  input  logic [4:0]   lk_index,
  input  logic         lk_peek,     // served only when nothing else needs the SRAMs
  output logic         res_hit,     // two cycles after lk_valid
  output logic [4:0]   res_entry,

  // INSTALL
  input  logic         ins_valid,
  input  logic [7:0]   ins_set,
  input  logic [7:0]   ins_tag,
  input  logic [159:0] ins_entries,
  output logic         ins_ready,

  // PROBE
  input  logic         pr_valid,
  input  logic [7:0]   pr_set,
  input  logic [7:0]   pr_tag,
  output logic         pr_ready,    // the probe reads the SRAM in this cycle
  output logic         pr_hit,      // two cycles after pr_ready

  // INVALIDATION
  input  logic         inv_valid,
  input  logic [7:0]   inv_set,
  input  logic [7:0]   inv_tag,
  output logic         inv_ready,

  // SRAM WAYS
  output logic [1:0]   sram_ce,
  output logic [1:0]   sram_we,
  output logic [7:0]   sram_addr,
  output logic [255:0] sram_wdata,
  input  logic [255:0] sram_rdata0,
  input  logic [255:0] sram_rdata1
);

  logic [255:0] valid0;
  logic [255:0] valid1;
  logic [255:0] lru;          // way to replace next

  logic         look_v;
  logic [7:0]   look_set;
  logic [15:0]  look_row;     // look_set[7:4], one-hot
  logic [15:0]  look_col;     // look_set[3:0], one-hot
  logic [7:0]   look_tag;
  logic [4:0]   look_index;

  logic         inv_cmp;      // invalidation read done, tags on the SRAM outputs
  logic [7:0]   inv_set_q;
  logic [7:0]   inv_tag_q;

  logic         inv_read;
  logic         lookup;       // a taken request's lookup
  logic         peek_read;
  logic         probe_read;
  logic         probe_v;      // probe read done, tags on the SRAM outputs
  logic [15:0]  probe_row;
  logic [15:0]  probe_col;
  logic [7:0]   probe_tag;
  logic         install;
  logic         victim;
  logic         hit0;
  logic         hit1;
  logic [4:0]   entry0;
  logic [4:0]   entry1;
  logic         clear0;
  logic         clear1;

  // SRAM PORT
  // Lookups go first, then the invalidation read, then probes, then installs, and a waiting
  // request's look last: it gives way to any of them that waits. No install starts in the
  // invalidation's compare cycle, so the way that it clears still holds the tag it compared,
  // nor in a lookup's or a probe's compare cycle, nor while a probe waits. A look that gives
  // way reads as a miss. The way to replace is read in three steps from the held
  // install request (set decode, bit read, victim), and an install waits whenever that set's
  // valid or LRU bits have changed or are about to change after the bit read.
  logic       victim_next;
  logic       victim_ok;
  logic       set_touched;
  logic       touched_q;
  logic       ins_seen;
  logic       ins_seen2;
  logic [15:0] ins_row;       // ins_set[7:4], one-hot
  logic [15:0] ins_col;       // ins_set[3:0], one-hot
  logic       set_valid0;
  logic       set_valid1;
  logic       set_lru;
  logic       lru_v;          // a hit's LRU update, written a cycle after the compare
  logic [7:0] lru_set;
  logic       lru_way;
  logic       clear_v;        // an invalidation's valid update, written a cycle after the compare
  logic [1:0] clear_way;
  logic [7:0] clear_set;

  assign lookup = lk_valid & !lk_peek;
  assign inv_read = inv_valid & !inv_cmp & !lookup;
  assign pr_ready = !lookup & !inv_read;
  assign probe_read = pr_valid & pr_ready;
  assign peek_read = lk_valid & lk_peek & !inv_valid & !inv_cmp & !pr_valid & !ins_valid;
  assign ins_ready = !lookup & !peek_read & !look_v & !inv_valid & !inv_cmp & !pr_valid & !probe_v & victim_ok;
  assign install = ins_valid & ins_ready;

  always_comb begin
    if (!set_valid0) begin
      victim_next = 1'b0;
    end else if (!set_valid1) begin
      victim_next = 1'b1;
    end else begin
      victim_next = set_lru;
    end
  end

  // Any lookup or invalidation compare on the set counts as a change, hit or not, so that no
  // SRAM output reaches these registers.
  assign set_touched = install
                     | (look_v & (look_set == ins_set))
                     | (lru_v & (lru_set == ins_set))
                     | (inv_cmp & (inv_set_q == ins_set))
                     | (clear_v & (clear_set == ins_set));

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_apply) begin
      victim_ok <= 1'b0;
      touched_q <= 1'b0;
      ins_seen <= 1'b0;
      ins_seen2 <= 1'b0;
    end else begin
      victim_ok <= ins_valid & ins_seen & ins_seen2 & !set_touched & !touched_q;
      touched_q <= set_touched;
      ins_seen <= ins_valid;
      ins_seen2 <= ins_seen;
    end
  end

  // The set is decoded into a row and a column first, so that the bit read is an AND-OR of
  // registers beside the valid and LRU bits.
  function automatic logic read_set(input logic [255:0] bits, input logic [15:0] row, input logic [15:0] col);
    logic [15:0] row_bits;
    for (int r = 0; r < 16; r++) begin
      row_bits[r] = |(bits[16 * r +: 16] & col);
    end
    return |(row_bits & row);
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      ins_row[i] <= ins_set[7:4] == 4'(i);
      ins_col[i] <= ins_set[3:0] == 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    set_valid0 <= read_set(valid0, ins_row, ins_col);
    set_valid1 <= read_set(valid1, ins_row, ins_col);
    set_lru <= read_set(lru, ins_row, ins_col);
    victim <= victim_next;
  end

  always_comb begin
    sram_ce = 2'b00;
    sram_we = 2'b00;
    sram_addr = ins_set;
    if (lookup || peek_read) begin
      sram_ce = 2'b11;
      sram_addr = lk_set;
    end else if (inv_read) begin
      sram_ce = 2'b11;
      sram_addr = inv_set;
    end else if (probe_read) begin
      sram_ce = 2'b11;
      sram_addr = pr_set;
    end else if (install) begin
      sram_ce = victim ? 2'b10 : 2'b01;
      sram_we = sram_ce;
    end
  end

  assign sram_wdata = {88'd0, ins_entries, ins_tag};

  // LOOKUP STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_v <= 1'b0;
    end else begin
      look_v <= lookup | peek_read;
    end
  end

  always_ff @(posedge clk) begin
    look_set <= lk_set;
    look_tag <= lk_tag;
    look_index <= lk_index;
    for (int i = 0; i < 16; i++) begin
      look_row[i] <= lk_set[7:4] == 4'(i);
      look_col[i] <= lk_set[3:0] == 4'(i);
    end
  end

  // TAG COMPARE
  // The valid bits are read here, in the compare cycle, beside the SRAM access, through the
  // set decoded on the way in.
  assign hit0 = look_v & read_set(valid0, look_row, look_col) & (sram_rdata0[7:0] == look_tag);
  assign hit1 = look_v & read_set(valid1, look_row, look_col) & (sram_rdata1[7:0] == look_tag);
  assign entry0 = sram_rdata0[8 + 5 * look_index +: 5];
  assign entry1 = sram_rdata1[8 + 5 * look_index +: 5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_hit <= 1'b0;
    end else begin
      res_hit <= hit0 | hit1;
    end
  end

  always_ff @(posedge clk) begin
    res_entry <= hit0 ? entry0 : entry1;
  end

  // PROBE
  // A probe only asks whether the line is held. It leaves the LRU bits as they are.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_v <= 1'b0;
      pr_hit <= 1'b0;
    end else begin
      probe_v <= probe_read;
      pr_hit <= probe_v & ((read_set(valid0, probe_row, probe_col) & (sram_rdata0[7:0] == probe_tag))
                         | (read_set(valid1, probe_row, probe_col) & (sram_rdata1[7:0] == probe_tag)));
    end
  end

  always_ff @(posedge clk) begin
    if (probe_read) begin
      probe_tag <= pr_tag;
      for (int i = 0; i < 16; i++) begin
        probe_row[i] <= pr_set[7:4] == 4'(i);
        probe_col[i] <= pr_set[3:0] == 4'(i);
      end
    end
  end

  // INVALIDATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_cmp <= 1'b0;
    end else begin
      inv_cmp <= inv_read;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_read) begin
      inv_set_q <= inv_set;
      inv_tag_q <= inv_tag;
    end
  end

  assign inv_ready = inv_cmp;
  assign clear0 = inv_cmp & (sram_rdata0[7:0] == inv_tag_q);
  assign clear1 = inv_cmp & (sram_rdata1[7:0] == inv_tag_q);

  // VALID AND LRU BITS
  // The invalidation's clear is registered first, like the LRU update, so that the SRAM
  // output reaches only these few registers. rec_done follows a cycle later than the clear
  // takes effect, so no request after it can see the line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_v <= 1'b0;
    end else begin
      clear_v <= clear0 | clear1;
    end
  end

  always_ff @(posedge clk) begin
    clear_way <= {clear1, clear0};
    clear_set <= inv_set_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_apply) begin
      valid0 <= '0;
      valid1 <= '0;
    end else begin
      if (install && !victim) begin
        valid0[ins_set] <= 1'b1;
      end
      if (install && victim) begin
        valid1[ins_set] <= 1'b1;
      end
      if (clear_v && clear_way[0]) begin
        valid0[clear_set] <= 1'b0;
      end
      if (clear_v && clear_way[1]) begin
        valid1[clear_set] <= 1'b0;
      end
    end
  end

  // A hit's LRU update is registered first, so that the SRAM output reaches only the hit
  // register. An install and a pending update never meet on one set, since the install
  // waits for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru_v <= 1'b0;
    end else begin
      lru_v <= hit0 | hit1;
    end
  end

  always_ff @(posedge clk) begin
    lru_set <= look_set;
    lru_way <= hit0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      if (lru_v) begin
        lru[lru_set] <= lru_way;
      end
      if (install) begin
        lru[ins_set] <= !victim;
      end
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

  // The SRAM outputs stay those of the last read through every compare cycle.
  compare_held: assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
    (look_v || inv_cmp || probe_v) |-> !(|sram_we));

  probe_behind_lookup: assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
    lookup |-> !probe_read && (sram_addr == lk_set));

endmodule
