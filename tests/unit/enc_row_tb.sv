// Row encoders against the reference coder, with a behavioral input and code buffer.
module enc_row_tb;

  import fbc_pkg::*;
  import enc_model_pkg::*;

  localparam int TILES = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STIMULUS
  tile_t tiles [TILES];
  int    seed = 1;

  function automatic tile_t make_tile(int kind, int n);
    tile_t x;
    for (int r = 0; r < 8; r++) begin
      for (int i = 0; i < 64; i++) begin
        case (kind)
          0: x[r][i] = sample_t'(300 + 3 * i + 5 * r + (($urandom() % 5) - 2));
          1: x[r][i] = sample_t'($urandom());
          2: x[r][i] = ((i + r) % 2 == 0) ? 10'd0 : 10'd1023;
          3: x[r][i] = sample_t'(n * 37);
          default: x[r][i] = sample_t'(512 + (($urandom() % 64) - 32));
        endcase
      end
    end
    return x;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int n = 0; n < TILES; n++) begin
      tiles[n] = make_tile(n % 5, n);
    end
  end

  // ENCODERS
  logic [2:0]            read_turn = '0;
  logic [2:0]            arrive_sequence = '0;
  logic [3:0]            arrive_rows = '0;
  logic [ROWS-1:0]       request;
  logic [ROWS-1:0][7:0]  request_word;
  logic [ROWS-1:0][1:0]  request_offset;
  logic                  beat_valid = 1'b0;
  logic [2:0]            beat_encoder = '0;
  logic [79:0]           beat_data = '0;
  logic [ROWS-1:0]       below_push;
  logic [ROWS-1:0][9:0]  below_sample;
  logic [ROWS-1:0]       above_full;
  logic [ROWS-1:0][1:0]  word_valid;
  logic [ROWS-1:0][1:0][63:0] word_data;
  logic [ROWS-1:0][1:0][6:0]  word_address;
  logic [ROWS-1:0][1:0]  word_pop;
  logic [ROWS-1:0]       done_valid;
  logic [ROWS-1:0]       done_half;
  logic [ROWS-1:0][2:0]  done_row;
  logic [ROWS-1:0][10:0] done_length;

  for (genvar e = 0; e < ROWS; e++) begin : g_row
    localparam int UP = (e + ROWS - 1) % ROWS;
    localparam int DOWN = (e + 1) % ROWS;

    fbc_enc_row #(.INDEX(e)) u_row (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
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

  // BUFFER MODEL
  logic [63:0] words [240];
  int          written = 0;   // beats written in total
  int          tiles_done [TILES];
  int          rows_done [8];
  logic [47:0] carry;

  function automatic logic [79:0] tile_beat(int n, int k);
    logic [79:0] beat;
    for (int j = 0; j < 8; j++) begin
      beat[10 * j +: 10] = tiles[n][(8 * k + j) / 64][(8 * k + j) % 64];
    end
    return beat;
  endfunction

  // One beat a cycle while the three tile slots have room.
  always @(posedge clk) begin
    if (rst_n && written < 64 * TILES) begin
      int n;
      int k;
      int base;
      int word;
      logic [79:0] beat;
      n = written / 64;
      k = written % 64;
      if (n < 3 || tiles_done[n - 3] == 8) begin
        beat = tile_beat(n, k);
        base = 80 * (n % 3);
        word = (k / 4) * 5 + (k % 4);
        case (k % 4)
          0: begin
            words[base + word] = beat[63:0];
            carry[15:0] = beat[79:64];
          end
          1: begin
            words[base + word] = {beat[47:0], carry[15:0]};
            carry[31:0] = beat[79:48];
          end
          2: begin
            words[base + word] = {beat[31:0], carry[31:0]};
            carry[47:0] = beat[79:32];
          end
          default: begin
            words[base + word] = {beat[15:0], carry[47:0]};
            words[base + word + 1] = beat[79:16];
          end
        endcase
        written++;
        arrive_sequence <= 3'((written) / 64);
        arrive_rows <= 4'((written % 64) / 8);
      end
    end
  end

  // Reads reach the encoder five cycles after the grant, as in the buffer.
  logic [79:0] pipe_data [5];
  logic        pipe_valid [5];
  logic [2:0]  pipe_encoder [5];

  always @(posedge clk) begin
    int e;
    logic [127:0] pair;
    e = int'(read_turn);
    read_turn <= (read_turn == 3'(ROWS - 1)) ? 3'd0 : read_turn + 3'd1;
    pipe_valid[0] <= rst_n && request[e];
    pipe_encoder[0] <= 3'(e);
    pair = {words[(int'(request_word[e]) + 1) % 240], words[request_word[e]]};
    pipe_data[0] <= 80'(pair >> (16 * request_offset[e]));
    for (int s = 1; s < 3; s++) begin
      pipe_valid[s] <= pipe_valid[s - 1];
      pipe_encoder[s] <= pipe_encoder[s - 1];
      pipe_data[s] <= pipe_data[s - 1];
    end
    beat_valid <= pipe_valid[2];
    beat_encoder <= pipe_encoder[2];
    beat_data <= pipe_data[2];
  end

  // CODE WORDS
  logic [63:0] code [2][8][16];

  // From tile 8 to tile 13 the last encoder's words are taken only every 64 cycles, so that
  // encoder falls behind and the writer waits three tiles ahead of it.
  always_comb begin
    for (int e = 0; e < ROWS; e++) begin
      for (int q = 0; q < 2; q++) begin
        if (e == ROWS - 1 && written >= 8 * 64 && written < 14 * 64) begin
          word_pop[e][q] = word_valid[e][q] && cycle % 64 == 0;
        end else begin
          word_pop[e][q] = word_valid[e][q] && ((e + q + cycle) % 3 != 0);
        end
      end
    end
  end

  int lag_seen = 0;

  always @(posedge clk) begin
    int behind;
    behind = int'(arrive_sequence - g_row[ROWS - 1].u_row.request_sequence) % 8;
    lag_seen = (behind < 4 && behind > lag_seen) ? behind : lag_seen;
  end

  always @(posedge clk) begin
    for (int e = 0; e < ROWS; e++) begin
      for (int q = 0; q < 2; q++) begin
        if (word_pop[e][q]) begin
          code[word_address[e][q][6]][word_address[e][q][5:3]][{word_address[e][q][2:0], 1'(q)}] = word_data[e][q];
        end
      end
      if (done_valid[e]) begin
        int r;
        int n;
        int length;
        row_bits_t expected;
        r = done_row[e];
        n = rows_done[r];
        length = encode_row(tiles[n], r, expected);
        if (int'(done_length[e]) != length) begin
          errors++;
          $display("ERROR tile %0d row %0d length %0d expected %0d", n, r, done_length[e], length);
        end else if (done_half[e] != 1'(n % 2)) begin
          errors++;
          $display("ERROR tile %0d row %0d half %0d", n, r, done_half[e]);
        end else begin
          for (int w = 0; w < (length + 63) / 64; w++) begin
            logic [63:0] want;
            want = expected[64 * w +: 64];
            if (code[n % 2][r][w] !== want) begin
              errors++;
              $display("ERROR tile %0d row %0d word %0d %h expected %h", n, r, w, code[n % 2][r][w], want);
            end
          end
        end
        rows_done[r]++;
        tiles_done[n]++;
      end
    end
  end

  // RUN
  initial begin
    for (int n = 0; n < TILES; n++) begin
      tiles_done[n] = 0;
    end
    for (int r = 0; r < 8; r++) begin
      rows_done[r] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    fork
      wait (tiles_done[TILES - 1] == 8);
      repeat (200 * TILES) @(posedge clk);
    join_any
    if (tiles_done[TILES - 1] != 8) begin
      errors++;
      $display("ERROR timeout with %0d rows of the last tile done", tiles_done[TILES - 1]);
    end
    if (lag_seen != 3) begin
      errors++;
      $display("ERROR the writer was at most %0d tiles ahead of the last row", lag_seen);
    end
    $display("enc_row_tb: %0d tiles in %0d cycles, %0d errors", TILES, cycle, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
