// Reconstructed-sample input: pin register, encoder port register and input credits.
module fbc_rec_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_en,

  // RECONSTRUCTED SAMPLES
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [3:0]  rec_slot,
  input  logic [16:0] rec_tile,
  input  logic [79:0] rec_data,

  // CONFIGURATION
  input  logic        cfg_ready,
  input  logic        cfg_hold,
  input  logic        cfg_enc_en,
  input  logic        tile_done,     // rec_done of a tile
  output logic        rec_quiet,     // no encode tile open

  // ENCODER
  output logic        in_valid,
  output logic [3:0]  in_slot,
  output logic [16:0] in_tile,
  output logic [79:0] in_data,
  input  logic        in_credit
);

  import fbc_pkg::*;

  logic        ready_q;
  logic        offered;          // ready as the pins showed it at the last edge
  logic        valid_q;
  logic        pin_v;
  logic [3:0]  pin_slot;
  logic [16:0] pin_tile;
  logic [79:0] pin_data;
  logic        pin_first;
  logic        credit_q;
  logic [4:0]  credit;
  logic [4:0]  credit_next;
  logic [5:0]  beat;            // index of the beat in the pin register, when it is taken
  logic [5:0]  beat_next;
  logic        boundary_next;
  logic [5:0]  open_tiles;
  logic [5:0]  open_next;

  assign rec_ready = ready_q & port_en;

  // PIN REGISTER
  // The pins go straight into registers, and the handshake is known a cycle later.
  assign pin_v = valid_q & offered;
  assign pin_first = beat == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      offered <= 1'b0;
    end else begin
      valid_q <= rec_valid;
      offered <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_slot <= rec_slot;
    pin_tile <= rec_tile;
    pin_data <= rec_data;
  end

  // ENCODER PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      in_valid <= pin_v;
      credit_q <= in_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_slot <= pin_slot;
    in_tile <= pin_tile;
    in_data <= pin_data;
  end

  // CREDITS AND TILE BOUNDARY
  // Credits count the beat in the pin register, a cycle after its handshake, so the ready
  // register also keeps one credit back for a beat that may be on the pins now. A copy that
  // waits stops the input only between tiles, so the encoder never holds half a tile while
  // the copy is applied. Whether a beat is taken at the coming edge is not known yet, so
  // while ready is high the input also stops before the last beat of a tile. A tile once
  // begun is finished even while a ring reset has taken cfg_ready away, since the copy that
  // follows waits for it.
  assign credit_next = credit - {4'd0, pin_v} + {4'd0, credit_q};
  assign beat_next = beat + {5'd0, pin_v};
  assign boundary_next = (beat_next == 6'd0) | (ready_q & (beat_next == 6'd63));
  assign open_next = open_tiles + {5'd0, pin_v & pin_first} - {5'd0, tile_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 5'(ENC_IN_CREDITS);
      beat <= '0;
      open_tiles <= '0;
      ready_q <= 1'b0;
      rec_quiet <= 1'b0;
    end else begin
      credit <= credit_next;
      beat <= beat_next;
      open_tiles <= open_next;
      ready_q <= cfg_enc_en & (credit_next > {4'd0, ready_q}) & (!boundary_next | (cfg_ready & !cfg_hold));
      rec_quiet <= (open_next == 6'd0) & !ready_q;
    end
  end

endmodule
