// AXI read data: skid buffer at the south edge, spine register and fan-out to slices and fills.
module fbc_rd_ret (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_en,
  input  logic             scan_en,

  // AXI READ DATA
  input  logic             axi_rvalid,
  output logic             axi_rready,
  input  logic [2:0]       axi_rid,
  input  logic [511:0]     axi_rdata,
  input  logic [1:0]       axi_rresp,

  // RING ADDRESSES IN ISSUE ORDER
  input  logic [3:0]       ring_ready,
  input  logic [3:0][4:0]  ring_head,
  output logic [3:0]       ring_pop,
  input  logic             fillq_ready,
  input  logic [1:0]       fillq_id,
  input  logic             fillq_half,
  output logic             fillq_pop,

  // SLICES
  output logic [3:0]       rd_valid,
  output logic [4:0]       rd_addr,
  output logic             rd_err,
  output logic [511:0]     rd_data,

  // LENGTH-TABLE FILLS
  output logic             fill_valid,
  output logic [1:0]       fill_id,
  output logic             fill_err,
  output logic [159:0]     fill_data
);

  localparam int WRITE_CYCLES = 4;   // a slice writes one beat into its buffer in 4 cycles

  // SKID BUFFER
  // Two beat registers at the pins: the main one feeds the spine, the second catches the beat
  // that the registered ready let in while the main one stalled.
  logic         ready_q;
  logic         in_fire;
  logic         main_v;
  logic [2:0]   main_id;
  logic         main_err;
  logic [511:0] main_data;
  logic         skid_v;
  logic [2:0]   skid_id;
  logic         skid_err;
  logic [511:0] skid_data;
  logic         advance;
  logic         main_free;
  logic         main_load;
  logic         skid_load;
  logic         skid_next;

  assign axi_rready = ready_q & port_en;
  assign in_fire = axi_rvalid & ready_q;
  assign main_free = !main_v | advance;
  assign main_load = main_free & (skid_v | in_fire);
  assign skid_load = in_fire & (skid_v | !main_free);
  assign skid_next = skid_load | (skid_v & !main_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_v <= 1'b0;
      skid_v <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_v <= skid_v | in_fire;
      end
      skid_v <= skid_next;
      ready_q <= !skid_next;
    end
  end

  logic main_clk;
  logic skid_clk;

  fbc_clk_gate u_main_gate (
    .clk     (clk),
    .en      (main_load),
    .test_en (scan_en),
    .gclk    (main_clk)
  );

  fbc_clk_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_v) begin
      main_id <= skid_id;
      main_err <= skid_err;
      main_data <= skid_data;
    end else begin
      main_id <= axi_rid;
      main_err <= axi_rresp != 2'b00;
      main_data <= axi_rdata;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_id <= axi_rid;
    skid_err <= axi_rresp != 2'b00;
    skid_data <= axi_rdata;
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

  assign target = main_id[1:0];
  assign to_slice = main_v & !main_id[2];
  assign to_fill = main_v & (main_id == 3'd4);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room[k] = busy[k] <= 4'(WRITE_CYCLES);
    end
    deliver = '0;
    ring_pop = '0;
    advance = main_v;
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

  // SPINE REGISTER
  logic spine_clk;

  fbc_clk_gate u_spine_gate (
    .clk     (clk),
    .en      (|deliver),
    .test_en (scan_en),
    .gclk    (spine_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= deliver;
    end
  end

  always_ff @(posedge spine_clk) begin
    rd_addr <= ring_head[target];
    rd_err <= main_err;
    rd_data <= main_data;
  end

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
    fill_err <= main_err;
    for (int e = 0; e < 32; e++) begin
      fill_data[5 * e +: 5] <= main_data[8 * (32 * fillq_half + e) +: 5];
    end
  end

endmodule
