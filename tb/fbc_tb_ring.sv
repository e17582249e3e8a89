// Configuration ring driver and reader.
module fbc_tb_ring (
  input  logic ring_clk,
  output logic ring_sdi,
  output logic ring_ld,
  input  logic ring_sdo
);

  localparam logic [7:0] NOP = 8'h7F;

  // FRAMES
  // The first frame sent ends in the sensor node, the second in the configuration node.
  // What the nodes held comes out on ring_sdo during the shift, sensor node first.
  int unsigned transfers = 0;
  bit          trace = $test$plusargs("trace");
  realtime     ld_time = 0;    // the last ring_ld edge

  // PIN DRIVER
  // The tasks set sdi_value and ld_value, and only this static process writes the pins. The tasks run
  // inside the bench's scenario class, and Verilator re-evaluates no gate behind a pin on a write made
  // there, so a routed netlist took every frame one ring_clk cycle late.
  logic sdi_value = 1'b0;
  logic ld_value = 1'b0;

  always @(sdi_value or ld_value) begin
    ring_sdi <= sdi_value;
    ring_ld <= ld_value;
  end

  always @(posedge ring_clk)
    if (ring_ld) begin
      ld_time <= $realtime;
      if (trace)
        $display("trace ring: ring_ld edge at %0t", $realtime);
    end

  // A transfer is a shift of both frames and a load; the two halves are also used apart, to
  // place a load edge at a chosen time.
  task automatic shift(logic [23:0] sensor_frame, logic [23:0] config_frame, output logic [47:0] seen);
    logic [47:0] bits;
    bits = {sensor_frame, config_frame};
    for (int b = 47; b >= 0; b--) begin
      @(negedge ring_clk);
      seen[b] = ring_sdo;
      sdi_value = bits[b];
      ld_value = 1'b0;
    end
  endtask

  task automatic load();
    @(negedge ring_clk);
    ld_value = 1'b1;
    sdi_value = 1'b0;
    @(negedge ring_clk);
    ld_value = 1'b0;
    transfers++;
  endtask

  // ring_ld held for the edges given, so that every one of them loads the frames held.
  task automatic load_held(int edges);
    @(negedge ring_clk);
    ld_value = 1'b1;
    sdi_value = 1'b0;
    repeat (edges) @(negedge ring_clk);
    ld_value = 1'b0;
    transfers++;
  endtask

  task automatic transfer(logic [23:0] sensor_frame, logic [23:0] config_frame, output logic [47:0] seen);
    shift(sensor_frame, config_frame, seen);
    load();
    if (trace)
      $display("trace ring: sent %06h %06h, out %012h", sensor_frame, config_frame, seen);
  endtask

  function automatic logic [23:0] frame(logic [7:0] address, logic [15:0] data);
    return {address, data};
  endfunction

  // Returns at the negative edge after the ring_ld edge. The frame goes to both nodes,
  // since a node ignores a frame outside its range; the ring run places it exactly.
  task automatic write(logic [6:0] address, logic [15:0] data);
    logic [47:0] seen;
    transfer(frame({1'b0, address}, data), frame({1'b0, address}, data), seen);
  endtask

  task automatic write_placed(logic [6:0] address, logic [15:0] data);
    logic [47:0] seen;
    if (address >= 7'h20)
      transfer(frame({1'b0, address}, data), frame(NOP, 16'h0), seen);
    else
      transfer(frame(NOP, 16'h0), frame({1'b0, address}, data), seen);
  endtask

  // A read frame comes back one sequence later, with its address and the register's value.
  task automatic read(logic [6:0] address, output logic [15:0] data);
    logic [47:0] seen;
    logic [23:0] back;
    if (address >= 7'h20)
      transfer(frame({1'b1, address}, 16'hA5A5), frame(NOP, 16'h5A5A), seen);
    else
      transfer(frame(NOP, 16'hA5A5), frame({1'b1, address}, 16'h5A5A), seen);
    transfer(frame(NOP, 16'h0), frame(NOP, 16'h0), seen);
    back = (address >= 7'h20) ? seen[47:24] : seen[23:0];
    data = back[15:0];
    if (back[23:16] != {1'b1, address})
      fbc_tb_pkg::fail($sformatf("ring read of %02h came back with address %02h", address, back[23:16]));
    if (((address >= 7'h20) ? seen[23:0] : seen[47:24]) != ((address >= 7'h20) ? frame(NOP, 16'h5A5A) : frame(NOP, 16'hA5A5)))
      fbc_tb_pkg::fail($sformatf("ring read of %02h changed the other node's frame to %06h", address,
                                 (address >= 7'h20) ? seen[23:0] : seen[47:24]));
  endtask

  initial begin
    ring_sdi = 1'b0;
    ring_ld = 1'b0;
  end

endmodule
