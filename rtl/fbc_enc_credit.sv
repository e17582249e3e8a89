// Input beat credits: one credit for each free slot of the input buffer.
module fbc_enc_credit
  import fbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic beat,      // an input beat was taken
  input  logic free_tile,  // 64 slots released
  input  logic free_valid, // four or eight slots released
  input  logic free_eight,
  output logic in_credit
);

  localparam int SLOTS = 3 * 64;

  // The top never holds more than ENC_IN_CREDITS, and the rest of the buffer is
  // handed out as those credits come back as beats.
  logic [7:0] spare;       // free slots not yet given out
  logic [4:0] outstanding; // credits at the top plus beats on the way
  logic       give;

  assign give = spare != 8'd0 && outstanding < 5'(ENC_IN_CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare <= 8'(SLOTS - ENC_IN_CREDITS);
      outstanding <= 5'(ENC_IN_CREDITS);
      in_credit <= 1'b0;
    end else begin
      spare <= spare - 8'(give) + (free_tile ? 8'd64 : 8'd0) + (!free_valid ? 8'd0 : free_eight ? 8'd8 : 8'd4);
      outstanding <= outstanding + 5'(give) - 5'(beat);
      in_credit <= give;
    end
  end

endmodule
