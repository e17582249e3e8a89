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
  output logic         res_hit,     // two cycles after lk_valid
  output logic [4:0]   res_entry,

  // INSTALL
  input  logic         ins_valid,
  input  logic [7:0]   ins_set,
  input  logic [7:0]   ins_tag,
  input  logic [159:0] ins_entries,
  output logic         ins_ready,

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
  logic [7:0]   look_tag;
  logic [4:0]   look_index;
  logic         look_valid0;
  logic         look_valid1;

  logic         inv_cmp;      // invalidation read done, tags on the SRAM outputs
  logic [7:0]   inv_set_q;
  logic [7:0]   inv_tag_q;

  logic         inv_read;
  logic         install;
  logic         victim;
  logic         hit0;
  logic         hit1;
  logic [4:0]   entry0;
  logic [4:0]   entry1;
  logic         clear0;
  logic         clear1;

  // SRAM PORT
  // Lookups go first, then the invalidation read, then installs. No install starts in the
  // invalidation's compare cycle, so the way that it clears still holds the tag it compared,
  // nor in a lookup's compare cycle, so a hit's LRU update is never lost. The way to replace
  // is chosen a cycle ahead from the held install request, and an install waits a cycle more
  // whenever that set's valid or LRU bits have just changed.
  logic victim_next;
  logic victim_ok;
  logic set_touched;

  assign inv_read = inv_valid & !inv_cmp & !lk_valid;
  assign ins_ready = !lk_valid & !look_v & !inv_valid & !inv_cmp & victim_ok;
  assign install = ins_valid & ins_ready;

  always_comb begin
    if (!valid0[ins_set]) begin
      victim_next = 1'b0;
    end else if (!valid1[ins_set]) begin
      victim_next = 1'b1;
    end else begin
      victim_next = lru[ins_set];
    end
  end

  assign set_touched = install
                     | ((hit0 | hit1) & (look_set == ins_set))
                     | ((clear0 | clear1) & (inv_set_q == ins_set));

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_apply) begin
      victim_ok <= 1'b0;
    end else begin
      victim_ok <= ins_valid & !set_touched;
    end
  end

  always_ff @(posedge clk) begin
    victim <= victim_next;
  end

  always_comb begin
    sram_ce = 2'b00;
    sram_we = 2'b00;
    sram_addr = ins_set;
    if (lk_valid) begin
      sram_ce = 2'b11;
      sram_addr = lk_set;
    end else if (inv_read) begin
      sram_ce = 2'b11;
      sram_addr = inv_set;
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
      look_v <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    look_set <= lk_set;
    look_tag <= lk_tag;
    look_index <= lk_index;
    look_valid0 <= valid0[lk_set];
    look_valid1 <= valid1[lk_set];
  end

  // TAG COMPARE
  assign hit0 = look_v & look_valid0 & (sram_rdata0[7:0] == look_tag);
  assign hit1 = look_v & look_valid1 & (sram_rdata1[7:0] == look_tag);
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
      if (clear0) begin
        valid0[inv_set_q] <= 1'b0;
      end
      if (clear1) begin
        valid1[inv_set_q] <= 1'b0;
      end
    end
  end

  // An install in the same cycle as a hit on the same set wins, since its line is the newer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      if (hit0 | hit1) begin
        lru[look_set] <= hit0;
      end
      if (install) begin
        lru[ins_set] <= !victim;
      end
    end
  end

endmodule
