// Magnitude state and Golomb-Rice code of one row encoder.
module fbc_enc_rice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        in_valid,
  input  logic [9:0]  in_mapped,
  input  logic        in_first,
  input  logic        in_last,
  output logic        out_valid,
  output logic [15:0] out_code,   // first code bit in bit 0
  output logic [4:0]  out_length,
  output logic        out_first,
  output logic        out_last
);

  // STAGE 3: MAGNITUDE STATE
  // The state is restarted by the first sample of every row, so it needs no reset.
  logic [11:0] state;      // A after the previous sample
  logic [3:0]  k_lagged;   // K of A two samples back
  logic [11:0] state_continued;
  logic [11:0] state_restarted;
  logic [3:0]  k_now;

  function automatic logic [3:0] rice_parameter(input logic [11:0] magnitude);
    logic [9:0] scaled;
    scaled = magnitude[11:2];
    if (scaled[9] || scaled[8]) begin
      return 4'd9;
    end
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (scaled[bit_index]) begin
        return 4'(bit_index + 1);
      end
    end
    return 4'd0;
  endfunction

  // A - (A >> 2) + m closes in one cycle, so it is built as a carry-save step and a
  // parallel-prefix adder rather than left to a ripple chain.
  function automatic logic [11:0] decay_add(input logic [11:0] magnitude, input logic [9:0] mapped);
    logic [11:0] first;
    logic [11:0] second;
    logic [11:0] third;
    logic [11:0] partial;
    logic [11:0] carry;
    logic [11:0] generate_bits;
    logic [11:0] propagate_bits;
    logic [11:0] half_sum;
    first = magnitude;
    second = ~{2'b00, magnitude[11:2]};
    third = {2'b00, mapped};
    partial = first ^ second ^ third;
    carry = {((first[10:0] & second[10:0]) | (first[10:0] & third[10:0]) | (second[10:0] & third[10:0])), 1'b1};
    generate_bits = partial & carry;
    propagate_bits = partial ^ carry;
    half_sum = propagate_bits;
    for (int distance = 1; distance < 12; distance = distance * 2) begin
      for (int i = 11; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return half_sum ^ {generate_bits[10:0], 1'b0};
  endfunction

  // The restart value is added separately, so the select stays out of the adder.
  assign state_continued = decay_add(state, in_mapped);
  assign state_restarted = 12'd12 + {2'b00, in_mapped};
  assign k_now = in_first ? 4'd3 : k_lagged;

  always_ff @(posedge clk) begin
    if (!hold && in_valid) begin
      state <= in_first ? state_restarted : state_continued;
      k_lagged <= in_first ? 4'd3 : rice_parameter(state);
    end
  end

  logic       param_valid;
  logic [9:0] param_mapped;
  logic [3:0] param_k;
  logic       param_first;
  logic       param_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_valid <= 1'b0;
    end else if (!hold) begin
      param_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && in_valid) begin
      param_mapped <= in_mapped;
      param_k <= k_now;
      param_first <= in_first;
      param_last <= in_last;
    end
  end

  // STAGE 4: QUOTIENT AND REMAINDER
  logic [9:0]  mapped_reversed;
  logic [9:0]  quotient;
  logic [19:0] remainder_shift;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      mapped_reversed[i] = param_mapped[9 - i];
    end
  end

  assign quotient = param_mapped >> param_k;
  assign remainder_shift = {10'b0, mapped_reversed} << param_k;

  logic       split_valid;
  logic       split_escape;
  logic [2:0] split_quotient;
  logic [9:0] split_remainder; // low k bits of m, most significant in bit 0
  logic [9:0] split_reversed;
  logic [3:0] split_k;
  logic       split_first;
  logic       split_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else if (!hold) begin
      split_valid <= param_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && param_valid) begin
      split_escape <= (quotient[9:3] != '0) || (quotient[2:1] == 2'b11);
      split_quotient <= quotient[2:0];
      split_remainder <= remainder_shift[19:10];
      split_reversed <= mapped_reversed;
      split_k <= param_k;
      split_first <= param_first;
      split_last <= param_last;
    end
  end

  // STAGE 5: CODE WORD
  // Six zeros open an escape, so the ten mapped bits follow at bit 6.
  logic [15:0] code_plain;
  logic [4:0]  length_plain;

  assign code_plain = {5'b0, split_remainder, 1'b1} << split_quotient;
  assign length_plain = {2'b00, split_quotient} + {1'b0, split_k} + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && split_valid) begin
      out_code <= split_escape ? {split_reversed, 6'b0} : code_plain;
      out_length <= split_escape ? 5'd16 : length_plain;
      out_first <= split_first;
      out_last <= split_last;
    end
  end

endmodule
