// Proof harness: the sequencer loads a tile's beat mask only from a descriptor written since reset.
module seq_mask_proof
  import fbc_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            desc_valid,
  input logic [5:0]      desc_tag,
  input logic [4:0]      desc_base,
  input logic [3:0]      desc_beats,
  input logic            desc_raw,
  input logic            desc_err,
  input logic [4:0]      desc_entry,
  input logic            arr_valid,
  input logic [4:0]      arr_addr,
  input logic            arr_err,
  input logic            beat_done,
  input logic [4:0]      beat_addr,
  input logic            hdr_grant,
  input logic            hdr_valid,
  input logic [127:0]    hdr_data,
  input logic [ROWS-1:0] job_room,
  input logic [ROWS-1:0] fetch_done,
  input logic            ret_room,
  input logic            coded_start,
  input logic            coded_done,
  input logic            raw_part,
  input logic            raw_done,
  input logic [2:0]      raw_desc
);

  fbc_tile_seq u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_tag      (desc_tag),
    .desc_base     (desc_base),
    .desc_beats    (desc_beats),
    .desc_raw      (desc_raw),
    .desc_err      (desc_err),
    .desc_entry    (desc_entry),
    .arr_valid     (arr_valid),
    .arr_addr      (arr_addr),
    .arr_err       (arr_err),
    .beat_done     (beat_done),
    .beat_addr     (beat_addr),
    .hdr_req       (),
    .hdr_base      (),
    .hdr_grant     (hdr_grant),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .job_push      (),
    .job_first     (),
    .job_last      (),
    .job_pos       (),
    .job_base      (),
    .job_room      (job_room),
    .fetch_done    (fetch_done),
    .ret_push      (),
    .ret_kind      (),
    .ret_tag       (),
    .ret_base      (),
    .ret_desc      (),
    .ret_room      (ret_room),
    .coded_pending (),
    .coded_start   (coded_start),
    .coded_done    (coded_done),
    .raw_part      (raw_part),
    .raw_done      (raw_done),
    .raw_desc      (raw_desc),
    .free_valid    ()
  );

  // PROBES
  // The sequencer carries assertions that the proof reader does not take, so it is read on its
  // own and these wires are tied to its registers after flattening (mutant_proofs.sby).
  logic [2:0] probe_state;
  logic       probe_mask_load;
  logic [3:0] probe_wr_ptr;
  logic [3:0] probe_disp_ptr;

  // START IN RESET
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_comb
    if (!reset_seen)
      assume (!rst_n);

  // DESCRIPTOR ENTRIES WRITTEN SINCE RESET
  logic [SLICE_DESCS-1:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n)
      written <= '0;
    else if (desc_valid)
      written[probe_wr_ptr[2:0]] <= 1'b1;
  end

  // PROPERTIES
  // Outside S_IDLE the mask is never loaded, and the load that ends S_IDLE reads an entry
  // written since reset. Such an entry holds at most 10 beats (the descriptor port's range),
  // so the mask's terms for beats 10 to 15 are never set in a mask that is used. The broken
  // case claims the same of every load, which the entries left from power-up break.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (probe_state == 3'd0 || !probe_mask_load);
`ifdef BROKEN_LOAD
      assert (!probe_mask_load || written[probe_disp_ptr[2:0]]);
`else
      assert (!probe_mask_load || probe_wr_ptr == probe_disp_ptr || written[probe_disp_ptr[2:0]]);
`endif
    end
  end

endmodule
