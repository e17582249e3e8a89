// Behavioral model of the thermal sensor's serial port.
module fbc_tsense (
  input  logic ts_clk,
  input  logic ts_cs_n,
  output logic ts_dout
);

  logic        request; // toggles on each falling chip select
  logic        taken;   // request seen by the clock
  logic [11:0] sample;
  logic [11:0] shift;
  logic [3:0]  bits_left;

  // POWER-UP STATE
  initial begin
    request = 1'b0;
    taken = 1'b0;
    sample = '0;
    shift = '0;
    bits_left = '0;
    ts_dout = 1'b0;
  end

  // CONVERSION START
  always @(negedge ts_cs_n) begin
    request <= ~request;
    sample <= fbc_tsense_pkg::temp_code;
  end

  // SERIAL OUTPUT
  // Every bit appears 1.5 ns after its falling edge, as the Liberty clock-to-output states.
  always @(negedge ts_clk) begin
    if (request != taken) begin
      taken <= request;
      shift <= sample;
      bits_left <= 4'd12;
      ts_dout <= #1.5ns 1'b0;
    end else if (bits_left != 4'd0) begin
      shift <= {shift[10:0], 1'b0};
      bits_left <= bits_left - 4'd1;
      ts_dout <= #1.5ns shift[11];
    end else begin
      ts_dout <= #1.5ns 1'b0;
    end
  end

endmodule
