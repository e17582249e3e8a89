// Raw path: reads a tile from the input buffer as ten plain beats.
module fbc_enc_raw (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           start,
  input  logic [1:0]     start_slot,
  input  logic           credit_ready,
  output logic           credit_take,
  output logic [3:0]     want,
  output logic [3:0]     high,
  output logic [3:0][5:0] address,
  input  logic [3:0]     take,
  output logic           free_valid, // input beats released
  output logic           free_eight, // eight of them, else four
  output logic           done
);

  // Word k of raw beat b is tile word 8b + k, so each memory holds two words of a beat at
  // rows 20s + 2b and 20s + 2b + 1.

  // BEAT STATE
  logic       active;
  logic       loaded;
  logic [3:0] beat;
  logic [5:0] base;
  logic [7:0] pending; // words of the beat not yet read, high words in bits 7:4
  logic [7:0] taken;
  logic [7:0] pending_after;
  logic       beat_finished;
  logic       load;

  for (genvar s = 0; s < 4; s++) begin : g_memory
    assign want[s] = pending[s] || pending[s + 4];
    assign high[s] = !pending[s];
    assign address[s] = base + 6'(high[s]);
    assign taken[s] = take[s] && pending[s];
    assign taken[s + 4] = take[s] && !pending[s];
  end

  assign pending_after = pending & ~taken;
  assign beat_finished = loaded && pending_after == 8'd0;
  assign load = active && (!loaded || (beat_finished && beat != 4'd9)) && credit_ready;
  assign credit_take = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      loaded <= 1'b0;
      pending <= '0;
      free_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      free_valid <= beat_finished;
      done <= beat_finished && beat == 4'd9;
      if (start) begin
        active <= 1'b1;
        loaded <= 1'b0;
      end else if (beat_finished && beat == 4'd9) begin
        active <= 1'b0;
        loaded <= 1'b0;
        pending <= '0;
      end else if (load) begin
        loaded <= 1'b1;
        pending <= 8'hFF;
      end else begin
        loaded <= loaded && !beat_finished;
        pending <= pending_after;
      end
    end
  end

  // Once raw beat b is read, input beat groups 0 to (8b + 3) / 5 (four beats, five words each)
  // are free; that adds two groups after beats 1, 3, 4, 6, 8 and 9 and one after the others.
  always_ff @(posedge clk) begin
    free_eight <= beat == 4'd1 || beat == 4'd3 || beat == 4'd4 || beat == 4'd6 || beat == 4'd8 || beat == 4'd9;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat <= '0;
      base <= 6'(start_slot) * 6'd20;
    end else if (beat_finished && beat != 4'd9) begin
      beat <= beat + 4'd1;
      base <= base + 6'd2;
    end
  end

endmodule
