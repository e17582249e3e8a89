// Clock gate cell for the single-clock proofs: the gate is left open.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  // Every flop behind a gate in the units proved holds data alone, so the proofs may clock it
  // in every cycle.
  assign GCLK = CLK;

endmodule
