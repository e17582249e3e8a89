// Thermal sensor controller in the ring clock domain.
module fbc_ts_ctrl (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        ts_dout,
  output logic        ts_cs_n,
  output logic        valid,
  output logic [11:0] result
);

  logic [3:0] bit_count; // bits received, the leading zero included

  // CONVERSION SEQUENCE
  // The sensor drives each bit 1.5 ns after a falling edge, so every bit is taken on the
  // rising edge that follows it. Chip select rises with the last bit, well ahead of the next
  // falling edge. A conversion ends long before the next frame can be loaded, so valid
  // stays set from the first result on.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ts_cs_n <= 1'b1;
      valid <= 1'b0;
      bit_count <= '0;
    end else if (ts_cs_n) begin
      if (start) begin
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
  // Thirteen bits are shifted in, so the leading zero drops out of the top.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      result <= '0;
    end else if (!ts_cs_n) begin
      result <= {result[10:0], ts_dout};
    end
  end

endmodule
