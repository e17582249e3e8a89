// Median edge prediction and residual mapping of one row encoder.
module fbc_enc_predict (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold,
  input  logic       in_valid,
  input  logic [9:0] in_sample,
  input  logic [9:0] in_left,
  input  logic [9:0] in_up,
  input  logic [9:0] in_up_left,
  input  logic       in_first,
  input  logic       in_last,
  output logic       out_valid,
  output logic [9:0] out_mapped,
  output logic       out_first,
  output logic       out_last
);

  // STAGE 1: NEIGHBOR COMPARISONS
  logic       compare_valid;
  logic [9:0] compare_sample;
  logic [9:0] compare_left;
  logic [9:0] compare_up;
  logic [9:0] compare_slope;       // b - c
  logic       compare_left_high;   // a >= b
  logic       compare_corner_high; // c >= max(a, b)
  logic       compare_corner_low;  // c <= min(a, b)
  logic       compare_first;
  logic       compare_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (!hold) begin
      compare_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && in_valid) begin
      compare_sample <= in_sample;
      compare_left <= in_left;
      compare_up <= in_up;
      compare_slope <= in_up - in_up_left;
      compare_left_high <= in_left >= in_up;
      compare_corner_high <= (in_up_left >= in_left) && (in_up_left >= in_up);
      compare_corner_low <= (in_up_left <= in_left) && (in_up_left <= in_up);
      compare_first <= in_first;
      compare_last <= in_last;
    end
  end

  // STAGE 2: PREDICTION
  logic       predict_valid;
  logic [9:0] predict_sample;
  logic [9:0] predict_value;
  logic       predict_first;
  logic       predict_last;
  logic [9:0] gradient;

  assign gradient = compare_left + compare_slope;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predict_valid <= 1'b0;
    end else if (!hold) begin
      predict_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && compare_valid) begin
      predict_sample <= compare_sample;
      predict_first <= compare_first;
      predict_last <= compare_last;
      if (compare_corner_high) begin
        predict_value <= compare_left_high ? compare_up : compare_left;
      end else if (compare_corner_low) begin
        predict_value <= compare_left_high ? compare_left : compare_up;
      end else begin
        predict_value <= gradient;
      end
    end
  end

  // STAGE 3: RESIDUAL MAPPING
  logic [9:0] residual;

  assign residual = predict_sample - predict_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= predict_valid;
    end
  end

  // A negative residual e maps to -2e-1, which is the complement of 2e in ten bits.
  always_ff @(posedge clk) begin
    if (!hold && predict_valid) begin
      out_mapped <= {residual[8:0] ^ {9{residual[9]}}, residual[9]};
      out_first <= predict_first;
      out_last <= predict_last;
    end
  end

endmodule
