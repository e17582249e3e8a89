// Encoder partition: codes reconstructed tiles and hands them out as write beats.
module fbc_enc
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [ENC_CHAINS-1:0] scan_in,
  output logic [ENC_CHAINS-1:0] scan_out,
  input  logic                  in_valid,
  input  logic [3:0]            in_slot,
  input  logic [16:0]           in_tile,
  input  logic [79:0]           in_data,
  output logic                  in_credit,
  output logic                  wb_valid,
  output logic                  wb_first,
  output logic                  wb_last,
  output logic [3:0]            wb_slot,
  output logic [16:0]           wb_tile,
  output logic [4:0]            wb_entry,
  output logic [3:0]            wb_beats,
  output logic [511:0]          wb_data,
  input  logic                  wb_credit
);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // PORT REGISTERS
  logic        reset_n;
  logic        port_valid;
  logic [3:0]  port_slot;
  logic [16:0] port_tile;
  logic [79:0] port_data;
  logic        port_credit;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The valid registers follow the port reset directly, so that a beat in the first cycle
  // after reset is taken while the rest of the partition leaves reset one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_credit <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_credit <= wb_credit;
    end
  end

  always_ff @(posedge clk) begin
    port_slot <= in_slot;
    port_tile <= in_tile;
    port_data <= in_data;
  end

  // INPUT BUFFER
  logic [2:0]            arrive_sequence;
  logic [3:0]            arrive_rows;
  logic [2:0]            read_turn;
  logic [ROWS-1:0]       request;
  logic [ROWS-1:0][7:0]  request_word;
  logic [ROWS-1:0][1:0]  request_offset;
  logic                  beat_valid;
  logic [2:0]            beat_encoder;
  logic [79:0]           beat_data;
  logic [3:0]            raw_want;
  logic [3:0]            raw_high;
  logic [3:0][5:0]       raw_address;
  logic [3:0]            raw_take;
  logic [3:0]            raw_land;
  logic [3:0]            raw_land_high;
  logic [3:0][63:0]      raw_land_data;
  logic [1:0]            info_index;
  logic [3:0]            info_slot;
  logic [16:0]           info_tile;

  fbc_enc_in_buf u_in_buf (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .in_valid        (port_valid),
    .in_slot         (port_slot),
    .in_tile         (port_tile),
    .in_data         (port_data),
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
    .raw_take        (raw_take),
    .raw_land        (raw_land),
    .raw_land_high   (raw_land_high),
    .raw_land_data   (raw_land_data),
    .info_index      (info_index),
    .info_slot       (info_slot),
    .info_tile       (info_tile)
  );

  // ROW ENCODERS
  logic [ROWS-1:0]            below_push;
  logic [ROWS-1:0][9:0]       below_sample;
  logic [ROWS-1:0]            above_full;
  logic [ROWS-1:0][1:0]       word_valid;
  logic [ROWS-1:0][1:0][63:0] word_data;
  logic [ROWS-1:0][1:0][6:0]  word_address;
  logic [ROWS-1:0][1:0]       word_pop;
  logic [ROWS-1:0]            done_valid;
  logic [ROWS-1:0]            done_half;
  logic [ROWS-1:0][2:0]       done_row;
  logic [ROWS-1:0][10:0]      done_length;

  for (genvar e = 0; e < ROWS; e++) begin : g_row
    localparam int UP = (e + ROWS - 1) % ROWS;
    localparam int DOWN = (e + 1) % ROWS;

    fbc_enc_row #(
      .INDEX (e)
    ) u_row (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .read_turn       (read_turn),
      .arrive_sequence (arrive_sequence),
      .arrive_rows     (arrive_rows),
      .request         (request[e]),
      .request_word    (request_word[e]),
      .request_offset  (request_offset[e]),
      .beat_valid      (beat_valid),
      .beat_encoder    (beat_encoder),
      .beat_data       (beat_data),
      .above_push      (below_push[UP]),
      .above_sample    (below_sample[UP]),
      .above_full      (above_full[e]),
      .below_push      (below_push[e]),
      .below_sample    (below_sample[e]),
      .below_full      (above_full[DOWN]),
      .word_valid      (word_valid[e]),
      .word_data       (word_data[e]),
      .word_address    (word_address[e]),
      .word_pop        (word_pop[e]),
      .done_valid      (done_valid[e]),
      .done_half       (done_half[e]),
      .done_row        (done_row[e]),
      .done_length     (done_length[e])
    );
  end

  // CODE BUFFER
  logic                  take_valid;
  logic                  take_half;
  logic                  release_valid;
  logic                  release_half;
  logic [2:0]            release_row;
  logic                  discard_valid;
  logic                  discard_half;
  logic                  code_read;
  logic [6:0]            code_address;
  logic [127:0]          code_data;
  logic [1:0]            complete;
  logic [1:0][7:0][10:0] lengths;

  fbc_enc_code_buf u_code_buf (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_address  (word_address),
    .word_pop      (word_pop),
    .done_valid    (done_valid),
    .done_half     (done_half),
    .done_row      (done_row),
    .done_length   (done_length),
    .take_valid    (take_valid),
    .take_half     (take_half),
    .release_valid (release_valid),
    .release_half  (release_half),
    .release_row   (release_row),
    .discard_valid (discard_valid),
    .discard_half  (discard_half),
    .code_read     (code_read),
    .code_address  (code_address),
    .code_data     (code_data),
    .complete      (complete),
    .lengths       (lengths)
  );

  // RAW PATH
  logic       raw_start;
  logic [1:0] raw_slot;
  logic       raw_done;
  logic       credit_ready;
  logic       credit_take;
  logic       free_tile;
  logic       free_valid;
  logic       free_eight;

  fbc_enc_raw u_raw (
    .clk          (clk),
    .rst_n        (reset_n),
    .start        (raw_start),
    .start_slot   (raw_slot),
    .credit_ready (credit_ready),
    .credit_take  (credit_take),
    .want         (raw_want),
    .high         (raw_high),
    .address      (raw_address),
    .take         (raw_take),
    .free_valid   (free_valid),
    .free_eight   (free_eight),
    .done         (raw_done)
  );

  // CODE MERGER
  fbc_enc_merge u_merge (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .complete      (complete),
    .lengths       (lengths),
    .take_valid    (take_valid),
    .take_half     (take_half),
    .release_valid (release_valid),
    .release_half  (release_half),
    .release_row   (release_row),
    .discard_valid (discard_valid),
    .discard_half  (discard_half),
    .code_read     (code_read),
    .code_address  (code_address),
    .code_data     (code_data),
    .info_index    (info_index),
    .info_slot     (info_slot),
    .info_tile     (info_tile),
    .free_tile     (free_tile),
    .raw_start     (raw_start),
    .raw_slot      (raw_slot),
    .raw_done      (raw_done),
    .credit_ready  (credit_ready),
    .credit_take   (credit_take),
    .raw_land      (raw_land),
    .raw_land_high (raw_land_high),
    .raw_land_data (raw_land_data),
    .wb_credit     (port_credit),
    .wb_valid      (wb_valid),
    .wb_first      (wb_first),
    .wb_last       (wb_last),
    .wb_slot       (wb_slot),
    .wb_tile       (wb_tile),
    .wb_entry      (wb_entry),
    .wb_beats      (wb_beats),
    .wb_data       (wb_data)
  );

  // INPUT CREDITS
  fbc_enc_credit u_credit (
    .clk        (clk),
    .rst_n      (reset_n),
    .beat       (port_valid),
    .free_tile  (free_tile),
    .free_valid (free_valid),
    .free_eight (free_eight),
    .in_credit  (in_credit)
  );

endmodule
