// Row decoder with its word fetch, code parse, magnitude state and sample reconstruction.
module fbc_row_dec
  import fbc_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ROW JOBS
  input  logic        job_push,
  input  logic [6:0]  job_first,
  input  logic [6:0]  job_last,
  input  logic [5:0]  job_pos,
  input  logic [4:0]  job_base,
  output logic        job_room,

  // RING READS
  output logic        fetch_req,
  output logic [7:0]  fetch_addr,
  output logic [1:0]  fetch_flags,  // first, last word of the job
  input  logic        fetch_grant,
  output logic        fetch_done,   // the last word of a job was granted
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [1:0]  word_flags,

  // WAVEFRONT
  input  logic        adv,
  input  logic        sched_valid,
  input  logic [5:0]  sched_col,
  input  logic        sched_slot,
  input  logic        sched_pass,   // second row of the unit, when ROWS is 4
  input  logic [9:0]  up_sample,
  input  logic [9:0]  up_prev,
  output logic        res_ready,
  output logic [9:0]  sample,
  output logic [9:0]  sample_prev,

  // LINE BUFFER
  output logic        lb_pend,
  output logic [2:0]  lb_row,
  output logic [3:0]  lb_word,
  output logic        lb_slot,
  output logic [39:0] lb_data
);

  localparam int RES_DEPTH = 8;
  localparam logic [11:0] STATE_INIT = 12'd16;

  // JOB QUEUE
  // Room for the jobs of two tiles: the oldest one that the parser or the fetcher is still on,
  // and the next. With ROWS = 4 a unit has two rows, so two jobs, in every tile.
  localparam int PASSES = 8 / ROWS;
  localparam int JOBS = 2 * PASSES;
  localparam int JW = $clog2(JOBS);
  localparam logic [JW:0] USED_LIMIT = (JW + 1)'(JOBS - PASSES);

  logic [JW:0]   job_wr;
  logic [JW:0]   job_fetch;
  logic [JW:0]   job_parse;
  logic [JW:0]   parse_used;
  logic [JW:0]   fetch_used;
  logic [6:0]    job_first_q [JOBS];
  logic [6:0]    job_last_q [JOBS];
  logic [5:0]    job_pos_q [JOBS];
  logic [4:0]    job_base_q [JOBS];
  logic [JW-1:0] fetch_idx;
  logic [JW-1:0] parse_idx;
  logic [JW-1:0] parse_next_idx;

  // A row whose codes end before its stated length lets the parser leave a job that the fetcher
  // is still on, so the room counts from whichever pointer is behind.
  assign parse_used = job_wr - job_parse;
  assign fetch_used = job_wr - job_fetch;
  assign job_room = (parse_used <= USED_LIMIT) && (fetch_used <= USED_LIMIT);
  assign fetch_idx = job_fetch[JW-1:0];
  assign parse_idx = job_parse[JW-1:0];
  assign parse_next_idx = parse_idx + 1'b1;

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_first_q[job_wr[JW-1:0]] <= job_first;
      job_last_q[job_wr[JW-1:0]] <= job_last;
      job_pos_q[job_wr[JW-1:0]] <= job_pos;
      job_base_q[job_wr[JW-1:0]] <= job_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_wr <= '0;
    end else if (job_push) begin
      job_wr <= job_wr + 1'b1;
    end
  end

  // WORD FETCH
  // Credits count the queue entries not yet promised to a request. A pop frees one at once.
  logic       fetch_fresh;
  logic [6:0] fetch_word;
  logic [2:0] credit;
  logic [1:0] pops;
  logic       fetch_any;
  logic [6:0] next_word;
  logic       next_last;
  logic [2:0] credit_avail;
  logic       fetch_load;

  assign fetch_any = job_fetch != job_wr;
  assign fetch_done = fetch_grant && fetch_flags[0];
  assign next_word = fetch_fresh ? job_first_q[fetch_idx] : fetch_word;
  assign next_last = next_word == job_last_q[fetch_idx];
  assign credit_avail = credit + {1'b0, pops};
  assign fetch_load = (!fetch_req || fetch_grant) && fetch_any && (credit_avail != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_req <= 1'b0;
      fetch_fresh <= 1'b1;
      job_fetch <= '0;
      credit <= 3'd4;
    end else begin
      credit <= credit_avail - {2'b0, fetch_load};
      if (fetch_load) begin
        fetch_req <= 1'b1;
        if (next_last) begin
          job_fetch <= job_fetch + 1'b1;
          fetch_fresh <= 1'b1;
        end else begin
          fetch_fresh <= 1'b0;
        end
      end else if (fetch_grant) begin
        fetch_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_addr <= {job_base_q[fetch_idx], 3'b000} + {1'b0, next_word};
      fetch_flags <= {fetch_fresh, next_last};
      fetch_word <= next_word + 7'd1;
    end
  end

  // WORD QUEUE
  // Entries 0 and 1 form the parse window. A push lands behind the entries left after this cycle's
  // pops. Pops are decided from registers only, so the late end of the parse loop moves no data.
  logic [63:0] queue_data [4];
  logic [1:0]  queue_flags [4];
  logic [2:0]  queue_count;
  logic [63:0] queue_data_next [4];
  logic [1:0]  queue_flags_next [4];
  logic        queue_gclk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      queue_data_next[i] = queue_data[i];
      queue_flags_next[i] = queue_flags[i];
      for (int p = 0; p < 3; p++) begin
        if (pops == 2'(p)) begin
          if (i + p < 4 && 3'(i + p) < queue_count) begin
            queue_data_next[i] = queue_data[(i + p) % 4];
            queue_flags_next[i] = queue_flags[(i + p) % 4];
          end else if (3'(i + p) == queue_count) begin
            queue_data_next[i] = word_data;
            queue_flags_next[i] = word_flags;
          end
        end
      end
    end
  end

  fbc_clk_gate u_queue_gate (
    .clk     (clk),
    .en      ((pops != 2'd0) || word_valid),
    .test_en (scan_en),
    .gclk    (queue_gclk)
  );

  always_ff @(posedge queue_gclk) begin
    for (int i = 0; i < 4; i++) begin
      queue_data[i] <= queue_data_next[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      queue_flags[i] <= queue_flags_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count - {1'b0, pops} + {2'b0, word_valid};
    end
  end

  // MAGNITUDE STATE
  // Parse i takes k from the state after sample i-2, so a two-entry queue holds the states not yet used.
  logic [11:0] state_q [2];
  logic        state_two;
  logic [3:0]  k_param;

  function automatic logic [3:0] k_of(input logic [11:0] state);
    logic [9:0] scaled;
    logic [3:0] k;
    scaled = state[11:2];
    k = 4'd0;
    for (int b = 0; b < 10; b++) begin
      if (scaled[b]) begin
        k = 4'(b + 1);
      end
    end
    if (k > 4'd9) begin
      k = 4'd9;
    end
    return k;
  endfunction

  assign k_param = k_of(state_q[0]);

  // PARSE LOOP
  // Position, leading zeros, code length and next position close in one cycle. The next
  // positions for the six prefix lengths are formed beside the window select. A position of 64
  // and above means the code starts in word 1; word 0 is then popped in the next cycle, beside
  // that cycle's parse, so the carry of the position sum never steers the word queue.
  logic [6:0]   pos;
  logic         pending;    // word 0 is used up and leaves the queue this cycle
  logic         seek;       // waiting for the first word of the parser's job
  logic         pos_ready;  // pos holds the start of the parser's job
  logic         over;       // codes ran past the job's last word
  logic [5:0]   count;
  logic [63:0]  window_tail;
  logic [127:0] window_src;
  logic [22:0]  window_coarse;
  logic [15:0]  window;
  logic [5:0]   lead;
  logic         escape;
  logic [6:0]   pos_cand [6];
  logic [6:0]   pos_escape;
  logic [6:0]   pos_sum;
  logic         carry;
  logic         base_last;
  logic [2:0]   prefix;
  logic [15:0]  msb_first;
  logic [15:0]  suffix_bits;
  logic         final_sample;
  logic         window_ok;
  logic         head_ok;
  logic         start_ok;
  logic         res_room;
  logic         parse;
  logic         drain;
  logic         next_any;
  logic         parse_any;
  logic [3:0]   res_count;
  logic         u_valid;

  // A code that starts in the job's last word and runs past it must see zeros. Entry 1 then holds
  // the next job's first word or a stale one, so it is masked.
  assign window_tail = queue_flags[0][0] ? 64'd0 : queue_data[1];
  assign window_src = {window_tail, queue_data[0]};
  assign pending = pos[6] && !over;

  // Coarse shift by whole bytes, then a fine shift by the bit within the byte.
  always_comb begin
    for (int j = 0; j < 23; j++) begin
      window_coarse[j] = window_src[{pos[6:3], 3'b000} + 7'(j)];
    end
    for (int j = 0; j < 16; j++) begin
      window[j] = window_coarse[5'(pos[2:0]) + 5'(j)] & !over;
    end
  end

  assign lead[0] = window[0];
  assign lead[1] = !window[0] && window[1];
  assign lead[2] = !window[0] && !window[1] && window[2];
  assign lead[3] = !window[0] && !window[1] && !window[2] && window[3];
  assign lead[4] = !window[0] && !window[1] && !window[2] && !window[3] && window[4];
  assign lead[5] = !window[0] && !window[1] && !window[2] && !window[3] && !window[4] && window[5];
  assign escape = window[5:0] == 6'd0;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      pos_cand[j] = {1'b0, pos[5:0]} + 7'(k_param) + 7'(j + 1);
    end
    pos_escape = {1'b0, pos[5:0]} + 7'd16;
    pos_sum = escape ? pos_escape : 7'd0;
    for (int j = 0; j < 6; j++) begin
      pos_sum = pos_sum | (lead[j] ? pos_cand[j] : 7'd0);
    end
  end

  assign carry = pos_sum[6];
  assign base_last = pending ? queue_flags[1][0] : queue_flags[0][0];

  // Suffix alignment for the next stage: the window is read most significant bit first and
  // shifted past the prefix and its stop bit (six bits for an escape).
  always_comb begin
    prefix = 3'd0;
    for (int j = 5; j >= 0; j--) begin
      if (lead[j]) begin
        prefix = 3'(j);
      end
    end
    for (int j = 0; j < 16; j++) begin
      msb_first[15 - j] = window[j];
    end
    suffix_bits = msb_first << (escape ? 3'd6 : prefix + 3'd1);
  end

  assign parse_any = job_parse != job_wr;
  assign next_any = (job_parse + 1'b1) != job_wr;
  assign final_sample = count == 6'd63;
  assign window_ok = over || (queue_count >= 3'd2)
                     || (!pending && ((pos[5:0] <= 6'd48) || queue_flags[0][0]));
  assign head_ok = (queue_count != 3'd0) && (!seek || queue_flags[0][1]);
  assign start_ok = !seek || pos_ready;
  assign res_room = ({1'b0, res_count} + {4'd0, u_valid}) < 5'(RES_DEPTH);
  assign parse = parse_any && head_ok && start_ok && window_ok && res_room;
  assign drain = seek && (queue_count != 3'd0) && !queue_flags[0][1];

  // The last sample of a job drops the job's remaining words, so the next job starts at its first.
  always_comb begin
    pops = 2'd0;
    if (parse && final_sample) begin
      pops = ((queue_count >= 3'd2) && !queue_flags[1][1]) ? 2'd2 : 2'd1;
    end else if (pending || drain) begin
      pops = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_parse <= '0;
      seek <= 1'b1;
      pos_ready <= 1'b0;
      over <= 1'b0;
      count <= '0;
    end else if (parse) begin
      if (final_sample) begin
        job_parse <= job_parse + 1'b1;
        seek <= 1'b1;
        pos_ready <= next_any;
        over <= 1'b0;
        count <= '0;
      end else begin
        seek <= 1'b0;
        count <= count + 6'd1;
        if (carry && base_last) begin
          over <= 1'b1;
        end
      end
    end else if (seek && !pos_ready && parse_any) begin
      pos_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (parse && final_sample) begin
      pos <= {1'b0, job_pos_q[parse_next_idx]};
    end else if (parse) begin
      pos <= pos_sum;
    end else if (pending) begin
      pos <= {1'b0, pos[5:0]};
    end else if (seek && !pos_ready) begin
      pos <= {1'b0, job_pos_q[parse_idx]};
    end
  end

  // MAPPED VALUE AND STATE UPDATE
  logic [15:0] u_suffix;
  logic [2:0]  u_prefix;
  logic [10:0] u_k;         // suffix length, one-hot (10 for an escape)
  logic [5:0]  u_count;
  logic [9:0]  mapped;
  logic [11:0] state_last;
  logic [11:0] state_new;
  logic        state_push;
  logic        state_pop;
  logic [9:0]  residual;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= parse;
    end
  end

  always_ff @(posedge clk) begin
    if (parse) begin
      u_suffix <= suffix_bits;
      u_prefix <= escape ? 3'd0 : prefix;
      u_k <= escape ? 11'b100_0000_0000 : (11'd1 << k_param);
      u_count <= count;
    end
  end

  // The suffix length is kept one-hot, so the mapped value is a plain choice of shifted words.
  always_comb begin
    mapped = '0;
    for (int k = 0; k <= 10; k++) begin
      if (u_k[k]) begin
        mapped = mapped | 10'({u_prefix, u_suffix} >> (16 - k));
      end
    end
  end
  assign state_last = state_two ? state_q[1] : state_q[0];
  assign state_new = state_last - {2'b00, state_last[11:2]} + {2'b00, mapped};
  assign state_push = u_valid && (u_count < 6'd62);
  assign state_pop = parse && !final_sample;
  assign residual = {1'b0, mapped[9:1]} ^ {10{mapped[0]}};

  always_ff @(posedge clk) begin
    if (!rst_n || (parse && final_sample)) begin
      state_q[0] <= STATE_INIT;
      state_q[1] <= STATE_INIT;
      state_two <= 1'b1;
    end else if (state_pop && state_push) begin
      if (state_two) begin
        state_q[0] <= state_q[1];
        state_q[1] <= state_new;
      end else begin
        state_q[0] <= state_new;
      end
    end else if (state_pop) begin
      state_q[0] <= state_q[1];
      state_two <= 1'b0;
    end else if (state_push) begin
      state_q[1] <= state_new;
      state_two <= 1'b1;
    end
  end

  // RESIDUAL QUEUE
  logic [9:0] res_mem [RES_DEPTH];
  logic [2:0] res_wr;
  logic [2:0] res_rd;
  logic       res_pop;
  logic [9:0] res_head;

  assign res_ready = res_count != 4'd0;
  assign res_pop = adv && sched_valid;
  assign res_head = res_mem[res_rd];

  always_ff @(posedge clk) begin
    if (u_valid) begin
      res_mem[res_wr] <= residual;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_wr <= '0;
      res_rd <= '0;
      res_count <= '0;
    end else begin
      if (u_valid) begin
        res_wr <= res_wr + 3'd1;
      end
      if (res_pop) begin
        res_rd <= res_rd + 3'd1;
      end
      res_count <= res_count + {3'd0, u_valid} - {3'd0, res_pop};
    end
  end

  // PREDICTION OPERANDS
  // Terms that do not depend on the left sample are formed one step ahead of the loop.
  logic [9:0] up_b;
  logic       r_valid;
  logic [5:0] r_col;
  logic       r_slot;
  logic [2:0] r_row;
  logic [9:0] r_e;
  logic [9:0] r_b;
  logic [9:0] r_c;
  logic [9:0] r_be;
  logic [9:0] r_bce;
  logic       r_c_ge_b;
  logic       r_c_le_b;
  logic       r_force_b;
  logic       r_force_a;
  logic       r_gclk;

  assign up_b = (ROW == 0 && !sched_pass) ? 10'd512 : up_sample;

  fbc_clk_gate u_operand_gate (
    .clk     (clk),
    .en      (adv),
    .test_en (scan_en),
    .gclk    (r_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (adv) begin
      r_valid <= sched_valid;
    end
  end

  always_ff @(posedge r_gclk) begin
    r_col <= sched_col;
    r_slot <= sched_slot;
    r_row <= 3'(ROW + (sched_pass ? ROWS : 0));
    r_e <= res_head;
    r_b <= up_b;
    r_c <= up_prev;
    r_be <= up_b + res_head;
    r_bce <= up_b - up_prev + res_head;
    r_c_ge_b <= up_prev >= up_b;
    r_c_le_b <= up_prev <= up_b;
    r_force_b <= sched_col == 6'd0;
    r_force_a <= (ROW == 0) && !sched_pass && (sched_col != 6'd0);
  end

  // RECONSTRUCTION LOOP
  // The three candidate sums are formed beside the comparisons and selected at the end.
  logic [9:0] sum_a;
  logic [9:0] sum_abc;
  logic       a_le_b;
  logic       a_ge_b;
  logic       c_top;
  logic       c_bottom;
  logic       pick_a;
  logic       pick_b;
  logic [9:0] recon;
  logic       recon_en;

  // The second sum is written on inverted words so that synthesis keeps two adders. One adder
  // behind an operand choice would put the comparisons in front of its carry chain.
  assign sum_a = sample + r_e;
  assign sum_abc = ~(~sample - r_bce);
  assign a_le_b = sample <= r_b;
  assign a_ge_b = sample >= r_b;
  assign c_top = (r_c >= sample) && r_c_ge_b;
  assign c_bottom = (r_c <= sample) && r_c_le_b;
  assign pick_a = r_force_a || (!r_force_b && ((c_top && a_le_b) || (!c_top && c_bottom && a_ge_b)));
  assign pick_b = r_force_b || (!r_force_a && ((c_top && !a_le_b) || (!c_top && c_bottom && !a_ge_b)));
  assign recon = pick_a ? sum_a : (pick_b ? r_be : sum_abc);
  assign recon_en = adv && r_valid;

  always_ff @(posedge clk) begin
    if (recon_en) begin
      sample <= recon;
      sample_prev <= sample;
    end
  end

  // LINE BUFFER STAGING
  logic stage_gclk;

  fbc_clk_gate u_stage_gate (
    .clk     (clk),
    .en      (recon_en),
    .test_en (scan_en),
    .gclk    (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    lb_data <= {recon, lb_data[39:10]};
    lb_word <= r_col[5:2];
    lb_slot <= r_slot;
    lb_row <= r_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_pend <= 1'b0;
    end else begin
      lb_pend <= recon_en && (r_col[1:0] == 2'd3);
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

  queue_overflow: assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
    (queue_count - {1'b0, pops} + {2'b0, word_valid}) <= 3'd4);
  pop_underflow: assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
    {1'b0, pops} <= queue_count);
  residual_underflow: assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
    res_pop |-> res_ready);

endmodule
