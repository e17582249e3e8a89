// Return path: 16 beats per tile in descriptor order from the line buffer, the ring or zeros.
module fbc_slice_ret
  import fbc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // RETURN ORDER
  input  logic           push,
  input  logic [1:0]     push_kind,   // 0 coded, 1 raw, 2 error
  input  logic [5:0]     push_tag,
  input  logic [4:0]     push_base,
  input  logic [2:0]     push_desc,
  output logic           room,

  // LINE BUFFER
  input  logic [31:0]    half_ready,
  output logic           lb_rd_en,
  output logic [5:0]     lb_rd_addr,
  input  logic [159:0]   lb_samples,
  output logic           slot_clear,
  output logic           slot_clear_id,

  // RING
  output logic [1:0]     raw_req,
  output logic [6:0]     raw_addr [2],
  input  logic [63:0]    ring_word [2],
  output logic           raw_part,
  output logic           raw_done,
  output logic [2:0]     raw_desc,

  // PORT
  input  logic           ret_credit,
  output logic           ret_valid,
  output logic [5:0]     ret_tag,
  output logic [3:0]     ret_beat,
  output logic           ret_err,
  output logic [319:0]   ret_data
);

  localparam logic [1:0] KIND_CODED = 2'd0;
  localparam logic [1:0] KIND_RAW = 2'd1;

  // ORDER QUEUE
  logic [1:0] q_kind [4];
  logic [5:0] q_tag [4];
  logic [4:0] q_base [4];
  logic [2:0] q_desc [4];
  logic [2:0] q_wr;
  logic [2:0] q_rd;

  assign room = (q_wr - q_rd) != 3'd4;

  always_ff @(posedge clk) begin
    if (push) begin
      q_kind[q_wr[1:0]] <= push_kind;
      q_tag[q_wr[1:0]] <= push_tag;
      q_base[q_wr[1:0]] <= push_base;
      q_desc[q_wr[1:0]] <= push_desc;
    end
  end

  // ISSUE
  // Every source lands in ret_data three cycles after its issue, so beats complete in issue order.
  logic        head;
  logic [1:0]  kind;
  logic [5:0]  tag;
  logic [2:0]  desc;
  logic [3:0]  beat;
  logic [2:0]  part;       // read 0 or 1 of a coded beat, word 0, 2 or 4 of a raw beat
  logic [7:0]  raw_word;
  logic        coded_slot;
  logic [2:0]  outstanding;
  logic        credit_q;
  logic        credit_ok;
  logic        beat_first;
  logic        beat_final;
  logic        issue;
  logic        tile_end;
  logic        raw_pair;
  logic        pop_head;
  logic        take_queue;
  logic        take_push;

  assign credit_ok = outstanding < 3'(RET_CREDITS);
  assign raw_pair = part != 3'd4;

  always_comb begin
    beat_first = part == 3'd0;
    beat_final = 1'b1;
    issue = 1'b0;
    if (head) begin
      case (kind)
        KIND_CODED: begin
          beat_final = part == 3'd1;
          issue = beat_final || (credit_ok && half_ready[{coded_slot, beat}]);
        end
        KIND_RAW: begin
          beat_final = part == 3'd4;
          issue = !beat_first || credit_ok;
        end
        default: begin
          issue = credit_ok;
        end
      endcase
    end
  end

  assign tile_end = issue && beat_final && (beat == 4'd15);
  assign pop_head = tile_end;

  // A tile pushed into an empty queue becomes the head at once.
  assign take_queue = !head && (q_wr != q_rd);
  assign take_push = !head && (q_wr == q_rd) && push;

  always_comb begin
    raw_req = '0;
    raw_addr[0] = '0;
    raw_addr[1] = '0;
    if (issue && kind == KIND_RAW) begin
      raw_req[raw_word[0]] = 1'b1;
      raw_addr[raw_word[0]] = raw_word[7:1];
      if (raw_pair) begin
        raw_req[!raw_word[0]] = 1'b1;
        raw_addr[!raw_word[0]] = 7'(({1'b0, raw_word} + 9'd1) >> 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_wr <= '0;
      q_rd <= '0;
      head <= 1'b0;
      beat <= '0;
      part <= '0;
      coded_slot <= 1'b0;
      outstanding <= '0;
      credit_q <= 1'b0;
    end else begin
      credit_q <= ret_credit;
      outstanding <= outstanding + {2'd0, issue && beat_first} - {2'd0, credit_q};
      if (push) begin
        q_wr <= q_wr + 3'd1;
      end
      if (take_queue || take_push) begin
        head <= 1'b1;
        q_rd <= q_rd + 3'd1;
        beat <= '0;
        part <= '0;
      end else if (issue) begin
        if (beat_final) begin
          part <= '0;
          beat <= beat + 4'd1;
        end else begin
          part <= (kind == KIND_RAW) ? part + 3'd2 : part + 3'd1;
        end
        if (pop_head) begin
          head <= 1'b0;
        end
        if (tile_end && kind == KIND_CODED) begin
          coded_slot <= !coded_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_queue) begin
      kind <= q_kind[q_rd[1:0]];
      tag <= q_tag[q_rd[1:0]];
      desc <= q_desc[q_rd[1:0]];
      raw_word <= {q_base[q_rd[1:0]], 3'b000};
    end else if (take_push) begin
      kind <= push_kind;
      tag <= push_tag;
      desc <= push_desc;
      raw_word <= {push_base, 3'b000};
    end else if (issue && kind == KIND_RAW) begin
      raw_word <= raw_word + (raw_pair ? 8'd2 : 8'd1);
    end
  end

  // COMPLETIONS
  // A raw tile is done with the ring once its last words are requested, so its completion goes
  // out in that cycle. Every later write into its beats comes after the top has reused them.
  // Return beat 12 takes words 60 to 64, after which the tile's first 8 ring beats are read.
  assign raw_part = issue && beat_final && (beat == 4'd12) && (kind == KIND_RAW);
  assign raw_done = tile_end && (kind == KIND_RAW);
  assign raw_desc = desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_clear <= 1'b0;
    end else begin
      slot_clear <= tile_end && (kind == KIND_CODED);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_end) begin
      slot_clear_id <= coded_slot;
    end
  end

  // TOKENS
  typedef struct packed {
    logic       valid;
    logic       final_beat;
    logic [5:0] tag;
    logic [3:0] beat;
    logic       err;
    logic       zero;
    logic       lb;
    logic       lb_part;
    logic [5:0] lb_addr;
    logic [1:0] raw;
    logic [2:0] raw_slot0;
    logic [2:0] raw_slot1;
  } token_t;

  token_t tok_issue;
  token_t tok [3];

  always_comb begin
    tok_issue = '0;
    tok_issue.valid = issue;
    tok_issue.final_beat = issue && beat_final;
    tok_issue.tag = tag;
    tok_issue.beat = beat;
    tok_issue.err = !(kind == KIND_CODED || kind == KIND_RAW);
    tok_issue.zero = issue && !(kind == KIND_CODED || kind == KIND_RAW);
    tok_issue.lb = issue && (kind == KIND_CODED);
    tok_issue.lb_part = part[0];
    tok_issue.lb_addr = {coded_slot, beat, part[0]};
    tok_issue.raw = raw_req;
    tok_issue.raw_slot0 = raw_word[0] ? part + 3'd1 : part;
    tok_issue.raw_slot1 = raw_word[0] ? part : part + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok[0] <= '0;
      tok[1] <= '0;
      tok[2] <= '0;
    end else begin
      tok[0] <= tok_issue;
      tok[1] <= tok[0];
      tok[2] <= tok[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_rd_en <= 1'b0;
    end else begin
      lb_rd_en <= tok[0].lb;
    end
  end

  always_ff @(posedge clk) begin
    if (tok[0].lb) begin
      lb_rd_addr <= tok[0].lb_addr;
    end
  end

  // RETURN DATA
  // Six ranges of ret_data load separately, because five 64-bit raw words and two 160-bit line
  // buffer halves overlap.
  token_t      cap;
  logic [5:0]  range_en;
  logic [5:0]  range_gclk;
  logic [4:0]  raw_hit [2];
  logic [319:0] raw_data;

  assign cap = tok[2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < 5; s++) begin
        raw_hit[k][s] = cap.raw[k] && ((k == 0 ? cap.raw_slot0 : cap.raw_slot1) == 3'(s));
      end
    end
    for (int s = 0; s < 5; s++) begin
      raw_data[64 * s +: 64] = raw_hit[1][s] ? ring_word[1] : ring_word[0];
    end
    range_en[0] = cap.zero || (cap.lb && !cap.lb_part) || raw_hit[0][0] || raw_hit[1][0];
    range_en[1] = cap.zero || (cap.lb && !cap.lb_part) || raw_hit[0][1] || raw_hit[1][1];
    range_en[2] = cap.zero || (cap.lb && !cap.lb_part) || raw_hit[0][2] || raw_hit[1][2];
    range_en[3] = cap.zero || (cap.lb && cap.lb_part) || raw_hit[0][2] || raw_hit[1][2];
    range_en[4] = cap.zero || (cap.lb && cap.lb_part) || raw_hit[0][3] || raw_hit[1][3];
    range_en[5] = cap.zero || (cap.lb && cap.lb_part) || raw_hit[0][4] || raw_hit[1][4];
  end

  for (genvar g = 0; g < 6; g++) begin : g_range
    fbc_clk_gate u_range_gate (
      .clk     (clk),
      .en      (range_en[g]),
      .test_en (scan_en),
      .gclk    (range_gclk[g])
    );
  end

  logic [63:0] data_r0;
  logic [63:0] data_r1;
  logic [31:0] data_r2;
  logic [31:0] data_r3;
  logic [63:0] data_r4;
  logic [63:0] data_r5;

  always_ff @(posedge range_gclk[0]) begin
    data_r0 <= cap.zero ? '0 : (cap.lb ? lb_samples[63:0] : raw_data[63:0]);
  end

  always_ff @(posedge range_gclk[1]) begin
    data_r1 <= cap.zero ? '0 : (cap.lb ? lb_samples[127:64] : raw_data[127:64]);
  end

  always_ff @(posedge range_gclk[2]) begin
    data_r2 <= cap.zero ? '0 : (cap.lb ? lb_samples[159:128] : raw_data[159:128]);
  end

  always_ff @(posedge range_gclk[3]) begin
    data_r3 <= cap.zero ? '0 : (cap.lb ? lb_samples[31:0] : raw_data[191:160]);
  end

  always_ff @(posedge range_gclk[4]) begin
    data_r4 <= cap.zero ? '0 : (cap.lb ? lb_samples[95:32] : raw_data[255:192]);
  end

  always_ff @(posedge range_gclk[5]) begin
    data_r5 <= cap.zero ? '0 : (cap.lb ? lb_samples[159:96] : raw_data[319:256]);
  end

  assign ret_data = {data_r5, data_r4, data_r3, data_r2, data_r1, data_r0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= cap.final_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (cap.final_beat) begin
      ret_tag <= cap.tag;
      ret_beat <= cap.beat;
      ret_err <= cap.err;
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

  credit_overrun: assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
    outstanding <= 3'(RET_CREDITS));

endmodule
