// Unit testbench of the configuration block and the sensor controller.
module cfg_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst_n;

  always #0.4165 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  fbc_rst_sync u_main_rst (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .rst_out_n (rst_n)
  );

  // DEVICE UNDER TEST
  logic        ring_sdi = 1'b0;
  logic        ring_ld = 1'b0;
  logic        ring_sdo;
  logic        main_idle = 1'b1;
  logic        cfg_ready;
  logic        cfg_hold;
  logic        cfg_apply;
  logic        cfg_dec_en;
  logic        cfg_enc_en;
  logic [33:0] cfg_slot_base;
  logic [33:0] cfg_slot_stride;
  logic [33:0] cfg_lt_base;
  logic [33:0] cfg_lt_stride;
  logic        ts_clk;
  logic        ts_cs_n;
  logic        ts_dout;

  fbc_cfg dut (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_sdi        (ring_sdi),
    .ring_ld         (ring_ld),
    .ring_sdo        (ring_sdo),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .main_idle       (main_idle),
    .cfg_ready       (cfg_ready),
    .cfg_hold        (cfg_hold),
    .cfg_apply       (cfg_apply),
    .cfg_dec_en      (cfg_dec_en),
    .cfg_enc_en      (cfg_enc_en),
    .cfg_slot_base   (cfg_slot_base),
    .cfg_slot_stride (cfg_slot_stride),
    .cfg_lt_base     (cfg_lt_base),
    .cfg_lt_stride   (cfg_lt_stride),
    .ts_clk          (ts_clk),
    .ts_cs_n         (ts_cs_n),
    .ts_dout         (ts_dout)
  );

  fbc_tsense u_tsense (
    .ts_clk  (ts_clk),
    .ts_cs_n (ts_cs_n),
    .ts_dout (ts_dout)
  );

  // SENSOR OUTPUT DELAY
  logic dout_at_edge;

  always @(negedge ts_clk) begin
    dout_at_edge = ts_dout;
    #1.4ns;
    if (ts_dout !== dout_at_edge) fail("sensor output changed before its 1.5 ns delay");
  end

  // REFERENCE REGISTERS
  localparam logic [23:0] NOP = {8'h7F, 16'h0000};

  int          errors = 0;
  logic [1:0]  ref_ctrl;
  logic [33:0] ref_reg [4]; // slot base, slot stride, lt base, lt stride

  function automatic logic [137:0] ref_word();
    return {ref_reg[3], ref_reg[2], ref_reg[1], ref_reg[0], ref_ctrl};
  endfunction

  function automatic logic [137:0] main_word();
    return {cfg_lt_stride, cfg_lt_base, cfg_slot_stride, cfg_slot_base, cfg_enc_en, cfg_dec_en};
  endfunction

  function automatic logic [15:0] ref_read(input logic [6:0] addr);
    case (addr)
      7'h00: return 16'hFBC1;
      7'h01: return {14'd0, ref_ctrl};
      7'h04, 7'h08, 7'h0C, 7'h10: return ref_reg[2'(addr[4:2] - 3'd1)][15:0];
      7'h05, 7'h09, 7'h0D, 7'h11: return ref_reg[2'(addr[4:2] - 3'd1)][31:16];
      7'h06, 7'h0A, 7'h0E, 7'h12: return {14'd0, ref_reg[2'(addr[4:2] - 3'd1)][33:32]};
      default: return 16'h0000;
    endcase
  endfunction

  task automatic ref_write(input logic [6:0] addr, input logic [15:0] data);
    case (addr)
      7'h01: ref_ctrl = data[1:0];
      7'h04, 7'h08, 7'h0C, 7'h10: ref_reg[2'(addr[4:2] - 3'd1)][15:0] = data;
      7'h05, 7'h09, 7'h0D, 7'h11: ref_reg[2'(addr[4:2] - 3'd1)][31:16] = data;
      7'h06, 7'h0A, 7'h0E, 7'h12: ref_reg[2'(addr[4:2] - 3'd1)][33:32] = data[1:0];
      default: ;
    endcase
  endtask

  task automatic ref_clear();
    ref_ctrl = '0;
    for (int i = 0; i < 4; i++) ref_reg[i] = '0;
  endtask

  task automatic fail(input string what);
    $error("%s", what);
    errors++;
  endtask

  // RING MASTER
  // A transaction shifts the sensor node's frame, then the register node's, and raises
  // ring_ld for one cycle. It returns what the previous load left in the nodes, which
  // leaves ring_sdo during these 48 shifts, as {register node, sensor node}. Callers follow it at once with another
  // transaction or with ring_idle, so that ring_ld is high for exactly one cycle.
  task automatic transact(input logic [23:0] cfg_frame, input logic [23:0] ts_frame,
                          output logic [47:0] out);
    logic [47:0] bits;
    logic [47:0] seen;
    bits = {ts_frame, cfg_frame};
    for (int j = 0; j < 48; j++) begin
      @(negedge ring_clk);
      if (j > 0) seen[48 - j] = ring_sdo;
      ring_sdi = bits[47 - j];
      ring_ld = 1'b0;
    end
    @(negedge ring_clk);
    seen[0] = ring_sdo;
    out = {seen[23:0], seen[47:24]};
    ring_ld = 1'b1;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_ld = 1'b0;
      ring_sdi = 1'($urandom);
    end
  endtask

  task automatic ring_write(input logic [6:0] addr, input logic [15:0] data);
    logic [47:0] out;
    if (addr[5]) transact(NOP, {1'b0, addr, data}, out);
    else transact({1'b0, addr, data}, NOP, out);
    ring_idle(1);
    ref_write(addr, data);
  endtask

  task automatic ring_read(input logic [6:0] addr, output logic [15:0] data);
    logic [47:0] out;
    logic [23:0] frame;
    frame = {1'b1, addr, 16'h0000};
    if (addr[5]) transact(NOP, frame, out);
    else transact(frame, NOP, out);
    transact(NOP, NOP, out);
    ring_idle(1);
    if (addr[5]) begin
      if (out[47:24] !== NOP) fail("register node lost its frame");
      if (out[23:16] !== frame[23:16]) fail("sensor node address not returned");
      data = out[15:0];
    end else begin
      if (out[23:0] !== NOP) fail("sensor node lost its frame");
      if (out[47:40] !== frame[23:16]) fail("register node address not returned");
      data = out[39:24];
    end
  endtask

  // MAIN SIDE CHECKS
  logic [137:0] last_word;
  logic         idle_1 = 1'b0;
  logic         idle_2 = 1'b0;
  int           hold_cycles = 0;
  bit           reset_seen = 1'b0; // nothing is judged before the first reset acts
  logic         rst_n_1 = 1'b1;

  always @(negedge clk) begin
    if (reset_seen && rst_n === 1'b1 && main_word() !== last_word && cfg_apply !== 1'b1) begin
      fail("configuration changed without cfg_apply");
    end
    if (reset_seen && cfg_apply === 1'b1 && (idle_2 !== 1'b1 || hold_cycles < 9)) begin
      fail("cfg_apply without a settled hold and main_idle");
    end
    if (rst_n_1 === 1'b0 && rst_n === 1'b0 && {cfg_ready, cfg_apply, cfg_hold} !== 3'b000) begin
      fail("main side outputs not cleared in reset");
    end
    hold_cycles = cfg_hold === 1'b1 ? hold_cycles + 1 : 0;
    idle_2 = idle_1;
    idle_1 = main_idle;
    last_word = main_word();
    rst_n_1 = rst_n;
    if (rst_n === 1'b0) reset_seen = 1'b1;
  end

  // NO PORT OPEN WITH AN OLD COPY
  // While cfg_ready is high and cfg_hold low, the copy must equal the ring registers. A
  // write is allowed 2 ring_clk and 4 clk cycles from its ring_ld edge to raise cfg_hold.
  realtime ld_time = -1000;
  int      stale_opens = 0;

  always @(posedge ring_clk) begin
    if (ring_ld) ld_time = $realtime;
  end

  always @(negedge clk) begin
    if (reset_seen && rst_n === 1'b1 && cfg_ready === 1'b1 && cfg_hold === 1'b0
        && $realtime - ld_time > 2 * 5.0 + 4 * 0.833 && main_word() !== ref_word()) begin
      stale_opens++;
      if (stale_opens <= 5) fail("ports open with a copy older than the ring registers");
    end
  end

  // SENSOR SAMPLE TIME
  // Chip select must stay high for 70 ring_clk cycles before it falls.
  int cs_high = 0;
  int conversions = 0;

  always @(posedge ring_clk) begin
    if (ts_cs_n === 1'b0) begin
      if (cs_high > 0 && cs_high < 70) fail($sformatf("chip select fell after %0d cycles high", cs_high));
      if (cs_high > 0) conversions++;
      cs_high = 0;
    end else begin
      cs_high++;
    end
  end

  // RECOVERY TIME
  // The limit for rst_n is 9 clk and 4 ring_clk cycles from the pin to mc_req_ready, less
  // the top's ready register.
  localparam realtime MAIN_RECOVERY = 8 * 0.833 + 4 * 5.0;

  realtime release_time = 0;
  bit      released = 1'b0;
  bit      main_release = 1'b0;
  int      recovery_max = 0;
  int      main_recovery_max = 0;
  int      recovery_cycles;

  // Releases during a busy datapath are not counted.
  always @(negedge clk) begin
    if (main_idle !== 1'b1) begin
      released = 1'b0;
    end
    if (released && cfg_ready === 1'b1) begin
      recovery_cycles = int'(($realtime - release_time) / 0.833);
      if (recovery_cycles > recovery_max) recovery_max = recovery_cycles;
      if (main_release && recovery_cycles > main_recovery_max) main_recovery_max = recovery_cycles;
      if (main_release && $realtime - release_time > MAIN_RECOVERY)
        fail($sformatf("cfg_ready %0.1f ns after the rst_n release", $realtime - release_time));
      released = 1'b0;
    end
  end

  task automatic wait_ready(input string what);
    int cycles;
    cycles = 0;
    ring_idle(2);
    while (cfg_ready !== 1'b1 || cfg_hold !== 1'b0 || dut.u_xfer.pending || dut.u_xfer.give || dut.u_xfer.ask) begin
      @(negedge clk);
      cycles++;
      if (cycles > 4000) begin
        fail({what, ": copy never landed"});
        return;
      end
    end
    repeat (4) @(negedge clk);
    if (main_word() !== ref_word()) begin
      fail({what, ": main copy differs from the ring registers"});
    end
  endtask

  task automatic main_reset(input int cycles);
    rst_pin_n = 1'b0;
    repeat (cycles) @(negedge clk);
    if (cfg_dec_en !== 1'b0 || cfg_enc_en !== 1'b0) fail("enables not cleared by main reset");
    rst_pin_n = 1'b1;
    release_time = $realtime;
    released = 1'b1;
    main_release = 1'b1;
  endtask

  // The first frame bit may be taken at the third rising edge after ring_rst_n rises.
  task automatic ring_reset();
    ring_rst_n = 1'b0;
    ring_idle(8);
    if (cfg_ready !== 1'b0 || cfg_hold !== 1'b0) fail("main side still ready or holding in ring reset");
    ring_rst_n = 1'b1;
    release_time = $realtime;
    released = 1'b1;
    main_release = 1'b0;
    ref_clear();
    ring_idle(1);
  endtask

  // TESTS
  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

  initial begin
    logic [15:0] data;
    logic [47:0] out;
    logic [11:0] code;

    ref_clear();
    ring_idle(10);
    rst_pin_n = 1'b1;
    ring_rst_n = 1'b1;

    // COPY AFTER BOTH RESETS
    if (cfg_ready !== 1'b0) fail("ready before the first copy");
    wait_ready("first copy");

    // REGISTER WRITES AND READS
    for (int a = 0; a < 8'h13; a++) begin
      ring_write(7'(a), 16'($urandom));
    end
    for (int a = 0; a < 8'h13; a++) begin
      ring_read(7'(a), data);
      if (data !== ref_read(7'(a))) fail($sformatf("read of 0x%02x gave %04x", a, data));
    end
    ring_read(7'h21, data);
    if (data !== 16'h0000) fail("TS_RESULT not zero after reset");
    ring_read(7'h20, data);
    if (data !== 16'h0000) fail("TS_CTRL does not read as zero");
    wait_ready("after writes");

    // FRAMES AT THE WRONG NODE
    transact({1'b0, 7'h21, 16'h0003}, {1'b0, 7'h00, 16'h0001}, out);
    transact({1'b1, 7'h20, 16'h0000}, {1'b1, 7'h01, 16'h5555}, out);
    transact(NOP, NOP, out);
    ring_idle(1);
    if (out !== {1'b1, 7'h20, 16'h0000, 1'b1, 7'h01, 16'h5555}) fail("read answered by the wrong node");
    ring_read(7'h01, data);
    if (data !== ref_read(7'h01)) fail("write taken by the wrong node");
    ring_read(7'h20, data);
    if (data !== 16'h0000) fail("conversion started by the wrong node");

    // UNUSED SENSOR ADDRESSES
    // Writes there start nothing, and reads give 0 in place of the frame's data.
    begin
      int started;
      started = conversions;
      for (int a = 8'h21; a < 8'h40; a += (a < 8'h24) ? 1 : 9) begin
        transact(NOP, {1'b0, 7'(a), 16'hFFFF}, out);
        transact(NOP, {1'b1, 7'(a), 16'hA5A5}, out);
        transact(NOP, NOP, out);
        ring_idle(1);
        if (out[23:0] !== {1'b1, 7'(a), 16'h0000})
          fail($sformatf("read of unused sensor address 0x%02x gave %06x", a, out[23:0]));
      end
      ring_idle(100);
      if (conversions != started) fail("a write to an unused sensor address started a conversion");
    end

    // BACK TO BACK FRAMES
    transact({1'b1, 7'h00, 16'h0000}, {1'b1, 7'h21, 16'h0000}, out);
    transact({1'b0, 7'h01, 16'h0002}, NOP, out);
    if (out[47:24] !== {1'b1, 7'h00, 16'hFBC1}) fail("ID not read back in the next frame");
    fork
      transact({1'b1, 7'h01, 16'h0000}, NOP, out);
      begin
        @(negedge ring_clk);
        ref_write(7'h01, 16'h0002);
      end
    join
    if (out[47:24] !== {1'b0, 7'h01, 16'h0002}) fail("write frame not returned");
    transact(NOP, NOP, out);
    ring_idle(1);
    if (out[47:24] !== {1'b1, 7'h01, 16'h0002}) fail("CTRL not read back");
    wait_ready("back to back");

    // APPLY WAITS FOR MAIN IDLE
    main_idle = 1'b0;
    ring_write(7'h05, 16'h1234);
    ring_write(7'h11, 16'h4321);
    repeat (400) @(negedge clk);
    if (cfg_hold !== 1'b1 || cfg_ready !== 1'b1) fail("hold not raised while busy");
    if (cfg_slot_base[31:16] === 16'h1234) fail("applied while busy");
    main_idle = 1'b1;
    wait_ready("idle release");

    // WRITES WHILE A COPY WAITS
    for (int n = 0; n < 4; n++) begin
      main_idle = 1'b0;
      ring_write(7'h08, 16'($urandom));
      repeat (30 * n) @(negedge clk);
      main_idle = 1'b1;
      ring_write(7'h09, 16'($urandom));
      wait_ready($sformatf("write during copy %0d", n));
    end

    // MAIN IDLE TOGGLING
    fork
      begin
        for (int n = 0; n < 6; n++) ring_write(7'(8'h0C + n % 3), 16'($urandom));
      end
      begin
        repeat (2000) begin
          @(negedge clk);
          main_idle = ($urandom % 4) != 0;
        end
      end
    join
    main_idle = 1'b1;
    wait_ready("idle toggling");

    // MAIN RESET ALONE IN EVERY CYCLE OF A TRANSFER
    ring_write(7'h01, 16'h0003);
    for (int offset = 0; offset < 100; offset++) begin
      ring_write(7'h0C, 16'($urandom));
      repeat (offset) @(negedge clk);
      main_reset(32);
      wait_ready($sformatf("main reset at %0d", offset));
    end
    main_reset(32);
    wait_ready("main reset while idle");

    // WRITE WHOSE RING_LD EDGE FALLS IN A MAIN RESET
    // The reset starts a number of ring_clk cycles ahead of the ring_ld edge and lasts 32 to
    // 95 clk cycles, so the edge moves from the start of the reset to past its release.
    for (int offset = 0; offset < 60; offset++) begin
      int lead;
      int length;
      logic [6:0] addr;
      lead = offset % 20;
      length = 32 + (offset * 13) % 64;
      addr = (offset % 3 == 0) ? 7'h01 : 7'(8'h04 + 4 * (offset % 4) + (offset / 4) % 3);
      fork
        ring_write(addr, (addr == 7'h01) ? 16'(offset % 4) : 16'($urandom));
        begin
          repeat (49 - lead) @(negedge ring_clk);
          main_reset(length);
        end
      join
      wait_ready($sformatf("write %0d ring_clk cycles into a main reset of %0d", lead, length));
    end

    // RING RESET ALONE IN EVERY CYCLE OF A TRANSFER
    for (int offset = 0; offset < 100; offset++) begin
      ring_write(7'h10, 16'($urandom));
      repeat (offset) @(negedge clk);
      ring_reset();
      repeat (3) @(negedge clk);
      if (cfg_ready !== 1'b0) fail("ready during ring reset");
      wait_ready($sformatf("ring reset at %0d", offset));
    end

    // BOTH RESETS TOGETHER
    for (int offset = 0; offset < 100; offset += 7) begin
      ring_write(7'h01, 16'h0003);
      repeat (offset) @(negedge clk);
      fork
        main_reset(64);
        ring_reset();
      join
      wait_ready($sformatf("both resets at %0d", offset));
    end

    // FIRST FRAME AFTER A RING RESET
    ring_reset();
    transact({1'b1, 7'h00, 16'h0000}, {1'b1, 7'h20, 16'h0000}, out);
    transact(NOP, NOP, out);
    ring_idle(1);
    if (out !== {1'b1, 7'h00, 16'hFBC1, 1'b1, 7'h20, 16'h0000}) fail("first frame after ring reset");
    wait_ready("first frame");

    // RESET WHILE THE MAIN SIDE WAITS FOR IDLE
    ring_write(7'h01, 16'h0001);
    main_idle = 1'b0;
    ring_write(7'h04, 16'h00AA);
    repeat (100) @(negedge clk);
    ring_reset();
    repeat (100) @(negedge clk);
    main_idle = 1'b1;
    wait_ready("ring reset during hold");
    ring_write(7'h04, 16'h00BB);
    main_idle = 1'b0;
    repeat (100) @(negedge clk);
    main_reset(32);
    main_idle = 1'b1;
    wait_ready("main reset during hold");

    // SENSOR CONVERSIONS
    for (int n = 0; n < 3; n++) begin
      code = 12'($urandom);
      fbc_tsense_pkg::temp_code = code;
      ring_write(7'h20, 16'h0001);
      ring_idle(20);
      ring_read(7'h21, data);
      if (data !== {4'b1000, code}) fail($sformatf("sensor result %04x, expected %03x", data, code));
    end
    code = 12'h3C5;
    fbc_tsense_pkg::temp_code = code;
    transact(NOP, {1'b0, 7'h20, 16'h0001}, out);
    repeat (3) @(negedge ring_clk); // ring_ld stays high for four cycles
    ring_idle(20);
    ring_read(7'h21, data);
    if (data !== {4'b1000, code}) fail("sensor result with a long ring_ld");

    fbc_tsense_pkg::temp_code = 12'hABC;
    ring_write(7'h20, 16'h0001);
    ring_idle(5);
    ring_reset();
    ring_read(7'h21, data);
    if (data !== 16'h0000) fail("sensor result survived a ring reset");
    ring_write(7'h20, 16'h0001);
    ring_idle(20);
    ring_read(7'h21, data);
    if (data !== 16'h8ABC) fail("sensor result after a ring reset");

    // SENSOR BUSY
    // After a ring reset the first start waits for the sample time and ends about 86 cycles
    // after the release, so a second start one frame later waits again, until about 157.
    // The frame after it is loaded near 149, in that wait.
    for (int n = 0; n < 3; n++) begin
      logic [11:0] first_code;
      int          first_conversions;
      ring_reset();
      first_conversions = conversions;
      first_code = 12'($urandom);
      code = 12'($urandom);
      fbc_tsense_pkg::temp_code = first_code;
      transact(NOP, {1'b0, 7'h20, 16'h0001}, out);
      transact(NOP, {1'b0, 7'h20, 16'h0001}, out);
      fbc_tsense_pkg::temp_code = code;
      case (n)
        0: transact(NOP, {1'b1, 7'h20, 16'h0000}, out);
        1: transact(NOP, {1'b1, 7'h21, 16'h0000}, out);
        default: transact(NOP, {1'b0, 7'h20, 16'h0001}, out); // dropped while busy
      endcase
      transact(NOP, NOP, out);
      ring_idle(100);
      case (n)
        0: if (out[23:0] !== {1'b1, 7'h20, 16'h0001}) fail($sformatf("TS_CTRL %04x while a start waits", out[15:0]));
        1: if (out[23:0] !== {1'b1, 7'h21, 4'h0, first_code})
             fail($sformatf("TS_RESULT %04x while a start waits, expected %03x without valid", out[15:0], first_code));
        default: ;
      endcase
      ring_read(7'h21, data);
      if (data !== {4'b1000, code}) fail($sformatf("sensor result %04x after two starts, expected %03x", data, code));
      ring_read(7'h20, data);
      if (data !== 16'h0000) fail("TS_CTRL busy after the conversion");
      if (conversions - first_conversions != 2)
        fail($sformatf("%0d conversions for two starts and a start while busy", conversions - first_conversions));
    end
    wait_ready("end");

    $display("longest recovery from a reset release to cfg_ready: %0d clk cycles", recovery_max);
    $display("longest recovery from an rst_n release to cfg_ready: %0d clk cycles", main_recovery_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
