// Code buffer: the rows of two tiles, each row in its own 1024-bit region.
module fbc_enc_code_buf
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [ROWS-1:0][1:0]        word_valid,
  input  logic [ROWS-1:0][1:0][63:0]  word_data,
  input  logic [ROWS-1:0][1:0][6:0]   word_address,
  output logic [ROWS-1:0][1:0]        word_pop,
  input  logic [ROWS-1:0]             done_valid,
  input  logic [ROWS-1:0]             done_half,
  input  logic [ROWS-1:0][2:0]        done_row,
  input  logic [ROWS-1:0][10:0]       done_length,
  input  logic                        take_valid,    // the merger took the tile of a half
  input  logic                        take_half,
  input  logic                        release_valid, // the merger has read a row
  input  logic                        release_half,
  input  logic [2:0]                  release_row,
  input  logic                        discard_valid, // a raw tile frees all its rows
  input  logic                        discard_half,
  input  logic                        code_read,
  input  logic [6:0]                  code_address,
  output logic [127:0]                code_data,
  output logic [1:0]                  complete,
  output logic [1:0][7:0][10:0]       lengths
);

  logic checks_armed;  // the register files' checks follow this block's own

  // Even words of a row go to memory 0 and odd words to memory 1, at {half, row, word / 2},
  // so the merger reads 128 bits of a row in one cycle.

  // REGION STATE
  logic [1:0][7:0] region_free; // the merger has read the previous tile's row
  logic [1:0][7:0] row_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_free <= '1;
      row_done <= '0;
    end else begin
      for (int e = 0; e < ROWS; e++) begin
        if (done_valid[e]) begin
          region_free[done_half[e]][done_row[e]] <= 1'b0;
          row_done[done_half[e]][done_row[e]] <= 1'b1;
        end
      end
      if (release_valid) begin
        region_free[release_half][release_row] <= 1'b1;
      end
      if (discard_valid) begin
        region_free[discard_half] <= '1;
      end
      if (take_valid) begin
        row_done[take_half] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ROWS; e++) begin
      if (done_valid[e]) begin
        lengths[done_half[e]][done_row[e]] <= done_length[e];
      end
    end
  end

  assign complete[0] = &row_done[0];
  assign complete[1] = &row_done[1];

  // WRITE TURNS
  // Encoder e writes its even words in turn e and its odd words half a round later.
  logic [2:0] write_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= '0;
    end else begin
      write_turn <= (write_turn == 3'(ROWS - 1)) ? 3'd0 : write_turn + 3'd1;
    end
  end

  logic [1:0]       write_enable;
  logic [1:0][6:0]  write_address;
  logic [1:0][63:0] write_data;

  for (genvar q = 0; q < 2; q++) begin : g_port
    localparam int OFFSET = q * ROWS / 2;
    logic [2:0]      owner;
    logic [6:0]      head_address;
    logic [ROWS-1:0] ready;
    logic            head_ready;
    logic            data_clk;

    for (genvar e = 0; e < ROWS; e++) begin : g_ready
      assign ready[e] = word_valid[e][q] && region_free[word_address[e][q][6]][word_address[e][q][5:3]];
    end

    assign owner = 3'((32'(write_turn) + OFFSET) % ROWS);
    assign head_address = word_address[owner][q];
    assign head_ready = ready[owner];

    for (genvar e = 0; e < ROWS; e++) begin : g_pop
      assign word_pop[e][q] = head_ready && owner == 3'(e);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable[q] <= 1'b0;
      end else begin
        write_enable[q] <= head_ready;
      end
    end

    always_ff @(posedge clk) begin
      if (head_ready) begin
        write_address[q] <= head_address;
      end
    end

    fbc_clk_gate u_data_gate (
      .clk     (clk),
      .en      (head_ready),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    logic [63:0] data;

    always_ff @(posedge data_clk) begin
      data <= word_data[owner][q];
    end

    assign write_data[q] = data;

    fbc_sram_2c128x64 u_memory (
      .clk   (clk),
      .check_enable (checks_armed),
      .wen   (write_enable[q]),
      .waddr (write_address[q]),
      .wdata (write_data[q]),
      .ren   (code_read),
      .raddr (code_address),
      .rdata (code_data[64 * q +: 64])
    );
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

  assign checks_armed = rst_n == 1'b1 && reset_mark[RESET_EDGES - 1] == RESET_MARK;

endmodule
