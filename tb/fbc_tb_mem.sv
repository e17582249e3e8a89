// AXI4 slave memory on the shared image, with latency, back-pressure and error responses.
module fbc_tb_mem
  import fbc_ref_pkg::*;
  import fbc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [2:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [2:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [2:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [2:0]   bid,
  output logic [1:0]   bresp
);

  // SETTINGS
  int read_latency = 20;      // AR handshake to the earliest R handshake
  int fill_latency = -1;      // for ID 4; negative follows read_latency
  int latency_spread = 0;     // extra random latency, keeping each ID in order
  int write_latency = 6;      // last W beat to the earliest B handshake
  int entry_write_latency = -1; // for ID 6; negative follows write_latency
  int ar_ready_percent = 100;
  int r_valid_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int b_valid_percent = 100;
  bit keep_last = 1'b0;       // RLAST high on every beat, to see the check of a missing RLAST fail
  bit hold_tile_reads = 1'b0; // no R beat for IDs 0 to 3 while set, so that no ring beat is freed
  bit trace = $test$plusargs("trace");

  // COUNTS
  int unsigned r_stall_cycles = 0;
  int unsigned r_stall_close = 0;    // stall cycles within 8 cycles of two beats of one ID closer than 4
  int          last_r [8];
  int          close_until = -1;
  int          close_window = 8;   // +r_close_window=N; 0 counts every stall as unexplained
  initial void'($value$plusargs("r_close_window=%d", close_window));
  int unsigned reads = 0;
  int unsigned fills = 0;
  int unsigned bursts = 0;

  // READ QUEUES
  // Data is taken at the AR handshake, so a fill issued before an entry write's response
  // carries the old entry even if it returns after the write.
  typedef struct {
    longint       due;
    logic [511:0] data;
    logic [1:0]   resp;
    logic         last;
  } read_t;

  read_t  pending [8][$];
  longint last_due [8];

  // WRITE QUEUES
  typedef struct {
    logic [2:0] id;
    longint     line;
    int         beats;
    longint     aw_cycle;
  } burst_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct {
    longint       due;
    burst_t       burst;
    logic [511:0] data [10];
    logic [63:0]  strobe [10];
    logic [1:0]   resp;
  } response_t;

  burst_t    bursts_open [$];
  beat_t     beats_open [$];
  response_t responses [8][$];


  tile_maker read_draws;
  tile_maker write_draws;

  initial begin
    read_draws = agent_maker(1);
    write_draws = agent_maker(2);
  end

  function automatic bit chance(tile_maker draws, int percent);
    return percent >= 100 || draws.below(100) < percent;
  endfunction

  function automatic void clear();
    for (int id = 0; id < 8; id++) begin
      pending[id].delete();
      responses[id].delete();
      last_due[id] = 0;
    end
    bursts_open.delete();
    beats_open.delete();
  endfunction

  // READ CHANNELS
  always @(posedge clk or negedge rst_n) begin
    read_t  beat;
    longint due;
    int     best;
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
      for (int id = 0; id < 8; id++) begin
        pending[id].delete();
        last_due[id] = 0;
        last_r[id] = -100;
      end
    end else begin
      // A slice writes a beat in 4 cycles, so the interface lets axi_rready fall after two of a
      // slice's beats come closer than that, for the cycles needed.
      if (rvalid && rready) begin
        if (cycle - last_r[rid] < 4 && close_window > 0)
          close_until = cycle + close_window;
        last_r[rid] = cycle;
      end
      if (rvalid && !rready) begin
        r_stall_cycles++;
        if (cycle <= close_until)
          r_stall_close++;
        if (trace && r_stall_cycles <= 20)
          $display("trace %0d: R stall on ID %0d", cycle, rid);
      end
      if (trace && rvalid && rready)
        $display("trace %0d: R beat ID %0d", cycle, rid);
      if (trace && arvalid && arready)
        $display("trace %0d: AR ID %0d at %0h", cycle, arid, araddr);

      // address
      if (arvalid && arready) begin
        due = cycle + ((arid == 3'd4 && fill_latency >= 0) ? fill_latency : read_latency);
        if (latency_spread > 0)
          due += read_draws.below(latency_spread + 1);
        if (due <= last_due[arid])
          due = last_due[arid] + 1;
        last_due[arid] = due;
        beat.due = due;
        beat.data = read_line(longint'(araddr) >> 6);
        beat.resp = 2'b00;
        beat.last = 1'b1;
        if (read_error.exists(longint'(araddr) >> 6)) begin
          beat.resp = (read_error[longint'(araddr) >> 6] == READ_NO_LAST) ? 2'b00 : 2'b10;
          beat.last = read_error[longint'(araddr) >> 6] != READ_NO_LAST || keep_last;
        end
        pending[arid].push_back(beat);
        if (arid == 3'd4)
          fills++;
        else
          reads++;
      end
      arready <= chance(read_draws, ar_ready_percent);

      // data, oldest due first among the IDs
      if (!rvalid || rready) begin
        best = -1;
        for (int id = 0; id < 8; id++)
          if (pending[id].size() > 0 && pending[id][0].due <= cycle + 1 && !(hold_tile_reads && id < 4)
              && (best < 0 || pending[id][0].due < pending[best][0].due))
            best = id;
        if (best >= 0 && chance(read_draws, r_valid_percent)) begin
          beat = pending[best].pop_front();
          rvalid <= 1'b1;
          rid <= 3'(best);
          rdata <= beat.data;
          rresp <= beat.resp;
          rlast <= beat.last;
        end else begin
          rvalid <= 1'b0;
        end
      end
    end
  end

  // WRITE CHANNELS
  always @(posedge clk or negedge rst_n) begin
    burst_t    burst;
    beat_t     beat;
    response_t response;
    int        best;
    bit        failed;
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bid <= '0;
      bresp <= '0;
      bursts_open.delete();
      beats_open.delete();
      for (int id = 0; id < 8; id++)
        responses[id].delete();
    end else begin
      if (awvalid && awready) begin
        burst.id = awid;
        burst.line = longint'(awaddr) >> 6;
        burst.beats = int'(awlen) + 1;
        burst.aw_cycle = cycle;
        bursts_open.push_back(burst);
        bursts++;
      end
      if (wvalid && wready) begin
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        beats_open.push_back(beat);
      end
      awready <= chance(write_draws, aw_ready_percent);
      wready <= chance(write_draws, w_ready_percent) && beats_open.size() < 24;

      // a burst whose beats are all in gets its response scheduled
      if (bursts_open.size() > 0 && bursts_open[0].beats <= 10 && beats_open.size() >= bursts_open[0].beats) begin
        response.burst = bursts_open.pop_front();
        failed = write_error.exists(response.burst.line);
        for (int b = 0; b < response.burst.beats; b++) begin
          beat = beats_open.pop_front();
          if (beat.last != (b == response.burst.beats - 1))
            fail($sformatf("WLAST %0b on beat %0d of a %0d-beat burst at line %0h", beat.last, b,
                           response.burst.beats, response.burst.line));
          response.data[b] = beat.data;
          response.strobe[b] = beat.strobe;
        end
        response.resp = failed ? 2'b10 : 2'b00;
        response.due = cycle + ((response.burst.id == 3'd6 && entry_write_latency >= 0) ? entry_write_latency : write_latency);
        responses[response.burst.id].push_back(response);
      end

      // the write lands in the image when its response is given
      if (bvalid && bready) begin
        write_log[$].b_cycle = cycle;
        bvalid <= 1'b0;
      end
      if (!bvalid || bready) begin
        best = -1;
        for (int id = 0; id < 8; id++)
          if (responses[id].size() > 0 && responses[id][0].due <= cycle + 1
              && (best < 0 || responses[id][0].due < responses[best][0].due))
            best = id;
        if (best >= 0 && chance(write_draws, b_valid_percent)) begin
          response = responses[best].pop_front();
          if (response.resp == 2'b00)
            for (int b = 0; b < response.burst.beats; b++)
              write_line(response.burst.line + b, response.data[b], response.strobe[b]);
          if (trace)
            $display("trace %0d: write ID %0d line %0h beats %0d strobe %h resp %0d, first byte lane value %02h", cycle,
                     response.burst.id, response.burst.line, response.burst.beats, response.strobe[0], response.resp,
                     response.data[0][8 * $clog2(response.strobe[0]) +: 8]);
          write_log.push_back('{id: response.burst.id, line: response.burst.line, beats: response.burst.beats,
                                strobe: response.strobe[0], resp: response.resp,
                                aw_cycle: response.burst.aw_cycle, b_cycle: -1});
          bvalid <= 1'b1;
          bid <= response.burst.id;
          bresp <= response.resp;
        end
      end
    end
  end

endmodule
