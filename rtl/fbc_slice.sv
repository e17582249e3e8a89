// Decode slice: bitstream buffer, tile sequencer, row decoders, line buffer and return path.
module fbc_slice
  import fbc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic                    desc_valid,
  input  logic [5:0]              desc_tag,
  input  logic [4:0]              desc_base,
  input  logic [3:0]              desc_beats,
  input  logic                    desc_raw,
  input  logic                    desc_err,
  input  logic [4:0]              desc_entry,

  input  logic                    rd_valid,
  input  logic [4:0]              rd_addr,
  input  logic                    rd_err,
  input  logic [511:0]            rd_data,

  output logic                    free_valid,

  output logic                    ret_valid,
  output logic [5:0]              ret_tag,
  output logic [3:0]              ret_beat,
  output logic                    ret_err,
  output logic [319:0]            ret_data,
  input  logic                    ret_credit
);

  // Chains are stitched in layout.
  assign scan_out = '0;

  // RESET
  // The port reset is registered once before it fans out, so the port sees a single flip-flop.
  // The input registers of descriptors and beats take the port reset itself, so a transfer in the
  // first cycle after reset is kept while the logic behind them leaves reset one cycle later.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // DESCRIPTOR PORT
  logic       desc_valid_q;
  logic [5:0] desc_tag_q;
  logic [4:0] desc_base_q;
  logic [3:0] desc_beats_q;
  logic       desc_raw_q;
  logic       desc_err_q;
  logic [4:0] desc_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      desc_tag_q <= desc_tag;
      desc_base_q <= desc_base;
      desc_beats_q <= desc_beats;
      desc_raw_q <= desc_raw;
      desc_err_q <= desc_err;
      desc_entry_q <= desc_entry;
    end
  end

  // BITSTREAM BUFFER
  logic            arr_valid;
  logic [4:0]      arr_addr;
  logic            arr_err;
  logic            beat_done;
  logic [4:0]      beat_addr;
  logic            hdr_req;
  logic [4:0]      hdr_base;
  logic            hdr_grant;
  logic [1:0]      raw_req;
  logic [6:0]      raw_addr [2];
  logic [ROWS-1:0] row_req;
  logic [7:0]      row_addr [ROWS];
  logic [1:0]      row_flags [ROWS];
  logic [ROWS-1:0] row_grant;
  logic [ROWS-1:0] fetch_done;
  logic [1:0]      data_valid;
  logic [ROWS-1:0] data_row [2];
  logic [1:0]      data_hdr;
  logic [1:0]      data_flags [2];
  logic [63:0]     data_word [2];

  fbc_bs_ring u_ring (
    .clk        (clk),
    .rst_n      (reset_n),
    .port_rst_n (rst_n),
    .scan_en    (scan_en),
    .rd_valid   (rd_valid),
    .rd_addr    (rd_addr),
    .rd_err     (rd_err),
    .rd_data    (rd_data),
    .arr_valid  (arr_valid),
    .arr_addr   (arr_addr),
    .arr_err    (arr_err),
    .beat_done  (beat_done),
    .beat_addr  (beat_addr),
    .hdr_req    (hdr_req),
    .hdr_base   (hdr_base),
    .hdr_grant  (hdr_grant),
    .raw_req    (raw_req),
    .raw_addr   (raw_addr),
    .row_req    (row_req),
    .row_addr   (row_addr),
    .row_flags  (row_flags),
    .row_grant  (row_grant),
    .data_valid (data_valid),
    .data_row   (data_row),
    .data_hdr   (data_hdr),
    .data_flags (data_flags),
    .data_word  (data_word)
  );

  // TILE SEQUENCER
  logic            job_push;
  logic [6:0]      job_first [ROWS];
  logic [6:0]      job_last [ROWS];
  logic [5:0]      job_pos [ROWS];
  logic [4:0]      job_base;
  logic [ROWS-1:0] job_room;
  logic            ret_push;
  logic [1:0]      ret_kind;
  logic [5:0]      ret_push_tag;
  logic [4:0]      ret_base;
  logic [2:0]      ret_desc;
  logic            ret_room;
  logic            coded_pending;
  logic            coded_start;
  logic            coded_done;
  logic            raw_part;
  logic            raw_done;
  logic [2:0]      raw_desc;

  fbc_tile_seq u_seq (
    .clk           (clk),
    .rst_n         (reset_n),
    .desc_valid    (desc_valid_q),
    .desc_tag      (desc_tag_q),
    .desc_base     (desc_base_q),
    .desc_beats    (desc_beats_q),
    .desc_raw      (desc_raw_q),
    .desc_err      (desc_err_q),
    .desc_entry    (desc_entry_q),
    .arr_valid     (arr_valid),
    .arr_addr      (arr_addr),
    .arr_err       (arr_err),
    .beat_done     (beat_done),
    .beat_addr     (beat_addr),
    .hdr_req       (hdr_req),
    .hdr_base      (hdr_base),
    .hdr_grant     (hdr_grant),
    .hdr_valid     (data_hdr[0]),
    .hdr_data      ({data_word[1], data_word[0]}),
    .job_push      (job_push),
    .job_first     (job_first),
    .job_last      (job_last),
    .job_pos       (job_pos),
    .job_base      (job_base),
    .job_room      (job_room),
    .fetch_done    (fetch_done),
    .ret_push      (ret_push),
    .ret_kind      (ret_kind),
    .ret_tag       (ret_push_tag),
    .ret_base      (ret_base),
    .ret_desc      (ret_desc),
    .ret_room      (ret_room),
    .coded_pending (coded_pending),
    .coded_start   (coded_start),
    .coded_done    (coded_done),
    .raw_part      (raw_part),
    .raw_done      (raw_done),
    .raw_desc      (raw_desc),
    .free_valid    (free_valid)
  );

  // WAVEFRONT
  logic            adv;
  logic [ROWS-1:0] sched_valid;
  logic [5:0]      sched_col [ROWS];
  logic [ROWS-1:0] sched_slot;
  logic [ROWS-1:0] sched_pass;
  logic [ROWS-1:0] res_ready;
  logic            slot_clear;
  logic            slot_clear_id;

  fbc_wavefront u_wave (
    .clk           (clk),
    .rst_n         (reset_n),
    .res_ready     (res_ready),
    .adv           (adv),
    .sched_valid   (sched_valid),
    .sched_col     (sched_col),
    .sched_slot    (sched_slot),
    .sched_pass    (sched_pass),
    .coded_pending (coded_pending),
    .coded_start   (coded_start),
    .coded_done    (coded_done),
    .slot_release  (slot_clear)
  );

  // ROW DECODERS
  logic [9:0]      sample [ROWS];
  logic [9:0]      sample_prev [ROWS];
  logic [9:0]      up_sample [ROWS];
  logic [9:0]      up_prev [ROWS];

  // UPPER ROW
  // Unit u reads unit u-1. With ROWS = 4, unit 0 starts row 4 when unit 3 is 64 - 2 * ROWS
  // steps past the same column of row 3, so a delay line that moves on every step holds it.
  for (genvar r = 1; r < ROWS; r++) begin : g_up
    assign up_sample[r] = sample[r - 1];
    assign up_prev[r] = sample_prev[r - 1];
  end

  if (ROWS < 8) begin : g_wrap
    localparam int DELAY = 64 - 2 * ROWS;
    logic [9:0] wrap_line [DELAY + 1];

    always_ff @(posedge clk) begin
      if (adv) begin
        wrap_line[0] <= sample[ROWS - 1];
        for (int d = 1; d <= DELAY; d++) begin
          wrap_line[d] <= wrap_line[d - 1];
        end
      end
    end

    assign up_sample[0] = wrap_line[DELAY - 1];
    assign up_prev[0] = wrap_line[DELAY];
  end else begin : g_top
    assign up_sample[0] = sample[0];
    assign up_prev[0] = sample_prev[0];
  end
  logic [ROWS-1:0] lb_pend;
  logic [2:0]      lb_row [ROWS];
  logic [3:0]      lb_word [ROWS];
  logic [ROWS-1:0] lb_slot;
  logic [39:0]     lb_data [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic        word_valid;
    logic [63:0] word_data;
    logic [1:0]  word_flags;

    assign word_valid = (data_valid[0] && data_row[0][r]) || (data_valid[1] && data_row[1][r]);
    assign word_data = data_row[1][r] ? data_word[1] : data_word[0];
    assign word_flags = data_row[1][r] ? data_flags[1] : data_flags[0];

    fbc_row_dec #(
      .ROW (r)
    ) u_row (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .job_push    (job_push),
      .job_first   (job_first[r]),
      .job_last    (job_last[r]),
      .job_pos     (job_pos[r]),
      .job_base    (job_base),
      .job_room    (job_room[r]),
      .fetch_req   (row_req[r]),
      .fetch_addr  (row_addr[r]),
      .fetch_flags (row_flags[r]),
      .fetch_grant (row_grant[r]),
      .fetch_done  (fetch_done[r]),
      .word_valid  (word_valid),
      .word_data   (word_data),
      .word_flags  (word_flags),
      .adv         (adv),
      .sched_valid (sched_valid[r]),
      .sched_col   (sched_col[r]),
      .sched_slot  (sched_slot[r]),
      .sched_pass  (sched_pass[r]),
      .up_sample   (up_sample[r]),
      .up_prev     (up_prev[r]),
      .res_ready   (res_ready[r]),
      .sample      (sample[r]),
      .sample_prev (sample_prev[r]),
      .lb_pend     (lb_pend[r]),
      .lb_row      (lb_row[r]),
      .lb_word     (lb_word[r]),
      .lb_slot     (lb_slot[r]),
      .lb_data     (lb_data[r])
    );
  end

  // LINE BUFFER
  logic         lb_rd_en;
  logic [5:0]   lb_rd_addr;
  logic [159:0] lb_samples;
  logic [31:0]  half_ready;

  fbc_line_buf u_lb (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .row_pend      (lb_pend),
    .row_index     (lb_row),
    .row_word      (lb_word),
    .row_slot      (lb_slot),
    .row_data      (lb_data),
    .rd_en         (lb_rd_en),
    .rd_addr       (lb_rd_addr),
    .rd_samples    (lb_samples),
    .half_ready    (half_ready),
    .slot_clear    (slot_clear),
    .slot_clear_id (slot_clear_id)
  );

  // RETURN PATH
  fbc_slice_ret u_ret (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .push          (ret_push),
    .push_kind     (ret_kind),
    .push_tag      (ret_push_tag),
    .push_base     (ret_base),
    .push_desc     (ret_desc),
    .room          (ret_room),
    .half_ready    (half_ready),
    .lb_rd_en      (lb_rd_en),
    .lb_rd_addr    (lb_rd_addr),
    .lb_samples    (lb_samples),
    .slot_clear    (slot_clear),
    .slot_clear_id (slot_clear_id),
    .raw_req       (raw_req),
    .raw_addr      (raw_addr),
    .ring_word     (data_word),
    .raw_part      (raw_part),
    .raw_done      (raw_done),
    .raw_desc      (raw_desc),
    .ret_credit    (ret_credit),
    .ret_valid     (ret_valid),
    .ret_tag       (ret_tag),
    .ret_beat      (ret_beat),
    .ret_err       (ret_err),
    .ret_data      (ret_data)
  );

endmodule
