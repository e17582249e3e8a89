// Code merger: header and rows of each tile, bit-aligned into 512-bit write beats.
module fbc_enc_merge
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            complete,
  input  logic [1:0][7:0][10:0] lengths,
  output logic                  take_valid,
  output logic                  take_half,
  output logic                  release_valid,
  output logic                  release_half,
  output logic [2:0]            release_row,
  output logic                  discard_valid,
  output logic                  discard_half,
  output logic                  code_read,
  output logic [6:0]            code_address,
  input  logic [127:0]          code_data,
  output logic [1:0]            info_index,
  input  logic [3:0]            info_slot,
  input  logic [16:0]           info_tile,
  output logic                  free_tile,
  output logic                  raw_start,
  output logic [1:0]            raw_slot,
  input  logic                  raw_done,
  output logic                  credit_ready,
  input  logic                  credit_take,
  input  logic [3:0]            raw_land,
  input  logic [3:0]            raw_land_high,
  input  logic [3:0][63:0]      raw_land_data,
  input  logic                  wb_credit,
  output logic                  wb_valid,
  output logic                  wb_first,
  output logic                  wb_last,
  output logic [3:0]            wb_slot,
  output logic [16:0]           wb_tile,
  output logic [4:0]            wb_entry,
  output logic [3:0]            wb_beats,
  output logic [511:0]          wb_data
);

  typedef enum logic [3:0] {
    IDLE,
    SUM_PAIRS,
    SUM_QUADS,
    SUM_CHOICE,
    DECIDE,
    HEADER,
    CODE,
    FLUSH,
    RAW
  } state_t;

  state_t state;

  // TILE LENGTH
  // Both halves are summed in pairs and quads, the half is chosen in a stage of its own, and
  // the total follows in time for DECIDE, so the half select stays out of the adders.
  logic                  tile_half;
  logic [1:0]            tile_slot;
  logic [1:0][3:0][11:0] pair_sum;
  logic [1:0][1:0][12:0] quad_sum;
  logic [1:0][12:0]      chosen_sum;
  logic [13:0]           total;
  logic [7:0][10:0]      row_length;
  logic                  raw;

  assign row_length = lengths[tile_half];
  assign raw = total > 14'd5120;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 4; i++) begin
        pair_sum[h][i] <= {1'b0, lengths[h][2 * i]} + {1'b0, lengths[h][2 * i + 1]};
      end
      for (int i = 0; i < 2; i++) begin
        quad_sum[h][i] <= {1'b0, pair_sum[h][2 * i]} + {1'b0, pair_sum[h][2 * i + 1]};
      end
    end
    chosen_sum <= quad_sum[tile_half];
    total <= {1'b0, chosen_sum[0]} + {1'b0, chosen_sum[1]} + 14'd88;
  end

  // CHUNK ISSUE
  // Every cycle one chunk of up to 128 bits is read from a row; its position within the
  // beat is all that the alignment needs. A chunk is issued only while a write credit is
  // free, whether or not it completes a beat, so that the credit test comes from a register.
  logic [2:0]  credits;
  logic        credit_used_late;
  logic [8:0]  position;   // bit position in the current beat
  logic [2:0]  row;
  logic [2:0]  pair;
  logic [10:0] remaining;  // bits of the row from this chunk on
  logic        final_pair; // remaining <= 128
  logic        single;     // remaining <= 64
  logic [7:0]  chunk_bits;
  logic [9:0]  position_sum;
  logic        completes;
  logic        go;
  logic [10:0] next_length;

  assign chunk_bits = final_pair ? remaining[7:0] : 8'd128;
  assign position_sum = {1'b0, position} + {2'b00, chunk_bits};
  assign completes = (state == FLUSH) ? position != 9'd0 : position_sum[9];
  assign next_length = row_length[row + 3'd1];

  // A credit used in this cycle is taken off the count one cycle later, so the test allows for it.
  assign credit_ready = credits > 3'(credit_used_late);
  assign go = credit_ready || (state == FLUSH && position == 9'd0);

  logic issue_code;
  logic issue_flush;
  logic issue_header;
  logic credit_used;

  assign issue_header = state == HEADER;
  assign issue_code = state == CODE && go;
  assign issue_flush = state == FLUSH && go;
  assign credit_used = ((issue_code || issue_flush) && completes) || credit_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      tile_half <= '0;
      tile_slot <= '0;
      credits <= 3'(WB_CREDITS);
      credit_used_late <= 1'b0;
    end else begin
      credit_used_late <= credit_used;
      credits <= credits + 3'(wb_credit) - 3'(credit_used_late);
      case (state)
        IDLE: begin
          if (complete[tile_half]) begin
            state <= SUM_PAIRS;
          end
        end
        SUM_PAIRS: state <= SUM_QUADS;
        SUM_QUADS: state <= SUM_CHOICE;
        SUM_CHOICE: state <= DECIDE;
        DECIDE: state <= raw ? RAW : HEADER;
        HEADER: state <= CODE;
        CODE: begin
          if (go && final_pair && row == 3'd7) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (go) begin
            state <= IDLE;
            tile_half <= !tile_half;
            tile_slot <= (tile_slot == 2'd2) ? 2'd0 : tile_slot + 2'd1;
          end
        end
        RAW: begin
          if (raw_done) begin
            state <= IDLE;
            tile_half <= !tile_half;
            tile_slot <= (tile_slot == 2'd2) ? 2'd0 : tile_slot + 2'd1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue_header) begin
      position <= 9'd88;
      row <= 3'd0;
      pair <= 3'd0;
      remaining <= row_length[0];
      final_pair <= row_length[0] <= 11'd128;
      single <= row_length[0] <= 11'd64;
    end else if (issue_code) begin
      position <= position_sum[8:0];
      if (final_pair) begin
        row <= row + 3'd1;
        pair <= 3'd0;
        remaining <= next_length;
        final_pair <= next_length <= 11'd128;
        single <= next_length <= 11'd64;
      end else begin
        pair <= pair + 3'd1;
        remaining <= remaining - 11'd128;
        final_pair <= remaining <= 11'd256;
        single <= remaining <= 11'd192;
      end
    end
  end

  // TILE HAND-OFF
  logic [3:0]  out_slot;
  logic [16:0] out_tile;
  logic [4:0]  out_entry;
  logic [3:0]  out_beats;

  assign info_index = tile_slot;
  assign raw_slot = tile_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      discard_valid <= 1'b0;
      release_valid <= 1'b0;
      free_tile <= 1'b0;
      raw_start <= 1'b0;
    end else begin
      take_valid <= state == DECIDE;
      discard_valid <= state == DECIDE && raw;
      free_tile <= state == DECIDE && !raw;
      raw_start <= state == DECIDE && raw;
      release_valid <= issue_code && final_pair;
    end
  end

  always_ff @(posedge clk) begin
    take_half <= tile_half;
    discard_half <= tile_half;
    release_half <= tile_half;
    release_row <= row;
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      out_slot <= info_slot;
      out_tile <= info_tile;
      out_entry <= raw ? 5'd31 : 5'(total[13:8]) + 5'(total[7:0] != 8'd0);
      out_beats <= raw ? 4'd10 : 4'(total[13:9]) + 4'(total[8:0] != 9'd0);
    end
  end

  // STAGE 1: CODE BUFFER READ
  logic       read_valid;
  logic       read_header;
  logic       read_flush;
  logic       read_single;
  logic       read_emit;
  logic [8:0] read_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      code_read <= 1'b0;
    end else begin
      read_valid <= issue_header || issue_code || issue_flush;
      code_read <= issue_code;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_header || issue_code || issue_flush) begin
      read_header <= issue_header;
      read_flush <= issue_flush;
      read_single <= single;
      read_emit <= completes && !issue_header;
      read_position <= issue_header ? 9'd0 : position;
    end
    if (issue_code) begin
      code_address <= {tile_half, row, pair};
    end
  end

  // STAGE 2: CODE BUFFER DATA
  logic       fetch_valid;
  logic       fetch_header;
  logic       fetch_flush;
  logic       fetch_single;
  logic       fetch_emit;
  logic [8:0] fetch_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      fetch_header <= read_header;
      fetch_flush <= read_flush;
      fetch_single <= read_single;
      fetch_emit <= read_emit;
      fetch_position <= read_position;
    end
  end

  // STAGE 3: CHUNK DATA
  // The chunk is shifted by whole 16-bit steps here and by the remaining bits in stage 4.
  logic         data_valid;
  logic         data_flush;
  logic         data_emit;
  logic [2:0]   data_word;
  logic [175:0] data_bits;
  logic [127:0] chunk;
  logic [87:0]  header_bits;
  logic         data_clk;

  // Lengths go out most significant bit first, eleven bits per row.
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int t = 0; t < 11; t++) begin
        header_bits[11 * r + t] = row_length[r][10 - t];
      end
    end
  end

  always_comb begin
    if (fetch_header) begin
      chunk = {40'b0, header_bits};
    end else if (fetch_flush) begin
      chunk = '0;
    end else begin
      chunk = {fetch_single ? 64'b0 : code_data[127:64], code_data[63:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= fetch_valid;
    end
  end

  // The fine shift is kept in eight copies, one for each 24-bit slice of the alignment,
  // because a single register would drive every multiplexer of the shifter.
  logic [7:0][3:0] data_shift;

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      data_flush <= fetch_flush;
      data_emit <= fetch_emit;
      data_word <= fetch_position[8:6];
      data_shift <= {8{fetch_position[3:0]}};
    end
  end

  fbc_clk_gate u_data_gate (
    .clk     (clk),
    .en      (fetch_valid),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_bits <= {48'b0, chunk} << {fetch_position[5:4], 4'b0};
  end

  // STAGE 4: ALIGNMENT
  logic         align_valid;
  logic         align_flush;
  logic         align_emit;
  logic [191:0] align_bits;
  logic         align_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= data_valid;
    end
  end

  // The word index is kept in one copy for each pair of assembly words, for the same reason.
  logic [4:0][2:0] align_word_copy;

  always_ff @(posedge clk) begin
    if (data_valid) begin
      align_flush <= data_flush;
      align_emit <= data_emit;
      align_word_copy <= {5{data_word}};
    end
  end

  fbc_clk_gate u_align_gate (
    .clk     (clk),
    .en      (data_valid),
    .test_en (scan_en),
    .gclk    (align_clk)
  );

  always_ff @(posedge align_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      align_bits[24 * slice +: 24] <= 24'(({16'b0, data_bits} << data_shift[slice]) >> (24 * slice));
    end
  end

  // STAGE 5: BEAT ASSEMBLY
  // Words 8 and 9 hold the part of a chunk that runs into the next beat.
  logic [9:0][63:0] assembly;
  logic [9:0][63:0] merged;
  logic [7:0]       raw_words;
  logic [7:0]       raw_words_seen; // words of the raw beat already in the assembly
  logic [7:0]       raw_words_next;
  logic             raw_full;
  logic             emit;
  logic             assembly_update;
  logic             assembly_clk;
  logic [3:0]       beat_count;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      merged[k] = assembly[k];
      if (align_valid && 4'(k) == 4'(align_word_copy[k / 2])) begin
        merged[k] = merged[k] | align_bits[63:0];
      end
      if (align_valid && 4'(k) == 4'(align_word_copy[k / 2]) + 4'd1) begin
        merged[k] = merged[k] | align_bits[127:64];
      end
      if (align_valid && 4'(k) == 4'(align_word_copy[k / 2]) + 4'd2) begin
        merged[k] = merged[k] | align_bits[191:128];
      end
    end
    for (int k = 0; k < 8; k++) begin
      raw_words[k] = raw_land[k % 4] && raw_land_high[k % 4] == (k >= 4);
      if (raw_words[k]) begin
        merged[k] = merged[k] | raw_land_data[k % 4];
      end
    end
  end

  assign raw_words_next = raw_words_seen | raw_words;
  assign raw_full = raw_words_next == 8'hFF;
  assign emit = (align_valid && align_emit) || raw_full;
  assign assembly_update = align_valid || raw_land != 4'd0 || state == DECIDE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_words_seen <= '0;
    end else begin
      raw_words_seen <= raw_full ? 8'd0 : raw_words_next;
    end
  end

  fbc_clk_gate u_assembly_gate (
    .clk     (clk),
    .en      (assembly_update),
    .test_en (scan_en),
    .gclk    (assembly_clk)
  );

  // The assembly holds no data after reset, so it is cleared before every tile.
  always_ff @(posedge assembly_clk) begin
    if ((align_valid && align_flush) || raw_full || state == DECIDE) begin
      assembly <= '0;
    end else if (align_valid && align_emit) begin
      assembly <= {512'b0, merged[9], merged[8]};
    end else begin
      assembly <= merged;
    end
  end

  // WRITE BEATS
  logic wb_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      beat_count <= '0;
    end else if (emit) begin
      beat_count <= beat_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      wb_first <= beat_count == 4'd0;
      wb_last <= beat_count == out_beats - 4'd1;
      wb_slot <= out_slot;
      wb_tile <= out_tile;
      wb_entry <= out_entry;
      wb_beats <= out_beats;
    end
  end

  fbc_clk_gate u_wb_gate (
    .clk     (clk),
    .en      (emit),
    .test_en (scan_en),
    .gclk    (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_data <= merged[7:0];
  end

endmodule
