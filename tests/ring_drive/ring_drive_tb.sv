// Checks that the bench's ring driver reaches ring input registers that sit behind a gate.
`timescale 1ns/1ps

// The ring inputs of the routed top as the sign-off flattens them: an AND with the ring reset
// synchronizer's output in front of the scan-muxed registers u_cfg.sdi_q and u_cfg.ld_q. The AND's
// output feeds the mux twice, so that the simulator keeps it as a gate of its own.
module ring_drive_cut (
  input  wire ring_clk,
  input  wire ring_rst_n,
  input  wire ring_sdi,
  input  wire ring_ld,
  input  wire scan_en,
  input  wire scan_in,
  output wire sdi_q,
  output wire ld_q
);
  bit power_on = 0;
  initial power_on = 1;

  wire rst_out_n_bar, sdi_gated, ld_gated, ld_q_bar, sdi_q_bar;

  logic meta, rst_out;
  always @(posedge ring_clk or negedge ring_rst_n or posedge power_on) if (~ring_rst_n) meta <= 1'b0; else meta <= 1'b1;
  always @(posedge ring_clk or negedge ring_rst_n or posedge power_on) if (~ring_rst_n) rst_out <= 1'b0; else rst_out <= meta;
  assign rst_out_n_bar = ~rst_out;

  assign sdi_gated = (~rst_out_n_bar & ring_sdi);
  assign ld_gated = (~rst_out_n_bar & ring_ld);

  logic ld_state, sdi_state;
  always @(posedge ring_clk) ld_state <= ~(((~ld_gated & ~scan_en) | (~ld_gated & ~scan_in)) | (scan_en & ~scan_in));
  assign ld_q_bar = ~ld_state;
  always @(posedge ring_clk) sdi_state <= ~(((~sdi_gated & ~scan_en) | (~sdi_gated & ~ld_q_bar)) | (scan_en & ~ld_q_bar));
  assign sdi_q_bar = ~sdi_state;

  assign sdi_q = ~sdi_q_bar;
  assign ld_q = ~ld_q_bar;
endmodule

module ring_drive_tb;

  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_sdi, ring_ld;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic sdi_q, ld_q;
  int   failures = 0;

  always #2.5 ring_clk = ~ring_clk;

  fbc_tb_ring ring (
    .ring_clk (ring_clk),
    .ring_sdi (ring_sdi),
    .ring_ld  (ring_ld),
    .ring_sdo (1'b0)
  );

  ring_drive_cut cut (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_sdi   (ring_sdi),
    .ring_ld    (ring_ld),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .sdi_q      (sdi_q),
    .ld_q       (ld_q)
  );

  // REGISTERS SEEN
  // At the falling edge after the load edge, the last 48 values of sdi_q are the frames shifted.
  logic [47:0] history = '0;
  logic [47:0] taken = '0;
  int          loads = 0;

  always @(negedge ring_clk) begin
    if (ld_q) begin
      taken <= history;
      loads <= loads + 1;
    end
    history <= {history[46:0], sdi_q};
  end

  // TRANSFERS
  // The tasks are called from a class method, as the bench's runs call them.
  class steps;
    task automatic send(logic [23:0] sensor_frame, logic [23:0] config_frame);
      logic [47:0] seen;
      int          loads_at_start;
      loads_at_start = loads;
      ring.transfer(sensor_frame, config_frame, seen);
      @(negedge ring_clk);
      if (loads != loads_at_start + 1) begin
        $display("FAIL ld_q was high at %0d falling edges after the load, expected 1", loads - loads_at_start);
        failures++;
      end else if (taken !== {sensor_frame, config_frame}) begin
        $display("FAIL sdi_q took %012h, expected %012h", taken, {sensor_frame, config_frame});
        failures++;
      end
    endtask
  endclass

  steps run;

  initial begin
    run = new();
    repeat (3) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    run.send(24'hA5C3_0F, 24'h3C96_E1);
    run.send(24'h7F00_00, 24'h815A_5A);
    run.send(24'hFFFF_FF, 24'h0000_01);
    if (failures == 0)
      $display("RING DRIVE PASS 3 transfers");
    $finish;
  end

endmodule
