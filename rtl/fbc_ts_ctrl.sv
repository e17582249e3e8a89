// Thermal sensor controller in the ring clock domain.
module fbc_ts_ctrl (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        ts_dout,
  output logic        ts_cs_n,
  output logic        busy,
  output logic        valid,
  output logic [11:0] result
);

  // The sensor samples only after 350 ns with chip select high, 70 cycles at 200 MHz.
  localparam logic [6:0] SAMPLE_CYCLES = 7'd70;

  logic        requested;  // a start waits for the sample time
  logic [6:0]  quiet;      // cycles with chip select high, saturating
  logic [3:0]  bit_count;  // bits received, the leading zero included
  logic [10:0] shift;

  assign busy = requested || !ts_cs_n;

  // SAMPLE TIME
  always_ff @(posedge ring_clk) begin
    if (!rst_n || !ts_cs_n) begin
      quiet <= '0;
    end else if (quiet != SAMPLE_CYCLES) begin
      quiet <= quiet + 7'd1;
    end
  end

  // CONVERSION SEQUENCE
  // The sensor drives each bit 1.5 ns after a falling edge, so every bit is taken on the
  // rising edge that follows it. Chip select rises with the last bit, well ahead of the next
  // falling edge. A start while busy is dropped.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      requested <= 1'b0;
      ts_cs_n <= 1'b1;
      valid <= 1'b0;
      bit_count <= '0;
    end else if (ts_cs_n) begin
      if (start && !requested) begin
        requested <= 1'b1;
        valid <= 1'b0;
      end else if (requested && quiet == SAMPLE_CYCLES) begin
        requested <= 1'b0;
        ts_cs_n <= 1'b0;
      end
    end else if (bit_count == 4'd12) begin
      ts_cs_n <= 1'b1;
      valid <= 1'b1;
      bit_count <= '0;
    end else begin
      bit_count <= bit_count + 4'd1;
    end
  end

  // RESULT SHIFT
  // Thirteen bits come in, and the leading zero drops out of the top of the shift register.
  always_ff @(posedge ring_clk) begin
    if (!ts_cs_n) begin
      shift <= {shift[9:0], ts_dout};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      result <= '0;
    end else if (!ts_cs_n && bit_count == 4'd12) begin
      result <= {shift, ts_dout};
    end
  end

endmodule
