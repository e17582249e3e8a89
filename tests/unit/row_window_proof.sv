// Proof harness: a code that starts in the second word of a row decoder's window ends in it.
module row_window_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        job_push,
  input logic [6:0]  job_first,
  input logic [6:0]  job_last,
  input logic [5:0]  job_pos,
  input logic [4:0]  job_base,
  input logic        fetch_grant,
  input logic        word_valid,
  input logic [63:0] word_data,
  input logic [1:0]  word_flags,
  input logic        adv,
  input logic        sched_valid,
  input logic [5:0]  sched_col,
  input logic        sched_slot,
  input logic        sched_pass,
  input logic [9:0]  up_sample,
  input logic [9:0]  up_prev
);

  // row 0, the default
  fbc_row_dec u_row (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .job_push    (job_push),
    .job_first   (job_first),
    .job_last    (job_last),
    .job_pos     (job_pos),
    .job_base    (job_base),
    .job_room    (),
    .fetch_req   (),
    .fetch_addr  (),
    .fetch_flags (),
    .fetch_grant (fetch_grant),
    .fetch_done  (),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_flags  (word_flags),
    .adv         (adv),
    .sched_valid (sched_valid),
    .sched_col   (sched_col),
    .sched_slot  (sched_slot),
    .sched_pass  (sched_pass),
    .up_sample   (up_sample),
    .up_prev     (up_prev),
    .res_ready   (),
    .sample      (),
    .sample_prev (),
    .lb_pend     (),
    .lb_row      (),
    .lb_word     (),
    .lb_slot     (),
    .lb_data     ()
  );

  // START IN RESET
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_comb
    if (!reset_seen)
      assume (!rst_n);

  // PROBES
  // The row decoder carries assertions that the proof reader does not take, so it is read on its
  // own and these wires are tied to its nets after flattening (mutant_proofs.sby).
  logic       probe_pending;
  logic       probe_parse;
  logic       probe_carry;

  // PROPERTIES
  // While word 0 leaves the window (pending), a code parsed starts at most 15 bits into word 1,
  // so it ends inside word 1 and its carry is low. base_last is read only under carry. The
  // broken case claims the same of every parse, which a long code late in word 0 breaks.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
`ifdef BROKEN_WINDOW
      assert (!(probe_parse && probe_carry));
`else
      assert (!(probe_parse && probe_pending && probe_carry));
`endif
    end
  end

endmodule
