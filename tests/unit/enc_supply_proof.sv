// Proof harness: a row encoder's sample queue is never written while full.
module enc_supply_proof
  import fbc_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 in_valid,
  input logic [3:0]           in_slot,
  input logic [16:0]          in_tile,
  input logic [79:0]          in_data,
  input logic [ROWS-1:0]      other_request,
  input logic [ROWS-1:0][7:0] other_word,
  input logic [ROWS-1:0][1:0] other_offset,
  input logic [3:0]           raw_want,
  input logic [3:0]           raw_high,
  input logic [3:0][5:0]      raw_address,
  input logic [1:0]           info_index,
  input logic                 above_push,
  input logic [9:0]           above_sample,
  input logic                 below_full,
  input logic [1:0]           word_pop,
  input logic                 free_beat_valid,
  input logic [2:0]           free_beat_encoder
);

  localparam int INDEX = 7;   // every row has the same queue logic

  // INPUT BUFFER AND ONE ROW
  logic [2:0]            arrive_sequence;
  logic [3:0]            arrive_rows;
  logic [2:0]            read_turn;
  logic [ROWS-1:0]       request;
  logic [ROWS-1:0][7:0]  request_word;
  logic [ROWS-1:0][1:0]  request_offset;
  logic                  row_request;
  logic [7:0]            row_word;
  logic [1:0]            row_offset;
  logic                  beat_valid;
  logic [2:0]            beat_encoder;
  logic [79:0]           beat_data;
  logic                  row_beat_valid;
  logic [2:0]            row_beat_encoder;

  always_comb begin
    request = other_request;
    request_word = other_word;
    request_offset = other_offset;
    request[INDEX] = row_request;
    request_word[INDEX] = row_word;
    request_offset[INDEX] = row_offset;
  end

  fbc_enc_in_buf u_in_buf (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_slot         (in_slot),
    .in_tile         (in_tile),
    .in_data         (in_data),
    .arrive_sequence (arrive_sequence),
    .arrive_rows     (arrive_rows),
    .read_turn       (read_turn),
    .request         (request),
    .request_word    (request_word),
    .request_offset  (request_offset),
    .beat_valid      (beat_valid),
    .beat_encoder    (beat_encoder),
    .beat_data       (beat_data),
    .raw_want        (raw_want),
    .raw_high        (raw_high),
    .raw_address     (raw_address),
    .raw_take        (),
    .raw_land        (),
    .raw_land_high   (),
    .raw_land_data   (),
    .info_index      (info_index),
    .info_slot       (),
    .info_tile       ()
  );

  // The broken case feeds the row beats that it never asked for, to see the proof fail.
`ifdef BROKEN_FEED
  assign row_beat_valid = free_beat_valid;
  assign row_beat_encoder = free_beat_encoder;
`else
  assign row_beat_valid = beat_valid;
  assign row_beat_encoder = beat_encoder;
`endif

  fbc_enc_row #(
    .INDEX (INDEX)
  ) u_row (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .read_turn       (read_turn),
    .arrive_sequence (arrive_sequence),
    .arrive_rows     (arrive_rows),
    .request         (row_request),
    .request_word    (row_word),
    .request_offset  (row_offset),
    .beat_valid      (row_beat_valid),
    .beat_encoder    (row_beat_encoder),
    .beat_data       (beat_data),
    .above_push      (above_push),
    .above_sample    (above_sample),
    .above_full      (),
    .below_push      (),
    .below_sample    (),
    .below_full      (below_full),
    .word_valid      (),
    .word_data       (),
    .word_address    (),
    .word_pop        (word_pop),
    .done_valid      (),
    .done_half       (),
    .done_row        (),
    .done_length     ()
  );

  // START IN RESET
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_comb
    if (!reset_seen)
      assume (!rst_n);

  // PROPERTIES
  function automatic logic [1:0] slot_after(input logic [1:0] first, input logic [1:0] count);
    logic [2:0] sum;
    sum = 3'(first) + 3'(count);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  // A write lands on the slot after the last one held, and the queue is never full when
  // written, so a write never touches a slot that holds a sample. The head is read only while
  // the queue holds a sample.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (u_row.u_supply.count <= 2'd3);
      assert (u_row.u_supply.write_pointer == slot_after(u_row.u_supply.read_pointer, u_row.u_supply.count));
      assert (!(u_row.u_supply.push && u_row.u_supply.count == 2'd3));
      assert (!u_row.issue || u_row.u_supply.count != 2'd0);
    end
  end

endmodule
