// Shifts a random pattern through every scan chain of a netlist and checks it at scan_out after the chain length.
`timescale 1ps / 1ps

module scan_shift_tb;

  // CHAINS
  // scan_chains.svh is written for each netlist: CHAINS, LENGTH and LONGEST.
  `include "scan_chains.svh"
  localparam int PATTERN = 64;
  localparam int PERIOD = 10000;

  // DESIGN
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // SHIFT
  // The ports are driven and sampled at three quarters of the cycle, after the falling edge, so a chain that
  // starts with falling-edge flops also needs exactly its length in cycles.
  logic [PATTERN-1:0] pattern [CHAINS];
  logic observed [CHAINS][LONGEST + PATTERN];
  int errors = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end

    #(PERIOD / 2 + PERIOD * 3 / 4);
    for (int cycle = 0; cycle < LONGEST + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] <= cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      #PERIOD;
    end

    // CHECK
    // A scan flop passes its inverted state on from QN, so a chain may deliver the pattern inverted, but
    // every bit of it the same way.
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic invert;
      logic seen;
      int wrong;
      invert = observed[chain][LENGTH[chain]] ^ pattern[chain][0];
      wrong = 0;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        seen = observed[chain][LENGTH[chain] + bit_index];
        if ($isunknown(seen) || $isunknown(invert) || seen !== (pattern[chain][bit_index] ^ invert)) begin
          wrong++;
        end
      end
      if (wrong > 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles (first seen %b, sent %b)", chain, wrong,
                 PATTERN, LENGTH[chain], observed[chain][LENGTH[chain]], pattern[chain][0]);
        errors++;
      end
    end

    if (errors > 0) begin
      $error("%0d of %0d chains failed", errors, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains, longest %0d flops", CHAINS, LONGEST);
    end
    $finish;
  end

endmodule
