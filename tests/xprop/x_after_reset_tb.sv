// Checks that no control output of fbc_top is unknown after reset and after the configuration copy.
`timescale 1ps / 1ps

module x_after_reset_tb;
  import fbc_pkg::*;

  localparam int CLK_PERIOD = 833;
  localparam int RING_PERIOD = 5000;
  localparam int RESET_CYCLES = 80;   // both minimum lengths: 64 clk and 8 ring_clk cycles
  localparam int SETTLE_CYCLES = 200;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #1234;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // IDLE INPUTS
  logic mc_req_valid = 1'b0;
  logic [3:0] mc_req_slot = '0;
  logic [16:0] mc_req_tile = '0;
  logic [5:0] mc_req_tag = '0;
  logic rec_valid = 1'b0;
  logic [3:0] rec_slot = '0;
  logic [16:0] rec_tile = '0;
  logic [79:0] rec_data = '0;
  logic axi_arready = 1'b1;
  logic axi_rvalid = 1'b0;
  logic [2:0] axi_rid = '0;
  logic [511:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic axi_awready = 1'b1;
  logic axi_wready = 1'b1;
  logic axi_bvalid = 1'b0;
  logic [2:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  logic ring_sdi = 1'b0;
  logic ring_ld = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // OUTPUTS
  logic mc_req_ready;
  logic mc_ret_valid;
  logic [5:0] mc_ret_tag;
  logic [3:0] mc_ret_beat;
  logic mc_ret_err;
  logic [319:0] mc_ret_data;
  logic rec_ready;
  logic rec_done_valid;
  logic [3:0] rec_done_slot;
  logic [16:0] rec_done_tile;
  logic axi_arvalid;
  logic [2:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rready;
  logic axi_awvalid;
  logic [2:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bready;
  logic ring_sdo;
  logic [SCAN_CHAINS-1:0] scan_out;

  fbc_top dut (.*);

  // CONTROL OUTPUTS
  localparam int CONTROLS = 12;
  localparam string NAMES [CONTROLS] = '{
    "mc_req_ready", "mc_ret_valid", "mc_ret_err", "rec_ready", "rec_done_valid", "axi_arvalid",
    "axi_rready", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "ring_sdo"
  };
  wire [CONTROLS-1:0] controls = {
    mc_req_ready, mc_ret_valid, mc_ret_err, rec_ready, rec_done_valid, axi_arvalid,
    axi_rready, axi_awvalid, axi_wvalid, axi_wlast, axi_bready, ring_sdo
  };

  logic checking = 1'b0;
  int unknown = 0;
  int samples = 0;
  logic [CONTROLS-1:0] reported = '0;

  // Sampled on both clocks, half a cycle after their rising edges
  task automatic sample(string clock_name);
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[CONTROLS-1-index])) begin
        unknown++;
        if (!reported[index]) begin
          reported[index] = 1'b1;
          $display("FAIL %s is %b at %0t ps (%s)", NAMES[index], controls[CONTROLS-1-index], $time, clock_name);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample("clk");
    end
  end
  always @(negedge ring_clk) begin
    if (checking) begin
      sample("ring_clk");
    end
  end

  // RING FRAMES
  // Two frames fill the chain: the sensor node's comes first, the configuration node's second.
  task automatic ring_sequence(logic [23:0] sensor_frame, logic [23:0] configuration_frame);
    logic [47:0] bits;
    bits = {sensor_frame, configuration_frame};
    for (int index = 47; index >= 0; index--) begin
      @(negedge ring_clk);
      ring_sdi = bits[index];
    end
    @(negedge ring_clk);
    ring_ld = 1'b1;
    @(negedge ring_clk);
    ring_ld = 1'b0;
  endtask

  // SEQUENCE
  logic ready_seen = 1'b0;
  initial begin
    repeat (RESET_CYCLES - 16) @(posedge clk);
    checking = 1'b1;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // CTRL enables both paths, and the copy that follows raises both readys.
    ring_sequence({8'h7f, 16'h0000}, {8'h01, 16'h0003});
    fork
      begin
        wait (mc_req_ready === 1'b1 && rec_ready === 1'b1);
        ready_seen = 1'b1;
      end
      repeat (SETTLE_CYCLES) @(posedge clk);
    join_any
    disable fork;
    repeat (SETTLE_CYCLES) @(posedge clk);

    if (!ready_seen) begin
      $error("mc_req_ready and rec_ready never rose after the CTRL write, so the copy was not seen");
    end
    if (unknown > 0) begin
      $error("%0d unknown control outputs in %0d samples", unknown, samples);
    end else begin
      $display("XPROP PASS %0d control outputs known in %0d samples", CONTROLS, samples);
    end
    $finish;
  end

endmodule
