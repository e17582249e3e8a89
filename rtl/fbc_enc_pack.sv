// Packs the codes of one row encoder into 64-bit words for the code buffer.
module fbc_enc_pack
  import fbc_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [15:0]      in_code,
  input  logic [4:0]       in_length,
  input  logic             in_first,
  input  logic             in_last,
  output logic             hold,
  output logic [1:0]       word_valid,   // even and odd words of a row
  output logic [1:0][63:0] word_data,
  output logic [1:0][6:0]  word_address, // half, row, word / 2
  input  logic [1:0]       word_pop,
  output logic             done_valid,
  output logic             done_half,
  output logic [2:0]       done_row,
  output logic [10:0]      done_length
);

  localparam int QUEUE_DEPTH = 2;
  localparam int STEPS = 8 / ROWS;
  localparam int STEP_BITS = (STEPS > 1) ? $clog2(STEPS) : 0;
  localparam int ENTRY_BITS = 68 + STEP_BITS;

  // STAGE 6: BIT POSITION
  logic [5:0]  fill;  // bits in the open word
  logic [10:0] total; // row length so far
  logic [5:0]  fill_base;
  logic [6:0]  fill_sum;
  logic [10:0] total_sum;
  logic [78:0] placed;

  assign fill_base = in_first ? 6'd0 : fill;
  assign fill_sum = {1'b0, fill_base} + {2'b00, in_length};
  assign total_sum = (in_first ? 11'd0 : total) + {6'b0, in_length};
  assign placed = {63'b0, in_code} << fill_base;

  always_ff @(posedge clk) begin
    if (!hold && in_valid) begin
      fill <= fill_sum[5:0];
      total <= total_sum;
    end
  end

  logic        stage_valid;
  logic        stage_cross; // the open word fills up
  logic        stage_rest;  // bits remain after it
  logic        stage_first;
  logic        stage_last;
  logic [10:0] stage_length;
  logic [78:0] stage_bits;
  logic        stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (!hold) begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && in_valid) begin
      stage_cross <= fill_sum[6];
      stage_rest <= fill_sum[5:0] != 6'd0;
      stage_first <= in_first;
      stage_last <= in_last;
      stage_length <= total_sum;
    end
  end

  fbc_clk_gate u_stage_gate (
    .clk     (clk),
    .en      (!hold && in_valid),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_bits <= placed;
  end

  // STAGE 7: WORD ASSEMBLY
  logic [63:0] open_word;
  logic [3:0]  word_index;
  logic [63:0] word_base;
  logic [3:0]  index_base;
  logic [3:0]  index_next;
  logic [63:0] word_low;
  logic [63:0] word_high;
  logic        emit_low;
  logic        emit_high;
  logic        low_odd;
  logic        advance;
  logic        finish;

  assign word_base = stage_first ? 64'd0 : open_word;
  assign index_base = stage_first ? 4'd0 : word_index;
  assign index_next = index_base + 4'd1;
  assign word_low = word_base | stage_bits[63:0];
  assign word_high = {49'b0, stage_bits[78:64]};
  assign emit_low = stage_valid && (stage_cross || stage_last);
  assign emit_high = stage_valid && stage_cross && stage_last && stage_rest;
  assign low_odd = index_base[0];
  assign advance = stage_valid && !hold;
  assign finish = advance && stage_last;

  always_ff @(posedge clk) begin
    if (advance) begin
      open_word <= stage_cross ? word_high : word_low;
      word_index <= index_base + 4'(emit_low) + 4'(emit_high);
    end
  end

  // ROW CURSOR
  // The row and tile half of the words follow from the order in which this encoder takes rows.
  logic       cursor_half;
  logic [2:0] cursor_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_half <= 1'b0;
    end else if (finish && 4'(cursor_row) + 4'(ROWS) >= 4'd8) begin
      cursor_half <= !cursor_half;
    end
  end

  // WORD QUEUES
  logic [1:0]                  queue_push;
  logic [1:0][ENTRY_BITS-1:0]  queue_in;
  logic [1:0][ENTRY_BITS-1:0]  queue_head;
  logic [1:0][1:0]             queue_count;
  logic [1:0][2:0]             head_row;

  for (genvar q = 0; q < 2; q++) begin : g_queue
    wire is_low = low_odd == (q == 1);
    wire [2:0] pair = is_low ? index_base[3:1] : index_next[3:1];

    assign queue_push[q] = advance && (is_low ? emit_low : emit_high);

    if (STEPS > 1) begin : g_step
      assign queue_in[q] = {STEP_BITS'(cursor_row / ROWS), cursor_half, pair, is_low ? word_low : word_high};
      assign head_row[q] = 3'(INDEX) + 3'(ROWS) * 3'(queue_head[q][ENTRY_BITS-1 -: STEP_BITS]);
    end else begin : g_fixed
      assign queue_in[q] = {cursor_half, pair, is_low ? word_low : word_high};
      assign head_row[q] = 3'(INDEX);
    end

    fbc_enc_fifo #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (QUEUE_DEPTH),
      .GATED (1'b1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (queue_push[q]),
      .push_data (queue_in[q]),
      .pop       (word_pop[q]),
      .head      (queue_head[q]),
      .count     (queue_count[q])
    );

    assign word_valid[q] = queue_count[q] != 2'd0;
    assign word_data[q] = queue_head[q][63:0];
    assign word_address[q] = {queue_head[q][67], head_row[q], queue_head[q][66:64]};
  end

  if (STEPS > 1) begin : g_cursor_step
    logic [STEP_BITS-1:0] step;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        step <= '0;
      end else if (finish) begin
        step <= (step == STEP_BITS'(STEPS - 1)) ? '0 : step + 1'b1;
      end
    end

    assign cursor_row = 3'(INDEX) + 3'(ROWS) * 3'(step);
  end else begin : g_cursor_fixed
    assign cursor_row = 3'(INDEX);
  end

  // FINISHED ROW
  // A row is complete once every word queued ahead of its end has been written.
  logic [1:0][1:0] words_left;
  logic            pending;
  logic            pending_next;

  always_comb begin
    pending_next = pending;
    if (finish) begin
      pending_next = 1'b1;
    end else if (pending && words_left == '0) begin
      pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      pending <= pending_next;
      done_valid <= pending && !pending_next;
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_left
    always_ff @(posedge clk) begin
      if (finish) begin
        words_left[q] <= queue_count[q] + 2'(queue_push[q]) - 2'(word_pop[q]);
      end else if (word_pop[q] && words_left[q] != 2'd0) begin
        words_left[q] <= words_left[q] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      done_half <= cursor_half;
      done_length <= stage_length;
    end
  end

  if (STEPS > 1) begin : g_done_rows
    always_ff @(posedge clk) begin
      if (finish) begin
        done_row <= cursor_row;
      end
    end
  end else begin : g_done_row
    assign done_row = 3'(INDEX);
  end

  // STALL
  // The stall is registered, so it is decided one cycle ahead from the sample that will sit in
  // stage 7 and from the queue counts without this cycle's writes. It may stall one cycle more
  // than needed when a queue drains in that cycle.
  logic next_valid;
  logic next_emit;
  logic next_last;
  logic next_full;

  assign next_valid = hold ? stage_valid : in_valid;
  assign next_emit = hold ? (stage_cross || stage_last) : (fill_sum[6] || in_last);
  assign next_last = hold ? stage_last : in_last;
  // A word pushed in this cycle is counted against both queues, which keeps the queue of
  // the word out of the stall path.
  assign next_full = queue_count[0] == 2'(QUEUE_DEPTH) || queue_count[1] == 2'(QUEUE_DEPTH) ||
                     (advance && emit_low && (queue_count[0] != 2'd0 || queue_count[1] != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= next_valid && ((next_emit && next_full) || (next_last && pending_next));
    end
  end

endmodule
