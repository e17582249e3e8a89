// Input buffer: three tiles of samples in four register files.
module fbc_enc_in_buf
  import fbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [3:0]           in_slot,
  input  logic [16:0]          in_tile,
  input  logic [79:0]          in_data,
  output logic [2:0]           arrive_sequence,
  output logic [3:0]           arrive_rows,
  output logic [2:0]           read_turn,
  input  logic [ROWS-1:0]      request,
  input  logic [ROWS-1:0][7:0] request_word,
  input  logic [ROWS-1:0][1:0] request_offset,
  output logic                 beat_valid,
  output logic [2:0]           beat_encoder,
  output logic [79:0]          beat_data,
  input  logic [3:0]           raw_want,
  input  logic [3:0]           raw_high,
  input  logic [3:0][5:0]      raw_address,
  output logic [3:0]           raw_take,
  output logic [3:0]           raw_land,
  output logic [3:0]           raw_land_high,
  output logic [3:0][63:0]     raw_land_data,
  input  logic [1:0]           info_index,
  output logic [3:0]           info_slot,
  output logic [16:0]          info_tile
);

  logic checks_armed;  // the register files' checks follow this block's own

  // Word w of the tile in slot s is word 80s + w of the buffer, in memory w mod 4 at row 20s + w / 4.

  // PACKING
  logic [5:0]  write_beat;
  logic [6:0]  write_word;
  logic [1:0]  write_slot;
  logic [47:0] carry;
  logic [63:0] word_first;
  logic [63:0] word_second;
  logic        two_words;
  logic [5:0]  slot_base;
  logic [6:0]  write_word_next;
  logic [1:0]  memory_first;
  logic [1:0]  memory_second;

  always_comb begin
    word_second = in_data[79:16];
    case (write_beat[1:0])
      2'd0: word_first = in_data[63:0];
      2'd1: word_first = {in_data[47:0], carry[15:0]};
      2'd2: word_first = {in_data[31:0], carry[31:0]};
      default: word_first = {in_data[15:0], carry[47:0]};
    endcase
  end

  assign two_words = write_beat[1:0] == 2'd3;
  assign slot_base = 6'(write_slot) * 6'd20;
  assign write_word_next = write_word + 7'd1;
  assign memory_first = write_word[1:0];
  assign memory_second = write_word_next[1:0];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      case (write_beat[1:0])
        2'd0: carry[15:0] <= in_data[79:64];
        2'd1: carry[31:0] <= in_data[79:48];
        2'd2: carry[47:0] <= in_data[79:32];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat <= '0;
      write_word <= '0;
      write_slot <= '0;
      arrive_sequence <= '0;
      arrive_rows <= '0;
    end else if (in_valid) begin
      write_beat <= write_beat + 6'd1;
      if (write_beat == 6'd63) begin
        write_word <= '0;
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
        arrive_sequence <= arrive_sequence + 3'd1;
        arrive_rows <= '0;
      end else begin
        write_word <= write_word + (two_words ? 7'd2 : 7'd1);
        if (write_beat[2:0] == 3'd7) begin
          arrive_rows <= arrive_rows + 4'd1;
        end
      end
    end
  end

  // TILE NAMES
  logic [2:0][3:0]  name_slot;
  logic [2:0][16:0] name_tile;

  always_ff @(posedge clk) begin
    if (in_valid && write_beat == 6'd0) begin
      name_slot[write_slot] <= in_slot;
      name_tile[write_slot] <= in_tile;
    end
  end

  always_comb begin
    info_slot = name_slot[0];
    info_tile = name_tile[0];
    for (int i = 1; i < 3; i++) begin
      if (info_index == 2'(i)) begin
        info_slot = name_slot[i];
        info_tile = name_tile[i];
      end
    end
  end

  // WRITE PORTS
  logic [3:0]       write_enable;
  logic [3:0][5:0]  write_address;
  logic [3:0][63:0] write_data;

  for (genvar s = 0; s < 4; s++) begin : g_write
    wire take_first = in_valid && memory_first == 2'(s);
    wire take_second = in_valid && two_words && memory_second == 2'(s);
    logic data_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable[s] <= 1'b0;
      end else begin
        write_enable[s] <= take_first || take_second;
      end
    end

    always_ff @(posedge clk) begin
      if (take_first) begin
        write_address[s] <= slot_base + 6'(write_word[6:2]);
      end else if (take_second) begin
        write_address[s] <= slot_base + 6'(write_word_next[6:2]);
      end
    end

    fbc_clk_gate u_data_gate (
      .clk     (clk),
      .en      (take_first || take_second),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    logic [63:0] data;

    always_ff @(posedge data_clk) begin
      data <= take_first ? word_first : word_second;
    end

    assign write_data[s] = data;
  end

  // READ SCHEDULE
  // Each encoder owns one read turn in ROWS cycles; raw reads take the memories that turn leaves free.
  logic       command_valid;
  logic [2:0] command_encoder;
  logic [7:0] command_word;
  logic [5:0] command_next;
  logic [1:0] command_offset;
  logic [7:0] turn_word_next;

  assign turn_word_next = request_word[read_turn] + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= '0;
      command_valid <= 1'b0;
    end else begin
      read_turn <= (read_turn == 3'(ROWS - 1)) ? 3'd0 : read_turn + 3'd1;
      command_valid <= request[read_turn];
    end
  end

  always_ff @(posedge clk) begin
    if (request[read_turn]) begin
      command_encoder <= read_turn;
      command_word <= request_word[read_turn];
      command_next <= turn_word_next[7:2];
      command_offset <= request_offset[read_turn];
    end
  end

  // READ PORTS
  logic [1:0]       command_second;
  logic [3:0]       beat_read;
  logic [3:0]       read_enable;
  logic [3:0][5:0]  read_address;
  logic [3:0][63:0] read_data;

  assign command_second = command_word[1:0] + 2'd1;

  for (genvar s = 0; s < 4; s++) begin : g_read
    assign beat_read[s] = command_valid && (command_word[1:0] == 2'(s) || command_second == 2'(s));
    assign raw_take[s] = raw_want[s] && !beat_read[s];
    assign read_enable[s] = beat_read[s] || raw_take[s];

    always_comb begin
      if (!beat_read[s]) begin
        read_address[s] = raw_address[s];
      end else if (command_word[1:0] == 2'(s)) begin
        read_address[s] = command_word[7:2];
      end else begin
        read_address[s] = command_next;
      end
    end

    fbc_sram_2c64x64 u_memory (
      .clk   (clk),
      .check_enable (checks_armed),
      .wen   (write_enable[s]),
      .waddr (write_address[s]),
      .wdata (write_data[s]),
      .ren   (read_enable[s]),
      .raddr (read_address[s]),
      .rdata (read_data[s])
    );
  end

  // READ DATA
  logic [3:0] fetch_read;
  logic [3:0] fetch_raw;
  logic [3:0] fetch_raw_high;
  logic       fetch_beat;
  logic [2:0] fetch_encoder;
  logic [1:0] fetch_first;
  logic [1:0] fetch_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_read <= '0;
      fetch_raw <= '0;
      fetch_beat <= 1'b0;
    end else begin
      fetch_read <= read_enable;
      fetch_raw <= raw_take;
      fetch_beat <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_raw_high <= raw_high;
    if (command_valid) begin
      fetch_encoder <= command_encoder;
      fetch_first <= command_word[1:0];
      fetch_offset <= command_offset;
    end
  end

  logic [3:0][63:0] held_data;
  logic             held_beat;
  logic [2:0]       held_encoder;
  logic [1:0]       held_first;
  logic [1:0]       held_offset;

  for (genvar s = 0; s < 4; s++) begin : g_hold
    logic hold_clk;

    fbc_clk_gate u_hold_gate (
      .clk     (clk),
      .en      (fetch_read[s]),
      .test_en (scan_en),
      .gclk    (hold_clk)
    );

    logic [63:0] data;

    always_ff @(posedge hold_clk) begin
      data <= read_data[s];
    end

    assign held_data[s] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_beat <= 1'b0;
      raw_land <= '0;
    end else begin
      held_beat <= fetch_beat;
      raw_land <= fetch_raw;
    end
  end

  always_ff @(posedge clk) begin
    raw_land_high <= fetch_raw_high;
    if (fetch_beat) begin
      held_encoder <= fetch_encoder;
      held_first <= fetch_first;
      held_offset <= fetch_offset;
    end
  end

  assign raw_land_data = held_data;

  // BEAT EXTRACTION
  logic [1:0]   held_second;
  logic [127:0] held_pair;
  logic [127:0] held_shifted;
  logic         beat_clk;

  assign held_second = held_first + 2'd1;
  assign held_pair = {held_data[held_second], held_data[held_first]};
  assign held_shifted = held_pair >> {held_offset, 4'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= held_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (held_beat) begin
      beat_encoder <= held_encoder;
    end
  end

  fbc_clk_gate u_beat_gate (
    .clk     (clk),
    .en      (held_beat),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= held_shifted[79:0];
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
