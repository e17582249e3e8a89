// Bitstream buffer: beat registers, ring writes and the shared ring read arbiter.
module fbc_bs_ring
  import fbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  // READ BEATS
  input  logic                 rd_valid,
  input  logic [4:0]           rd_addr,
  input  logic                 rd_err,
  input  logic [511:0]         rd_data,
  output logic                 arr_valid,
  output logic [4:0]           arr_addr,
  output logic                 arr_err,
  output logic                 beat_done,
  output logic [4:0]           beat_addr,

  // HEADER READS
  input  logic                 hdr_req,
  input  logic [4:0]           hdr_base,
  output logic                 hdr_grant,

  // RAW READS
  input  logic [1:0]           raw_req,   // per bank, never refused
  input  logic [6:0]           raw_addr [2],

  // ROW READS
  input  logic [ROWS-1:0]      row_req,
  input  logic [7:0]           row_addr [ROWS],
  input  logic [1:0]           row_flags [ROWS],
  output logic [ROWS-1:0]      row_grant,

  // READ DATA, three cycles after the grant
  output logic [1:0]           data_valid,
  output logic [ROWS-1:0]      data_row [2],
  output logic [1:0]           data_hdr,
  output logic [1:0]           data_flags [2],
  output logic [63:0]          data_word [2]
);

  logic checks_armed;  // the register files' checks follow this block's own

  // BEAT REGISTERS
  // Two registers take beats in turn, so a second beat can arrive while the first is written.
  // The capture side runs on the port reset, and the beat counts as full one cycle after capture.
  logic [511:0] beat_q [2];
  logic [4:0]   beat_addr_q [2];
  logic [1:0]   beat_full;
  logic         in_sel;
  logic         rd_valid_q;
  logic         rd_sel_q;
  logic [4:0]   rd_addr_q;
  logic         rd_err_q;
  logic         wr_sel;
  logic [1:0]   wr_phase;
  logic         wr_busy;
  logic         wr_last;
  logic [1:0]   beat_gclk;

  for (genvar k = 0; k < 2; k++) begin : g_beat
    fbc_clk_gate u_beat_gate (
      .clk     (clk),
      .en      (rd_valid && (in_sel == 1'(k))),
      .test_en (scan_en),
      .gclk    (beat_gclk[k])
    );

    logic [511:0] beat_reg;

    always_ff @(posedge beat_gclk[k]) begin
      beat_reg <= rd_data;
    end

    assign beat_q[k] = beat_reg;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_sel <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
      if (rd_valid) begin
        in_sel <= !in_sel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      rd_sel_q <= in_sel;
      rd_addr_q <= rd_addr;
      rd_err_q <= rd_err;
    end
  end

  // A beat counts as arrived, with its response, one cycle after the port.
  assign arr_valid = rd_valid_q;
  assign arr_addr = rd_addr_q;
  assign arr_err = rd_err_q;

  always_ff @(posedge clk) begin
    if (rd_valid_q) begin
      beat_addr_q[rd_sel_q] <= rd_addr_q;
    end
  end

  assign wr_busy = beat_full[wr_sel];
  assign wr_last = wr_phase == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_full <= '0;
      wr_sel <= 1'b0;
      wr_phase <= '0;
    end else begin
      if (wr_busy) begin
        wr_phase <= wr_phase + 2'd1;
        if (wr_last) begin
          wr_sel <= !wr_sel;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (rd_valid_q && (rd_sel_q == 1'(k))) begin
          beat_full[k] <= 1'b1;
        end else if (wr_busy && wr_last && (wr_sel == 1'(k))) begin
          beat_full[k] <= 1'b0;
        end
      end
    end
  end

  // RING WRITE
  // Each cycle writes 128 bits of the beat, words 2c and 2c+1 into the two SRAMs at {beat, c}.
  logic        ring_wen;
  logic [6:0]  ring_waddr;
  logic [63:0] ring_wdata [2];
  logic        ring_last;
  logic        wdata_gclk;

  fbc_clk_gate u_wdata_gate (
    .clk     (clk),
    .en      (wr_busy),
    .test_en (scan_en),
    .gclk    (wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    ring_wdata[0] <= beat_q[wr_sel][128 * wr_phase +: 64];
    ring_wdata[1] <= beat_q[wr_sel][128 * wr_phase + 64 +: 64];
    ring_waddr <= {beat_addr_q[wr_sel], wr_phase};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_wen <= 1'b0;
      ring_last <= 1'b0;
      beat_done <= 1'b0;
    end else begin
      ring_wen <= wr_busy;
      ring_last <= wr_busy && wr_last;
      beat_done <= ring_wen && ring_last;
    end
  end

  // The beat counts as present once its last word has been written.
  always_ff @(posedge clk) begin
    if (ring_wen && ring_last) begin
      beat_addr <= ring_waddr[6:2];
    end
  end

  // READ ARBITER
  // Raw reads take a bank outright, the header takes both banks when neither is used by raw
  // reads, and rows share what is left in round-robin order per bank.
  logic            hdr_take;
  logic [ROWS-1:0] row_bank_req [2];
  logic [ROWS-1:0] row_pick [2];
  logic [2:0]      rr_next [2];
  logic [1:0]      bank_row;
  logic [2:0]      rr_ptr [2];

  function automatic logic [ROWS-1:0] rr_select(input logic [ROWS-1:0] req, input logic [2:0] ptr);
    logic [ROWS-1:0] high;
    logic [ROWS-1:0] pick;
    logic            found;
    for (int r = 0; r < ROWS; r++) begin
      high[r] = req[r] && (r >= int'(ptr));
    end
    pick = '0;
    found = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      if (high[r] && !found) begin
        pick[r] = 1'b1;
        found = 1'b1;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      if (req[r] && !found) begin
        pick[r] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  assign hdr_take = hdr_req && (raw_req == 2'b00);
  assign hdr_grant = hdr_take;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int r = 0; r < ROWS; r++) begin
        row_bank_req[k][r] = row_req[r] && (row_addr[r][0] == 1'(k));
      end
      row_pick[k] = rr_select(row_bank_req[k], rr_ptr[k]);
      bank_row[k] = !raw_req[k] && !hdr_take && (row_bank_req[k] != '0);
      rr_next[k] = rr_ptr[k];
      for (int r = 0; r < ROWS; r++) begin
        if (row_pick[k][r]) begin
          rr_next[k] = 3'(r + 1);
        end
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      row_grant[r] = (bank_row[0] && row_pick[0][r]) || (bank_row[1] && row_pick[1][r]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_ptr[0] <= '0;
      rr_ptr[1] <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (bank_row[k]) begin
          rr_ptr[k] <= rr_next[k];
        end
      end
    end
  end

  // READ PIPELINE
  // A word reaches its reader three cycles after its grant, through the SRAM address register,
  // the SRAM and the data register.
  logic [1:0]      ren;
  logic [6:0]      raddr [2];
  logic [63:0]     rdata [2];
  logic [1:0]      tag_valid [3];
  logic [ROWS-1:0] tag_row [3][2];
  logic [1:0]      tag_hdr [3];
  logic [1:0]      tag_flags [3][2];
  logic [6:0]      pick_addr [2];
  logic [1:0]      pick_flags [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pick_addr[k] = '0;
      pick_flags[k] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (row_pick[k][r]) begin
          pick_addr[k] = pick_addr[k] | row_addr[r][7:1];
          pick_flags[k] = pick_flags[k] | row_flags[r];
        end
      end
      if (raw_req[k]) begin
        pick_addr[k] = raw_addr[k];
      end else if (hdr_take) begin
        pick_addr[k] = {hdr_base, 2'b00};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren <= '0;
      tag_valid[0] <= '0;
      tag_valid[1] <= '0;
      tag_valid[2] <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        ren[k] <= raw_req[k] || hdr_take || bank_row[k];
        tag_valid[0][k] <= !raw_req[k] && (hdr_take || bank_row[k]);
      end
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      raddr[k] <= pick_addr[k];
      tag_row[0][k] <= (bank_row[k] && !hdr_take) ? row_pick[k] : '0;
      tag_hdr[0][k] <= hdr_take;
      tag_flags[0][k] <= pick_flags[k];
    end
    tag_row[1] <= tag_row[0];
    tag_hdr[1] <= tag_hdr[0];
    tag_flags[1] <= tag_flags[0];
    tag_row[2] <= tag_row[1];
    tag_hdr[2] <= tag_hdr[1];
    tag_flags[2] <= tag_flags[1];
  end

  fbc_sram_2c128x64 u_ring0 (
    .clk   (clk),
    .check_enable (checks_armed),
    .wen   (ring_wen),
    .waddr (ring_waddr),
    .wdata (ring_wdata[0]),
    .ren   (ren[0]),
    .raddr (raddr[0]),
    .rdata (rdata[0])
  );

  fbc_sram_2c128x64 u_ring1 (
    .clk   (clk),
    .check_enable (checks_armed),
    .wen   (ring_wen),
    .waddr (ring_waddr),
    .wdata (ring_wdata[1]),
    .ren   (ren[1]),
    .raddr (raddr[1]),
    .rdata (rdata[1])
  );

  // The data register also serves raw reads, whose destination the return path tracks itself.
  logic [1:0] data_gclk;
  logic [1:0] sram_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= '0;
    end else begin
      sram_valid <= ren;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_data
    fbc_clk_gate u_data_gate (
      .clk     (clk),
      .en      (sram_valid[k]),
      .test_en (scan_en),
      .gclk    (data_gclk[k])
    );

    logic [63:0] data_reg;

    always_ff @(posedge data_gclk[k]) begin
      data_reg <= rdata[k];
    end

    assign data_word[k] = data_reg;
  end

  assign data_valid = tag_valid[2];
  assign data_row[0] = tag_row[2][0];
  assign data_row[1] = tag_row[2][1];
  assign data_hdr = tag_hdr[2];
  assign data_flags[0] = tag_flags[2][0];
  assign data_flags[1] = tag_flags[2][1];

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

  // A beat may land in a register whose last word is read out in the same cycle.
  beat_overflow: assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
    rd_valid |-> !(rd_valid_q && rd_sel_q == in_sel)
                 && (!beat_full[in_sel] || (wr_busy && wr_last && (wr_sel == in_sel))));

  // A raw tile starts once its beats have arrived, before the last ones are written. Its
  // return reaches the last two beats at least 36 cycles later, long after they are in.
  for (genvar k = 0; k < 2; k++) begin : g_raw_check
    raw_read_written: assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || reset_mark[RESET_EDGES - 1] !== RESET_MARK)
      raw_req[k] |-> !(rd_valid_q && rd_addr_q == raw_addr[k][6:2])
                     && !(beat_full[0] && beat_addr_q[0] == raw_addr[k][6:2])
                     && !(beat_full[1] && beat_addr_q[1] == raw_addr[k][6:2]));
  end

endmodule
