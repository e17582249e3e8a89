// Slot address in 64-byte units (base + slot * stride + two offsets), from a request registered beside the adders.
module fbc_slot_addr (
  input  logic        clk,
  input  logic [33:0] base,
  input  logic [33:0] stride,
  input  logic [3:0]  slot,
  input  logic [33:0] offset_a,
  input  logic [33:0] offset_b,
  output logic [33:0] sum         // registered, two cycles after slot and offsets
);

  // Full adders on whole words: sum and carry, the carry moved up one place.
  function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    logic [33:0] bit_sum;
    logic [33:0] carry;
    bit_sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {bit_sum, carry[32:0], 1'b0};
  endfunction

  // Two-word sum with a parallel prefix carry (six levels of generate and propagate).
  function automatic logic [33:0] prefix_add(input logic [33:0] x, input logic [33:0] y);
    logic [33:0] generate_bits;
    logic [33:0] propagate_bits;
    logic [33:0] group_generate;
    logic [33:0] group_propagate;
    logic [33:0] next_generate;
    logic [33:0] next_propagate;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 34; span = span * 2) begin
      for (int i = 0; i < 34; i++) begin
        if (i >= span) begin
          next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
          next_propagate[i] = group_propagate[i] & group_propagate[i - span];
        end else begin
          next_generate[i] = group_generate[i];
          next_propagate[i] = group_propagate[i];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return propagate_bits ^ {group_generate[32:0], 1'b0};
  endfunction

  // INPUT REGISTERS
  // The request is registered here first, beside the adders, so that the cycle of the sum
  // carries no wire from the request. The configuration is used as it is, since it may
  // change in the cycle before a request's sum.
  logic [3:0]  slot_q;
  logic [33:0] offset_a_q;
  logic [33:0] offset_b_q;

  always_ff @(posedge clk) begin
    slot_q <= slot;
    offset_a_q <= offset_a;
    offset_b_q <= offset_b;
  end

  // SEVEN TERMS TO ONE
  logic [33:0] term [7];
  logic [33:0] level1 [4];
  logic [33:0] level2 [3];
  logic [33:0] level3 [2];
  logic [33:0] level4 [2];

  assign term[0] = base;
  assign term[1] = slot_q[0] ? stride : 34'd0;
  assign term[2] = slot_q[1] ? {stride[32:0], 1'b0} : 34'd0;
  assign term[3] = slot_q[2] ? {stride[31:0], 2'b0} : 34'd0;
  assign term[4] = slot_q[3] ? {stride[30:0], 3'b0} : 34'd0;
  assign term[5] = offset_a_q;
  assign term[6] = offset_b_q;
  assign {level1[0], level1[1]} = compress(term[0], term[1], term[2]);
  assign {level1[2], level1[3]} = compress(term[3], term[4], term[5]);
  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign level2[2] = level1[3];
  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
  assign {level4[0], level4[1]} = compress(level3[0], level3[1], term[6]);

  always_ff @(posedge clk) begin
    sum <= prefix_add(level4[0], level4[1]);
  end

endmodule
