// Slot address in 64-byte units (base + slot * stride + two offsets), carry-save then one adder.
module fbc_slot_addr (
  input  logic        clk,
  input  logic [33:0] base,
  input  logic [33:0] stride,
  input  logic [3:0]  slot,
  input  logic [33:0] offset_a,
  input  logic [33:0] offset_b,
  output logic [33:0] sum       // registered, two cycles after the inputs
);

  // Full adders on whole words: sum and carry, the carry moved up one place.
  function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    logic [33:0] bit_sum;
    logic [33:0] carry;
    bit_sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {bit_sum, carry[32:0], 1'b0};
  endfunction

  logic [33:0] term [7];
  logic [33:0] level1 [4];
  logic [33:0] level2 [3];
  logic [33:0] level3 [2];
  logic [33:0] level4 [2];
  logic [33:0] pair [2];

  // SEVEN TERMS TO TWO
  assign term[0] = base;
  assign term[1] = slot[0] ? stride : 34'd0;
  assign term[2] = slot[1] ? {stride[32:0], 1'b0} : 34'd0;
  assign term[3] = slot[2] ? {stride[31:0], 2'b0} : 34'd0;
  assign term[4] = slot[3] ? {stride[30:0], 3'b0} : 34'd0;
  assign term[5] = offset_a;
  assign term[6] = offset_b;
  assign {level1[0], level1[1]} = compress(term[0], term[1], term[2]);
  assign {level1[2], level1[3]} = compress(term[3], term[4], term[5]);
  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign level2[2] = level1[3];
  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
  assign {level4[0], level4[1]} = compress(level3[0], level3[1], term[6]);

  always_ff @(posedge clk) begin
    pair[0] <= level4[0];
    pair[1] <= level4[1];
  end

  // FINAL ADDER
  always_ff @(posedge clk) begin
    sum <= pair[0] + pair[1];
  end

endmodule
