// AXI read data: pin register and skid buffer at the south edge, fan-out to a register per slice and to fills.
module fbc_rd_ret (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_en,
  input  logic                  scan_en,

  // AXI READ DATA
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [2:0]            axi_rid,
  input  logic [511:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,

  // RING ADDRESSES IN ISSUE ORDER
  input  logic [3:0]            ring_ready,
  input  logic [3:0][4:0]       ring_head,
  output logic [3:0]            ring_pop,
  input  logic                  fillq_ready,
  input  logic [1:0]            fillq_id,
  input  logic                  fillq_half,
  output logic                  fillq_pop,

  // SLICES
  output logic [3:0]            rd_valid,
  output logic [3:0][4:0]       rd_addr,
  output logic [3:0]            rd_err,
  output logic [3:0][511:0]     rd_data,

  // LENGTH-TABLE FILLS
  output logic                  fill_valid,
  output logic [1:0]            fill_id,
  output logic                  fill_err,
  output logic [159:0]          fill_data
);

  localparam int WRITE_CYCLES = 4;   // a slice writes one beat into its buffer in 4 cycles

  // PIN REGISTER
  // Every R input goes straight into a register. The beat is known to be taken a cycle
  // later, from the valid and the ready that were on the pins. A read is one beat, so a beat
  // without RLAST counts as an error response.
  logic         ready_q;
  logic         offered;
  logic         pin_valid;
  logic [2:0]   pin_id;
  logic [1:0]   pin_resp;
  logic         pin_last;
  logic [511:0] pin_data;
  logic         pin_v;
  logic         pin_err;
  logic         pin_clk;

  assign axi_rready = ready_q & port_en;
  assign pin_v = pin_valid & offered;
  assign pin_err = (pin_resp != 2'b00) | !pin_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      offered <= 1'b0;
    end else begin
      pin_valid <= axi_rvalid;
      offered <= ready_q;
    end
  end

  fbc_clk_gate u_pin_gate (
    .clk     (clk),
    .en      (ready_q),
    .test_en (scan_en),
    .gclk    (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_id <= axi_rid;
    pin_resp <= axi_rresp;
    pin_last <= axi_rlast;
    pin_data <= axi_rdata;
  end

  // SKID BUFFER
  // Two entries behind the pin register, older than its beat. The oldest beat of the three
  // is the head that the routing sees. Ready stays high only while both entries could still
  // take the beats that the pins may deliver before it falls.
  logic         skid0_v;
  logic [2:0]   skid0_id;
  logic         skid0_err;
  logic [511:0] skid0_data;
  logic         skid1_v;
  logic [2:0]   skid1_id;
  logic         skid1_err;
  logic [511:0] skid1_data;
  logic         head_v;
  logic [2:0]   head_id;
  logic         head_err;
  logic [511:0] head_data;
  logic         advance;
  logic         skid0_load;
  logic         skid1_load;
  logic [1:0]   held_next;

  assign head_v = skid0_v | pin_v;
  assign head_id = skid0_v ? skid0_id : pin_id;
  assign head_err = skid0_v ? skid0_err : pin_err;
  assign head_data = skid0_v ? skid0_data : pin_data;

  assign skid0_load = skid0_v ? (advance & (skid1_v | pin_v)) : (pin_v & !advance);
  assign skid1_load = pin_v & (skid1_v ? advance : (skid0_v & !advance));
  assign held_next = {1'b0, skid0_v} + {1'b0, skid1_v} + {1'b0, pin_v} - {1'b0, advance};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid0_v <= 1'b0;
      skid1_v <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid0_v <= held_next != 2'd0;
      skid1_v <= held_next == 2'd2;
      ready_q <= (held_next == 2'd0) | ((held_next == 2'd1) & !ready_q);
    end
  end

  logic skid0_clk;
  logic skid1_clk;

  fbc_clk_gate u_skid0_gate (
    .clk     (clk),
    .en      (skid0_load),
    .test_en (scan_en),
    .gclk    (skid0_clk)
  );

  fbc_clk_gate u_skid1_gate (
    .clk     (clk),
    .en      (skid1_load),
    .test_en (scan_en),
    .gclk    (skid1_clk)
  );

  always_ff @(posedge skid0_clk) begin
    if (skid0_v && skid1_v) begin
      skid0_id <= skid1_id;
      skid0_err <= skid1_err;
      skid0_data <= skid1_data;
    end else begin
      skid0_id <= pin_id;
      skid0_err <= pin_err;
      skid0_data <= pin_data;
    end
  end

  always_ff @(posedge skid1_clk) begin
    skid1_id <= pin_id;
    skid1_err <= pin_err;
    skid1_data <= pin_data;
  end

  // ROUTING
  // A slice has two beat registers and writes one beat at a time in WRITE_CYCLES cycles,
  // starting two cycles after rd_valid at the earliest. busy counts the cycles of writing that
  // its registers still hold. A beat goes to the slice only while at most one beat is ahead
  // of it, and otherwise waits here. A beat whose ID has no read in flight is dropped.
  logic [3:0][3:0] busy;
  logic [3:0]      room;
  logic [1:0]      target;
  logic            to_slice;
  logic            to_fill;
  logic [3:0]      deliver;
  logic            fill_take;

  assign target = head_id[1:0];
  assign to_slice = head_v & !head_id[2];
  assign to_fill = head_v & (head_id == 3'd4);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room[k] = busy[k] <= 4'(WRITE_CYCLES);
    end
    deliver = '0;
    ring_pop = '0;
    advance = head_v;
    if (to_slice) begin
      advance = room[target] | !ring_ready[target];
      deliver[target] = room[target] & ring_ready[target];
      ring_pop[target] = deliver[target];
    end
  end

  assign fill_take = to_fill & fillq_ready;
  assign fillq_pop = fill_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        busy[k] <= busy[k] - {3'd0, busy[k] != 4'd0} + (deliver[k] ? 4'(WRITE_CYCLES) : 4'd0);
      end
    end
  end

  // SLICE PORT REGISTERS
  // One copy per slice, each placed at its own slice's pins, so that no single register has
  // to reach all four slices around the sensor.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= deliver;
    end
  end

  generate
    for (genvar k = 0; k < 4; k++) begin : g_slice
      logic slice_clk;

      fbc_clk_gate u_slice_gate (
        .clk     (clk),
        .en      (deliver[k]),
        .test_en (scan_en),
        .gclk    (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        rd_addr[k] <= ring_head[k];
        rd_err[k] <= head_err;
        rd_data[k] <= head_data;
      end
    end
  endgenerate

  // FILL DATA
  // Only the low five bits of each entry byte are kept, from the half line that the request named.
  logic fill_clk;

  fbc_clk_gate u_fill_gate (
    .clk     (clk),
    .en      (fill_take),
    .test_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_take;
    end
  end

  always_ff @(posedge fill_clk) begin
    fill_id <= fillq_id;
    fill_err <= head_err;
    for (int e = 0; e < 32; e++) begin
      fill_data[5 * e +: 5] <= head_data[8 * (32 * fillq_half + e) +: 5];
    end
  end

endmodule
