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
    ASK,
    CAPTURE,
    RELEASE
  } state_t;

  // RING DOMAIN
  logic                   give;      // the held copy is ready, level of the four-phase handshake
  logic                   pending;   // a write since the last copy was taken
  logic                   ask_ring;
  logic                   start;
  logic                   held_clk;
  logic [WIDTH-1:0]       held;      // stable from a start until the next ask

  // MAIN DOMAIN
  state_t                 state;
  logic [2:0]             settle;
  logic                   ask;
  logic                   give_main;
  logic                   pending_main;
  logic                   ring_up_main;
  logic                   bank_clk;
  logic [WIDTH-1:CONTROL] bank;
  logic [CONTROL-1:0]     control;

  // RING SIDE HANDSHAKE
  fbc_sync2 u_sync_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ask),
    .q     (ask_ring)
  );

  // The bank is copied when the main side asks, so the copy holds every write up to then.
  // A write at the same edge as the copy stays pending and is sent again. The ring reset
  // leaves a copy pending, so its reset values are sent.
  assign start = ring_rst_n && ask_ring && !give;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      give <= 1'b0;
      pending <= 1'b1;
    end else begin
      if (start) begin
        give <= 1'b1;
      end else if (!ask_ring) begin
        give <= 1'b0;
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
  fbc_sync2 #(.WIDTH(3)) u_sync_main (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({give, pending, ring_rst_n}),
    .q     ({give_main, pending_main, ring_up_main})
  );

  // The main side asks after either reset and after every reported write. The apply waits
  // eight cycles from the ask so that a transfer accepted at a port just before cfg_hold took
  // effect has reached main_idle. A write reported after the copy was taken keeps cfg_hold
  // high until the next copy lands, so no port accepts with a copy older than the ring's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
      ask <= 1'b0;
      cfg_ready <= 1'b0;
      cfg_hold <= 1'b0;
      cfg_apply <= 1'b0;
    end else begin
      cfg_apply <= state == CAPTURE;
      if (!ring_up_main) begin
        state <= IDLE;
        settle <= '0;
        ask <= 1'b0;
        cfg_ready <= 1'b0;
        cfg_hold <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            settle <= '0;
            if ((pending_main || !cfg_ready) && !give_main) begin
              state <= ASK;
              ask <= 1'b1;
              cfg_hold <= 1'b1;
            end else begin
              cfg_hold <= 1'b0;
            end
          end
          ASK: begin
            if (settle != 3'd7) begin
              settle <= settle + 3'd1;
            end else if (give_main && main_idle) begin
              state <= CAPTURE;
            end
          end
          CAPTURE: begin
            state <= RELEASE;
            ask <= 1'b0;
            cfg_ready <= 1'b1;
            cfg_hold <= pending_main;
          end
          default: begin
            if (pending_main) begin
              cfg_hold <= 1'b1;
            end
            if (!give_main) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // MAIN COPY
  // The held word is a qualified crossing: it is stable from the give until the next ask.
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
