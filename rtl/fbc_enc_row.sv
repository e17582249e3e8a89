// Row encoder: codes one row of a tile at one sample a cycle.
module fbc_enc_row
  import fbc_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       read_turn,      // encoder that owns this cycle's buffer read
  input  logic [2:0]       arrive_sequence,
  input  logic [3:0]       arrive_rows,    // rows of that tile in the buffer
  output logic             request,
  output logic [7:0]       request_word,
  output logic [1:0]       request_offset,
  input  logic             beat_valid,
  input  logic [2:0]       beat_encoder,
  input  logic [79:0]      beat_data,
  input  logic             above_push,
  input  logic [9:0]       above_sample,
  output logic             above_full,
  output logic             below_push,
  output logic [9:0]       below_sample,
  input  logic             below_full,
  output logic [1:0]       word_valid,
  output logic [1:0][63:0] word_data,
  output logic [1:0][6:0]  word_address,
  input  logic [1:0]       word_pop,
  output logic             done_valid,
  output logic             done_half,
  output logic [2:0]       done_row,
  output logic [10:0]      done_length
);

  localparam int SUPPLY_DEPTH = 3;
  localparam bit HAS_ABOVE = (INDEX > 0) || (ROWS < 8);
  // The first encoder takes row ROWS after finishing row 0, so it holds a whole row from above.
  localparam int ABOVE_DEPTH = (INDEX == 0) ? 64 : 4;

  function automatic logic [7:0] row_base(input logic [1:0] slot, input logic [2:0] row);
    return 8'(slot) * 8'd80 + 8'(row) * 8'd10;
  endfunction

  // BEAT REQUESTS
  logic [2:0] request_sequence;
  logic [1:0] request_slot;
  logic [2:0] request_row;
  logic [2:0] request_beat;
  logic [2:0] request_lag;
  logic       arrived;
  logic [1:0] in_flight;
  logic [1:0] supply_count;
  logic       grant;
  logic       delivered;
  logic [2:0] next_row;
  logic [1:0] next_slot;
  logic       next_tile;

  // An encoder is at most one tile ahead of the buffer writes and at most three behind, when the
  // writer has finished two more tiles and waits at the start of a third.
  assign request_lag = request_sequence - arrive_sequence;
  assign arrived = (request_lag[2] && request_lag[1:0] != 2'd0) ||
                   (request_lag == 3'd0 && arrive_rows > {1'b0, request_row});
  assign request = arrived && ({1'b0, supply_count} + {1'b0, in_flight} < 3'(SUPPLY_DEPTH));
  assign request_offset = request_beat[1:0];
  assign grant = request && read_turn == 3'(INDEX);
  assign delivered = beat_valid && beat_encoder == 3'(INDEX);

  assign next_tile = 4'(request_row) + 4'(ROWS) >= 4'd8;
  assign next_row = next_tile ? 3'(INDEX) : request_row + 3'(ROWS);
  assign next_slot = !next_tile ? request_slot : (request_slot == 2'd2) ? 2'd0 : request_slot + 2'd1;

  if (ROWS < 8) begin : g_request_rows
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_row <= 3'(INDEX);
      end else if (grant && request_beat == 3'd7) begin
        request_row <= next_row;
      end
    end
  end else begin : g_request_row
    assign request_row = 3'(INDEX);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_sequence <= '0;
      request_slot <= '0;
      request_beat <= '0;
      request_word <= row_base(2'd0, 3'(INDEX));
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 2'(grant) - 2'(delivered);
      if (grant) begin
        request_beat <= request_beat + 3'd1;
        if (request_beat == 3'd7) begin
          request_sequence <= request_sequence + 3'(next_tile);
          request_slot <= next_slot;
          request_word <= row_base(next_slot, next_row);
        end else begin
          // Four beats fill five words, so the fifth word starts the next group.
          request_word <= request_word + ((request_beat == 3'd3) ? 8'd2 : 8'd1);
        end
      end
    end
  end

  // SAMPLE SUPPLY
  logic [79:0] supply_head;
  logic        supply_pop;

  fbc_enc_fifo #(
    .WIDTH (80),
    .DEPTH (SUPPLY_DEPTH),
    .GATED (1'b1)
  ) u_supply (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (delivered),
    .push_data (beat_data),
    .pop       (supply_pop),
    .head      (supply_head),
    .count     (supply_count)
  );

  // ROW ABOVE
  logic [9:0] above_head;
  logic       above_ready;
  logic       above_pop;

  if (HAS_ABOVE) begin : g_above
    localparam int COUNT_BITS = $clog2(ABOVE_DEPTH + 1);
    logic [COUNT_BITS-1:0] above_count;

    fbc_enc_fifo #(
      .WIDTH (10),
      .DEPTH (ABOVE_DEPTH),
      .GATED (1'b0)
    ) u_above (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (above_push),
      .push_data (above_sample),
      .pop       (above_pop),
      .head      (above_head),
      .count     (above_count)
    );

    assign above_ready = above_count != '0;
    assign above_full = above_count == COUNT_BITS'(ABOVE_DEPTH);
  end else begin : g_no_above
    assign above_head = '0;
    assign above_ready = 1'b0;
    assign above_full = 1'b0;
  end

  // SAMPLE ISSUE
  logic [2:0] issue_row;
  logic [5:0] issue_index;
  logic [9:0] previous_sample;
  logic [9:0] previous_up;
  logic [9:0] sample;
  logic [9:0] left;
  logic [9:0] up;
  logic [9:0] up_left;
  logic       need_above;
  logic       feed_below;
  logic       first;
  logic       issue;
  logic       hold;

  assign sample = supply_head[10 * issue_index[2:0] +: 10];
  assign need_above = issue_row != 3'd0;
  assign feed_below = issue_row != 3'd7;
  assign first = issue_index == 6'd0;
  assign issue = supply_count != 2'd0 && (!need_above || above_ready) && (!feed_below || !below_full) && !hold;
  assign supply_pop = issue && issue_index[2:0] == 3'd7;
  assign above_pop = issue && need_above;
  assign below_push = issue && feed_below;
  assign below_sample = sample;

  // Edge substitutes: the first row predicts from the left, the first column from above.
  always_comb begin
    if (!need_above) begin
      left = first ? 10'd512 : previous_sample;
      up = left;
      up_left = left;
    end else begin
      up = above_head;
      left = first ? above_head : previous_sample;
      up_left = first ? above_head : previous_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_index <= '0;
    end else if (issue) begin
      issue_index <= issue_index + 6'd1;
    end
  end

  if (ROWS < 8) begin : g_issue_rows
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_row <= 3'(INDEX);
      end else if (issue && issue_index == 6'd63) begin
        issue_row <= (4'(issue_row) + 4'(ROWS) >= 4'd8) ? 3'(INDEX) : issue_row + 3'(ROWS);
      end
    end
  end else begin : g_issue_row
    assign issue_row = 3'(INDEX);
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      previous_sample <= sample;
      previous_up <= up;
    end
  end

  logic       lead_valid;
  logic [9:0] lead_sample;
  logic [9:0] lead_left;
  logic [9:0] lead_up;
  logic [9:0] lead_up_left;
  logic       lead_first;
  logic       lead_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
    end else if (!hold) begin
      lead_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lead_sample <= sample;
      lead_left <= left;
      lead_up <= up;
      lead_up_left <= up_left;
      lead_first <= first;
      lead_last <= issue_index == 6'd63;
    end
  end

  // CODING PIPELINE
  logic       mapped_valid;
  logic [9:0] mapped;
  logic       mapped_first;
  logic       mapped_last;

  fbc_enc_predict u_predict (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (hold),
    .in_valid   (lead_valid),
    .in_sample  (lead_sample),
    .in_left    (lead_left),
    .in_up      (lead_up),
    .in_up_left (lead_up_left),
    .in_first   (lead_first),
    .in_last    (lead_last),
    .out_valid  (mapped_valid),
    .out_mapped (mapped),
    .out_first  (mapped_first),
    .out_last   (mapped_last)
  );

  logic        code_valid;
  logic [15:0] code;
  logic [4:0]  code_length;
  logic        code_first;
  logic        code_last;

  fbc_enc_rice u_rice (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (hold),
    .in_valid   (mapped_valid),
    .in_mapped  (mapped),
    .in_first   (mapped_first),
    .in_last    (mapped_last),
    .out_valid  (code_valid),
    .out_code   (code),
    .out_length (code_length),
    .out_first  (code_first),
    .out_last   (code_last)
  );

  fbc_enc_pack #(
    .INDEX (INDEX)
  ) u_pack (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (code_valid),
    .in_code      (code),
    .in_length    (code_length),
    .in_first     (code_first),
    .in_last      (code_last),
    .hold         (hold),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_address (word_address),
    .word_pop     (word_pop),
    .done_valid   (done_valid),
    .done_half    (done_half),
    .done_row     (done_row),
    .done_length  (done_length)
  );

endmodule
