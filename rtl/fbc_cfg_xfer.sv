// Copy of the configuration registers from the ring domain into the main clock domain.
module fbc_cfg_xfer #(
  parameter int WIDTH = 138,
  parameter int CONTROL = 2 // low bits that are reset in the main domain
) (
  input  logic             scan_en,

  // RING SIDE
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_write,
  input  logic [WIDTH-1:0] ring_data,

  // MAIN SIDE
  input  logic             clk,
  input  logic             rst_n,
  input  logic             main_idle,
  output logic             cfg_ready,
  output logic             cfg_hold,
  output logic             cfg_apply,
  output logic [WIDTH-1:0] main_data
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    CAPTURE,
    ACK
  } state_t;

  // RING DOMAIN
  logic                   request;   // level of the four-phase handshake
  logic                   pending;   // a copy is owed
  logic                   ack_ring;
  logic                   ready_ring;
  logic                   start;
  logic                   held_clk;
  logic [WIDTH-1:0]       held;      // stable from a start until the acknowledge falls

  // MAIN DOMAIN
  state_t                 state;
  logic [2:0]             settle;
  logic                   ack;
  logic                   request_main;
  logic                   ring_up_main;
  logic                   bank_clk;
  logic [WIDTH-1:CONTROL] bank;
  logic [CONTROL-1:0]     control;

  // RING SIDE HANDSHAKE
  fbc_sync2 #(.WIDTH(2)) u_sync_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({ack, cfg_ready}),
    .q     ({ack_ring, ready_ring})
  );

  // A copy starts only when the previous acknowledge has fallen, so the held word never
  // changes while the main side may sample it. The main side asks for a copy by dropping
  // cfg_ready. After a ring reset the synchronizer shows cfg_ready low, so the ring side
  // starts a copy of its reset values on its own.
  assign start = ring_rst_n && !request && !ack_ring && (pending || !ready_ring);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (request && ack_ring) begin
        request <= 1'b0;
      end
      if (ring_write) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
    end
  end

  // HELD COPY
  fbc_clk_gate u_held_gate (
    .clk     (ring_clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= ring_data;
  end

  // MAIN SIDE HANDSHAKE
  fbc_sync2 #(.WIDTH(2)) u_sync_main (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({request, ring_rst_n}),
    .q     ({request_main, ring_up_main})
  );

  // The apply waits eight cycles in HOLD so that a transfer accepted at a port just before
  // cfg_hold took effect has reached main_idle. A ring reset drops the request, which returns
  // the state to IDLE, and a main reset makes cfg_ready ask the ring side for a fresh copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
      ack <= 1'b0;
      cfg_ready <= 1'b0;
      cfg_hold <= 1'b0;
      cfg_apply <= 1'b0;
    end else begin
      cfg_apply <= state == CAPTURE;
      if (!ring_up_main) begin
        cfg_ready <= 1'b0;
      end else if (state == CAPTURE) begin
        cfg_ready <= 1'b1;
      end
      case (state)
        IDLE: begin
          settle <= '0;
          if (request_main) begin
            state <= HOLD;
            cfg_hold <= 1'b1;
          end
        end
        HOLD: begin
          if (!request_main) begin
            state <= IDLE;
            cfg_hold <= 1'b0;
          end else if (settle != 3'd7) begin
            settle <= settle + 3'd1;
          end else if (main_idle) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= ACK;
          ack <= 1'b1;
          cfg_hold <= 1'b0;
        end
        default: begin
          if (!request_main) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // MAIN COPY
  // The held word is a qualified crossing: it was stable for the whole of HOLD.
  fbc_clk_gate u_bank_gate (
    .clk     (clk),
    .en      (state == CAPTURE),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank <= held[WIDTH-1:CONTROL];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= '0;
    end else if (state == CAPTURE) begin
      control <= held[CONTROL-1:0];
    end
  end

  assign main_data = {bank, control};

endmodule
