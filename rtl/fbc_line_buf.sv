// Line buffer: two tiles of 16-bit sample slots on four SRAMs, written by rows and read in raster order.
module fbc_line_buf
  import fbc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // ROW WORDS
  input  logic [ROWS-1:0] row_pend,
  input  logic [2:0]      row_index [ROWS],
  input  logic [3:0]      row_word [ROWS],
  input  logic [ROWS-1:0] row_slot,
  input  logic [39:0]     row_data [ROWS],

  // RETURN READS
  input  logic            rd_en,
  input  logic [5:0]      rd_addr,        // slot, row, word pair
  output logic [159:0]    rd_samples,     // 16 samples, valid the cycle after rd_en
  output logic [31:0]     half_ready,     // slot, row, half
  input  logic            slot_clear,
  input  logic            slot_clear_id
);

  logic checks_armed;  // the register files' checks follow this block's own

  // WRITE ROUTING
  // Word w of a row goes to SRAM w mod 4. Units that finish a word in the same step always
  // target different SRAMs, because their columns differ by 4 to 28 and no bubble can close that gap.
  logic [3:0]  wen;
  logic [5:0]  waddr [4];
  logic [63:0] wdata [4];
  logic [3:0]  take;
  logic [5:0]  pick_addr [4];
  logic [63:0] pick_data [4];
  logic        wdata_gclk [4];
  logic [63:0] rd_word [4];

  logic [ROWS-1:0] bank_hits [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int r = 0; r < ROWS; r++) begin
        bank_hits[j][r] = row_pend[r] && (row_word[r][1:0] == 2'(j));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      take[j] = 1'b0;
      pick_addr[j] = '0;
      pick_data[j] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (row_pend[r] && (row_word[r][1:0] == 2'(j))) begin
          take[j] = 1'b1;
          pick_addr[j] = pick_addr[j] | {row_slot[r], row_index[r], row_word[r][3:2]};
          for (int s = 0; s < 4; s++) begin
            pick_data[j][16 * s +: 16] = pick_data[j][16 * s +: 16] | {6'd0, row_data[r][10 * s +: 10]};
          end
        end
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_bank
    fbc_clk_gate u_wdata_gate (
      .clk     (clk),
      .en      (take[j]),
      .test_en (scan_en),
      .gclk    (wdata_gclk[j])
    );

    logic [5:0]  waddr_reg;
    logic [63:0] wdata_reg;

    always_ff @(posedge wdata_gclk[j]) begin
      waddr_reg <= pick_addr[j];
      wdata_reg <= pick_data[j];
    end

    assign waddr[j] = waddr_reg;
    assign wdata[j] = wdata_reg;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wen[j] <= 1'b0;
      end else begin
        wen[j] <= take[j];
      end
    end

    fbc_sram_2c64x64 u_lb (
      .clk   (clk),
      .check_enable (checks_armed),
      .wen   (wen[j]),
      .waddr (waddr[j]),
      .wdata (wdata[j]),
      .ren   (rd_en),
      .raddr (rd_addr),
      .rdata (rd_word[j])
    );
  end

  // READ DATA
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < 4; s++) begin
        rd_samples[40 * j + 10 * s +: 10] = rd_word[j][16 * s +: 10];
      end
    end
  end

  // HALF-ROW FLAGS
  // A half row is readable once its last word (word 7 or 15, both in SRAM 3) has been written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_ready <= '0;
    end else begin
      for (int h = 0; h < 32; h++) begin
        if (wen[3] && waddr[3][0] && (waddr[3][5:1] == 5'(h))) begin
          half_ready[h] <= 1'b1;
        end else if (slot_clear && ((h >> 4) == int'(slot_clear_id))) begin
          half_ready[h] <= 1'b0;
        end
      end
    end
  end

  // CHECKS
  // The checks start once this block's reset has been low for eight edges. Before that the
  // state is random, and the reset tree can pass random levels for its first five edges. The
  // mark passes down a chain at each reset edge, and only the checks read it, so synthesis
  // removes the chain. A random or unknown power-up value does not match the mark.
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

  assign checks_armed = rst_n == 1'b1 && reset_mark[RESET_EDGES - 1] == RESET_MARK;

  for (genvar j = 0; j < 4; j++) begin : g_check
    bank_conflict: assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
      $onehot0(bank_hits[j]));
  end

endmodule
