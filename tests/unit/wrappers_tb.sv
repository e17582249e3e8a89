// Smoke test of the memory, clock gate and synchronizer wrappers.
module wrappers_tb;

  logic clk = 1'b0;
  int errors = 0;

  always #1 clk = ~clk;

  // SINGLE-PORT SRAM
  logic         sp_ce = 1'b0;
  logic         sp_we = 1'b0;
  logic [7:0]   sp_addr = '0;
  logic [255:0] sp_wdata = '0;
  logic [255:0] sp_rdata;

  fbc_sram_sp256x256 u_sp (
    .clk   (clk),
    .ce    (sp_ce),
    .we    (sp_we),
    .addr  (sp_addr),
    .wdata (sp_wdata),
    .rdata (sp_rdata)
  );

  // TWO-CLOCK REGISTER FILES
  logic        rf_wen = 1'b0;
  logic        rf_ren = 1'b0;
  logic [6:0]  rf_waddr = '0;
  logic [6:0]  rf_raddr = '0;
  logic [63:0] rf_wdata = '0;
  logic [63:0] rf128_rdata;
  logic [63:0] rf64_rdata;

  fbc_sram_2c128x64 u_rf128 (
    .clk   (clk),
    .wen   (rf_wen),
    .waddr (rf_waddr),
    .wdata (rf_wdata),
    .ren   (rf_ren),
    .raddr (rf_raddr),
    .rdata (rf128_rdata)
  );

  fbc_sram_2c64x64 u_rf64 (
    .clk   (clk),
    .wen   (rf_wen),
    .waddr (rf_waddr[5:0]),
    .wdata (rf_wdata),
    .ren   (rf_ren),
    .raddr (rf_raddr[5:0]),
    .rdata (rf64_rdata)
  );

  // CLOCK GATE
  logic gate_en = 1'b0;
  logic gate_test = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  fbc_clk_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (gate_test),
    .gclk    (gclk)
  );

  always @(posedge gclk) gated_edges++;

  // SYNCHRONIZERS
  logic       rst_in_n = 1'b0;
  logic       rst_out_n;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;

  fbc_rst_sync u_rst (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .rst_out_n (rst_out_n)
  );

  fbc_sync2 #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_out_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $error("%s", what);
      errors++;
    end
  endtask

  function automatic logic [255:0] word(input int n);
    return {8{n[7:0] ^ 8'h5a, 24'hc0ffee}};
  endfunction

  initial begin
    #2000;
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

  initial begin
    // RESET SYNCHRONIZER
    repeat (3) @(negedge clk);
    check(rst_out_n === 1'b0, "reset released early");
    rst_in_n = 1'b1;
    @(negedge clk);
    check(rst_out_n === 1'b0, "reset released after one edge");
    @(negedge clk);
    check(rst_out_n === 1'b1, "reset not released after two edges");

    // SYNC2 LATENCY
    sync_d = 3'b101;
    @(negedge clk);
    check(sync_q === 3'b000, "sync2 passed data after one edge");
    @(negedge clk);
    check(sync_q === 3'b101, "sync2 lost data after two edges");
    #0.5 rst_in_n = 1'b0;
    #0.1 check(rst_out_n === 1'b0 && sync_q === 3'b000, "reset not asserted at once");
    rst_in_n = 1'b1;

    // SP WRITE THEN READ
    for (int n = 0; n < 4; n++) begin
      @(negedge clk);
      sp_ce = 1'b1;
      sp_we = 1'b1;
      sp_addr = 8'(n * 37);
      sp_wdata = word(n);
    end
    for (int n = 0; n < 4; n++) begin
      @(negedge clk);
      sp_we = 1'b0;
      sp_addr = 8'(n * 37);
      if (n > 0) check(sp_rdata === word(n - 1), "sp read data");
    end
    @(negedge clk);
    sp_ce = 1'b0;
    check(sp_rdata === word(3), "sp last read data");
    @(negedge clk);
    check(sp_rdata === word(3), "sp read data not held");

    // RF WRITE THEN READ
    for (int n = 0; n < 4; n++) begin
      @(negedge clk);
      rf_wen = 1'b1;
      rf_waddr = 7'(n * 9);
      rf_wdata = {2{32'(n) ^ 32'hdead_beef}};
    end
    @(negedge clk);
    rf_wen = 1'b0;
    for (int n = 0; n < 4; n++) begin
      rf_ren = 1'b1;
      rf_raddr = 7'(n * 9);
      @(negedge clk);
      check(rf128_rdata === {2{32'(n) ^ 32'hdead_beef}}, "rf128 read data");
      check(rf64_rdata === {2{32'(n) ^ 32'hdead_beef}}, "rf64 read data");
    end
    rf_ren = 1'b0;
    rf_raddr = '0;
    @(negedge clk);
    check(rf128_rdata === {2{32'd3 ^ 32'hdead_beef}}, "rf128 read data not held");

    // CLOCK GATE
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "gate open while disabled");
    gate_en = 1'b1;
    repeat (4) @(negedge clk);
    gate_en = 1'b0;
    check(gated_edges == 4, "gate passed the wrong number of edges");
    gate_test = 1'b1;
    repeat (3) @(negedge clk);
    check(gated_edges == 7, "gate closed in test mode");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
