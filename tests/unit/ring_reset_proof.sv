// Proof harness: the ring's read pipeline holds no row's word when a reset of four cycles ends.
module ring_reset_proof
  import fbc_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 port_rst_n,
  input logic                 rd_valid,
  input logic [4:0]           rd_addr,
  input logic                 rd_err,
  input logic [511:0]         rd_data,
  input logic                 hdr_req,
  input logic [4:0]           hdr_base,
  input logic [1:0]           raw_req,
  input logic [13:0]          raw_addr,
  input logic [ROWS-1:0]      row_req,
  input logic [8*ROWS-1:0]    row_addr,
  input logic [2*ROWS-1:0]    row_flags
);

  // The ring is read on its own (mutant_proofs.sby), so its array ports are seen packed.
  logic [1:0]        data_valid;
  logic [2*ROWS-1:0] data_row;

  fbc_bs_ring u_ring (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (1'b0),
    .rd_valid   (rd_valid),
    .rd_addr    (rd_addr),
    .rd_err     (rd_err),
    .rd_data    (rd_data),
    .arr_valid  (),
    .arr_addr   (),
    .arr_err    (),
    .beat_done  (),
    .beat_addr  (),
    .hdr_req    (hdr_req),
    .hdr_base   (hdr_base),
    .hdr_grant  (),
    .raw_req    (raw_req),
    .raw_addr   (raw_addr),
    .row_req    (row_req),
    .row_addr   (row_addr),
    .row_flags  (row_flags),
    .row_grant  (),
    .data_valid (data_valid),
    .data_row   (data_row),
    .data_hdr   (),
    .data_flags (),
    .data_word  ()
  );

  // START IN RESET
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_comb
    if (!reset_seen)
      assume (!rst_n);

  // RESET LENGTH AND REQUESTS
  // The slice holds its reset for far longer than four cycles, and the row and header requests
  // are flops of the row decoders and the sequencer that clear at the first reset edge. The
  // broken case accepts a reset of two cycles, to see the proof fail.
`ifdef BROKEN_SHORT
  localparam int RESET_CYCLES = 2;
`else
  localparam int RESET_CYCLES = 4;
`endif

  logic       rst_q = 1'b0;
  logic [2:0] low_cycles = '0;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    low_cycles <= rst_n ? 3'd0 : (low_cycles == 3'd7) ? 3'd7 : low_cycles + 3'd1;
  end

  always_comb begin
    if (reset_seen && rst_n && !rst_q)
      assume (low_cycles >= 3'(RESET_CYCLES));
    if (reset_seen && !rst_q)
      assume (row_req == '0 && !hdr_req);
  end

  // PROPERTIES
  // In the first cycle after reset the pipeline's last stage addresses no row in either bank,
  // so its valid flags, whatever their reset value, deliver no word.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !rst_q) begin
      assert (data_row == '0);
    end
  end

endmodule
