// Tile sequencer: descriptors, beat presence, header checks, dispatch and ring release.
module fbc_tile_seq
  import fbc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // DESCRIPTORS
  input  logic            desc_valid,
  input  logic [5:0]      desc_tag,
  input  logic [4:0]      desc_base,
  input  logic [3:0]      desc_beats,
  input  logic            desc_raw,
  input  logic            desc_err,
  input  logic [4:0]      desc_entry,

  // BEATS IN THE RING
  input  logic            arr_valid,
  input  logic [4:0]      arr_addr,
  input  logic            arr_err,
  input  logic            beat_done,
  input  logic [4:0]      beat_addr,

  // HEADER READ
  output logic            hdr_req,
  output logic [4:0]      hdr_base,
  input  logic            hdr_grant,
  input  logic            hdr_valid,
  input  logic [127:0]    hdr_data,

  // ROW JOBS
  output logic            job_push,
  output logic [6:0]      job_first [ROWS],
  output logic [6:0]      job_last [ROWS],
  output logic [5:0]      job_pos [ROWS],
  output logic [4:0]      job_base,
  input  logic [ROWS-1:0] job_room,
  input  logic [ROWS-1:0] fetch_done,

  // RETURN ORDER
  output logic            ret_push,
  output logic [1:0]      ret_kind,   // 0 coded, 1 raw, 2 error
  output logic [5:0]      ret_tag,
  output logic [4:0]      ret_base,
  output logic [2:0]      ret_desc,
  input  logic            ret_room,

  // COMPLETION
  output logic            coded_pending,
  input  logic            coded_start,
  input  logic            coded_done,
  input  logic            raw_part,
  input  logic            raw_done,
  input  logic [2:0]      raw_desc,
  output logic            free_valid
);

  localparam int DESC_DEPTH = SLICE_DESCS;
  localparam logic [1:0] KIND_CODED = 2'd0;
  localparam logic [1:0] KIND_RAW = 2'd1;
  localparam logic [1:0] KIND_ERR = 2'd2;

  // DESCRIPTOR STORE
  logic [5:0] store_tag [DESC_DEPTH];
  logic [4:0] store_base [DESC_DEPTH];
  logic [3:0] store_beats [DESC_DEPTH];
  logic       store_raw [DESC_DEPTH];
  logic       store_err [DESC_DEPTH];
  logic [4:0] store_entry [DESC_DEPTH];
  logic [3:0] wr_ptr;
  logic [3:0] disp_ptr;
  logic [3:0] free_ptr;
  logic [2:0] disp_idx;

  assign disp_idx = disp_ptr[2:0];

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      store_tag[wr_ptr[2:0]] <= desc_tag;
      store_base[wr_ptr[2:0]] <= desc_base;
      store_beats[wr_ptr[2:0]] <= desc_beats;
      store_raw[wr_ptr[2:0]] <= desc_raw;
      store_err[wr_ptr[2:0]] <= desc_err || (desc_beats == 4'd0);
      store_entry[wr_ptr[2:0]] <= desc_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
    end else if (desc_valid) begin
      wr_ptr <= wr_ptr + 4'd1;
    end
  end

  // BEAT PRESENCE
  // A beat is marked on arrival with its response, and again once it is written. A tile's marks
  // are cleared at dispatch, which comes before the tile frees its beats. A raw or error tile
  // can be dispatched in the cycle its last beat arrives, before its last beats are written,
  // and those writes then mark nothing.
  logic [31:0] arrived;
  logic [31:0] arrived_err;
  logic [31:0] present;
  logic [31:0] arriving;
  logic [31:0] tile_mask;
  logic [4:0]  first_beat;
  logic        mask_load;
  logic        mask_clear;

  always_comb begin
    arriving = '0;
    arriving[arr_addr] = arr_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
      arrived_err <= '0;
      present <= '0;
    end else begin
      for (int b = 0; b < 32; b++) begin
        if (mask_clear && tile_mask[b]) begin
          arrived[b] <= 1'b0;
          arrived_err[b] <= 1'b0;
        end else if (arriving[b]) begin
          arrived[b] <= 1'b1;
          arrived_err[b] <= arr_err;
        end
        if (mask_clear && tile_mask[b]) begin
          present[b] <= 1'b0;
        end else if (beat_done && (beat_addr == 5'(b)) && arrived[b]) begin
          present[b] <= 1'b1;
        end
      end
    end
  end

  // DISPATCH
  typedef enum logic [2:0] {
    S_IDLE,
    S_CHECK,
    S_HREQ,
    S_HWAIT,
    S_SUM,
    S_PUSH
  } state_t;

  state_t      state;
  logic [31:0] mask_run;
  logic        all_arrived;
  logic        all_in;
  logic        first_in;
  logic        any_err;
  logic [87:0] hdr_shift;
  logic [2:0]  sum_row;
  logic [13:0] sum;
  logic [13:0] starts [9];       // row starts, and T last
  logic        len_err;
  logic        dispatch;
  logic [1:0]  dispatch_kind;
  logic [10:0] row_len;
  logic [1:0]  coded_wr;
  logic [1:0]  coded_rd;
  logic [2:0]  coded_idx [4];
  logic [1:0]  coded_start_count;
  logic        coded_room;
  logic        hdr_err;

  always_comb begin
    mask_run = '0;
    for (int b = 0; b < 16; b++) begin
      if (b < int'(store_beats[disp_idx])) begin
        mask_run[store_base[disp_idx] + 5'(b)] = 1'b1;
      end
    end
  end

  assign all_arrived = ((arrived | arriving) & tile_mask) == tile_mask;
  assign all_in = (present & tile_mask) == tile_mask;
  assign first_in = present[first_beat];
  assign any_err = ((arrived_err | (arr_err ? arriving : 32'd0)) & tile_mask) != '0;
  assign coded_room = (coded_wr - coded_rd) != 2'd3;

  for (genvar j = 0; j < 11; j++) begin : g_len
    assign row_len[10 - j] = hdr_shift[j];
  end

  assign hdr_err = len_err || (starts[8] > {1'b0, store_entry[disp_idx], 8'd0});

  // A coded tile reads its header as soon as its first beat is written, and starts once every
  // beat is written. Error and raw tiles go once every beat has arrived.
  always_comb begin
    dispatch = 1'b0;
    dispatch_kind = KIND_ERR;
    mask_clear = 1'b0;
    if (state == S_CHECK && ret_room) begin
      if (store_err[disp_idx]) begin
        dispatch = 1'b1;
      end else if (all_arrived && any_err) begin
        dispatch = 1'b1;
        mask_clear = 1'b1;
      end else if (all_arrived && store_raw[disp_idx]) begin
        dispatch = 1'b1;
        dispatch_kind = KIND_RAW;
        mask_clear = 1'b1;
      end
    end else if (state == S_PUSH && ret_room && all_arrived) begin
      if (any_err || hdr_err) begin
        dispatch = 1'b1;
        mask_clear = 1'b1;
      end else if (all_in && (job_room == '1) && coded_room && !job_push) begin
        dispatch = 1'b1;
        dispatch_kind = KIND_CODED;
        mask_clear = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      disp_ptr <= '0;
      hdr_req <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (wr_ptr != disp_ptr) begin
            state <= S_CHECK;
          end
        end
        S_CHECK: begin
          if (dispatch) begin
            state <= S_IDLE;
            disp_ptr <= disp_ptr + 4'd1;
          end else if (first_in && !store_err[disp_idx] && !store_raw[disp_idx]) begin
            state <= S_HREQ;
            hdr_req <= 1'b1;
          end
        end
        S_HREQ: begin
          if (hdr_grant) begin
            state <= S_HWAIT;
            hdr_req <= 1'b0;
          end
        end
        S_HWAIT: begin
          if (hdr_valid) begin
            state <= S_SUM;
          end
        end
        S_SUM: begin
          if (sum_row == 3'd7) begin
            state <= S_PUSH;
          end
        end
        S_PUSH: begin
          if (dispatch) begin
            state <= S_IDLE;
            disp_ptr <= disp_ptr + 4'd1;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // The masks load in S_IDLE, through a flag of their own so that the state decode keeps a
  // small fan-out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_load <= 1'b1;
    end else if (dispatch) begin
      mask_load <= 1'b1;
    end else if (wr_ptr != disp_ptr) begin
      mask_load <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_load) begin
      tile_mask <= mask_run;
      first_beat <= store_base[disp_idx];
    end
  end

  assign hdr_base = store_base[disp_idx];

  // HEADER SUMS
  // One row length is added per cycle, which is far inside the 64 cycles of a tile.
  always_ff @(posedge clk) begin
    if (state == S_HWAIT && hdr_valid) begin
      hdr_shift <= hdr_data[87:0];
      sum_row <= '0;
      sum <= 14'd88;
      len_err <= 1'b0;
      starts[0] <= 14'd88;
    end else if (state == S_SUM) begin
      hdr_shift <= hdr_shift >> 11;
      sum_row <= sum_row + 3'd1;
      sum <= sum + {3'd0, row_len};
      starts[4'(sum_row) + 4'd1] <= sum + {3'd0, row_len};
      if (row_len > 11'd1024) begin
        len_err <= 1'b1;
      end
    end
  end

  // JOB PUSH
  // Unit u gets row u + ROWS * p in push p. A row of length zero still gets one word, so its
  // parser cannot wait for ever.
  localparam int PASSES = 8 / ROWS;

  logic        push_active;
  logic        push_pass;
  logic        push_last;
  logic [13:0] row_start [ROWS];
  logic [13:0] row_end [ROWS];
  logic [6:0]  word_start [ROWS];
  logic [6:0]  word_end [ROWS];

  assign push_last = push_pass == 1'(PASSES - 1);
  assign job_push = push_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_active <= 1'b0;
      push_pass <= 1'b0;
    end else if (dispatch && dispatch_kind == KIND_CODED) begin
      push_active <= 1'b1;
      push_pass <= 1'b0;
    end else if (push_active) begin
      push_active <= !push_last;
      push_pass <= !push_pass;
    end
  end

  always_comb begin
    for (int u = 0; u < ROWS; u++) begin
      row_start[u] = push_pass ? starts[u + ROWS * (PASSES - 1)] : starts[u];
      row_end[u] = (push_pass ? starts[u + ROWS * (PASSES - 1) + 1] : starts[u + 1]) - 14'd1;
      word_start[u] = row_start[u][12:6];
      word_end[u] = row_end[u][12:6];
      job_first[u] = (word_start[u] > word_end[u]) ? word_end[u] : word_start[u];
      job_last[u] = word_end[u];
      job_pos[u] = row_start[u][5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      job_base <= store_base[disp_idx];
    end
  end

  // RETURN ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_push <= 1'b0;
    end else begin
      ret_push <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      ret_kind <= dispatch_kind;
      ret_tag <= store_tag[disp_idx];
      ret_base <= store_base[disp_idx];
      ret_desc <= disp_idx;
    end
  end

  // CODED TILES IN FLIGHT
  // Row 7 finishes coded tiles in dispatch order, so a small queue maps them to descriptors.
  always_ff @(posedge clk) begin
    if (dispatch && dispatch_kind == KIND_CODED) begin
      coded_idx[coded_wr] <= disp_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coded_wr <= '0;
      coded_start_count <= '0;
    end else begin
      if (job_push && push_last) begin
        coded_wr <= coded_wr + 2'd1;
      end
      coded_start_count <= coded_start_count + {1'b0, job_push && push_last} - {1'b0, coded_start};
    end
  end

  assign coded_pending = coded_start_count != 2'd0;

  // RING RELEASE
  // A coded tile leaves the ring once row 7 is decoded and every fetcher has been granted its
  // last word. Rows can end their codes early on a corrupt tile while words are still owed.
  logic [DESC_DEPTH-1:0] ring_done;
  logic [2:0]            fetched [ROWS];
  logic [2:0]            released;
  logic [1:0]            done_wait;
  logic                  fetch_clear;
  logic                  coded_release;

  always_comb begin
    fetch_clear = 1'b1;
    for (int r = 0; r < ROWS; r++) begin
      if ((fetched[r] - released) < 3'(PASSES)) begin
        fetch_clear = 1'b0;
      end
    end
  end

  assign coded_release = (done_wait != 2'd0) && fetch_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
      done_wait <= '0;
      coded_rd <= '0;
      for (int r = 0; r < ROWS; r++) begin
        fetched[r] <= '0;
      end
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (fetch_done[r]) begin
          fetched[r] <= fetched[r] + 3'd1;
        end
      end
      done_wait <= done_wait + {1'b0, coded_done} - {1'b0, coded_release};
      if (coded_release) begin
        released <= released + 3'(PASSES);
        coded_rd <= coded_rd + 2'd1;
      end
    end
  end

  // A tile that finishes while it is the oldest is freed at the next edge. A raw tile is freed
  // in two pulses, the first once its first 8 beats have been read, or with the second if it
  // ends without the return reading them (error tile).
  logic [DESC_DEPTH-1:0] done_now;
  logic [DESC_DEPTH-1:0] part_done;
  logic [DESC_DEPTH-1:0] part_now;
  logic                  part_sent;     // the oldest raw tile's first pulse has gone
  logic                  first_due;
  logic                  free_fire;
  logic [2:0]            oldest;

  assign oldest = free_ptr[2:0];
  assign first_due = store_raw[oldest] && !store_err[oldest] && !part_sent;

  always_comb begin
    for (int d = 0; d < DESC_DEPTH; d++) begin
      done_now[d] = ring_done[d]
                  || (raw_done && raw_desc == 3'(d))
                  || (coded_release && coded_idx[coded_rd] == 3'(d));
      part_now[d] = part_done[d] || (raw_part && raw_desc == 3'(d));
    end
    free_fire = done_now[oldest] || (first_due && part_now[oldest]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_done <= '0;
      part_done <= '0;
      part_sent <= 1'b0;
      free_ptr <= '0;
      free_valid <= 1'b0;
    end else begin
      for (int d = 0; d < DESC_DEPTH; d++) begin
        ring_done[d] <= (done_now[d] && !(oldest == 3'(d) && !first_due))
                      || (dispatch && dispatch_kind == KIND_ERR && disp_idx == 3'(d));
        part_done[d] <= part_now[d] && !(oldest == 3'(d) && free_fire);
      end
      free_valid <= free_fire;
      if (free_fire) begin
        part_sent <= first_due;
        if (!first_due) begin
          free_ptr <= free_ptr + 4'd1;
        end
      end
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

  desc_overflow: assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
    desc_valid |-> ((wr_ptr - free_ptr) < 4'(DESC_DEPTH)));

endmodule
