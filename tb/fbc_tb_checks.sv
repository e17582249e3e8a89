// Protocol and interface-rule checks on the pins of the compressor.
module fbc_tb_checks
  import fbc_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,

  input logic         mc_req_valid,
  input logic         mc_req_ready,
  input logic [3:0]   mc_req_slot,
  input logic [16:0]  mc_req_tile,
  input logic [5:0]   mc_req_tag,
  input logic         mc_ret_valid,
  input logic [5:0]   mc_ret_tag,
  input logic [3:0]   mc_ret_beat,
  input logic         mc_ret_err,

  input logic         rec_valid,
  input logic         rec_ready,
  input logic [3:0]   rec_slot,
  input logic [16:0]  rec_tile,
  input logic         rec_done_valid,
  input logic [3:0]   rec_done_slot,
  input logic [16:0]  rec_done_tile,

  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [2:0]   axi_arid,
  input logic [39:0]  axi_araddr,
  input logic [7:0]   axi_arlen,
  input logic [2:0]   axi_arsize,
  input logic [1:0]   axi_arburst,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [2:0]   axi_awid,
  input logic [39:0]  axi_awaddr,
  input logic [7:0]   axi_awlen,
  input logic [2:0]   axi_awsize,
  input logic [1:0]   axi_awburst,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [511:0] axi_wdata,
  input logic [63:0]  axi_wstrb,
  input logic         axi_wlast,
  input logic         axi_bvalid,
  input logic         axi_bready,

  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic         ring_sdo
);

  // STABLE UNTIL TAKEN
  // The reset forces valid low at once, so the properties stop at a reset.
  assert property (@(posedge clk) disable iff (!rst_n)
                   axi_arvalid && !axi_arready |=> axi_arvalid && $stable({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}))
    else fail("AR changed before its handshake");
  assert property (@(posedge clk) disable iff (!rst_n)
                   axi_awvalid && !axi_awready |=> axi_awvalid && $stable({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}))
    else fail("AW changed before its handshake");
  assert property (@(posedge clk) disable iff (!rst_n)
                   axi_wvalid && !axi_wready |=> axi_wvalid && $stable({axi_wdata, axi_wstrb, axi_wlast}))
    else fail("W changed before its handshake");

  // NOTHING TAKEN OR OFFERED IN RESET
  logic [8:0] main_handshakes;

  assign main_handshakes = {mc_req_ready, mc_ret_valid, rec_ready, rec_done_valid, axi_arvalid, axi_rready,
                            axi_awvalid, axi_wvalid, axi_bready};

  assert property (@(posedge clk) !rst_n |-> main_handshakes == '0)
    else fail($sformatf("valid or ready %b high in reset", main_handshakes));

  // The forcing acts ahead of the next clock edge.
  always @(negedge rst_n) begin
    #0.010;
    if (main_handshakes !== '0)
      fail($sformatf("valid or ready %b not forced low when the reset is asserted", main_handshakes));
  end

  // axi_rready and axi_bready rise within 4 clk cycles of the rst_n release, and axi_bready
  // then stays high.
  int released_edges = 0;
  bit break_ready = 1'b0;    // takes both as low once, to see the checks fail

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_edges <= 0;
    end else begin
      released_edges <= released_edges + 1;
      if (released_edges >= 4 && (!axi_bready || (break_ready && released_edges == 100)))
        fail($sformatf("axi_bready low %0d cycles after the rst_n release", released_edges));
      if (released_edges == 4 && (!axi_rready || break_ready))
        fail("axi_rready not high 4 cycles after the rst_n release");
    end
  end

  // ring_sdo is low once the ring reset has passed its synchronizer.
  int ring_reset_edges = 0;

  always @(posedge ring_clk or posedge ring_rst_n) begin
    if (ring_rst_n)
      ring_reset_edges <= 0;
    else begin
      ring_reset_edges <= ring_reset_edges + 1;
      if (ring_reset_edges >= 3 && ring_sdo !== 1'b0)
        fail("ring_sdo not low in the ring reset");
    end
  end

  // NO UNKNOWN CONTROL OUTPUTS
  // Judged once a reset has acted; the four-state simulator is what this is for.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && $isunknown(main_handshakes))
      fail($sformatf("unknown valid or ready output %b", main_handshakes));
    if (reset_seen && mc_ret_valid && $isunknown({mc_ret_beat, mc_ret_tag, mc_ret_err}))
      fail("unknown return beat fields");
    if (reset_seen && axi_arvalid && $isunknown({axi_arid, axi_araddr, axi_arlen}))
      fail("unknown AR fields");
    if (reset_seen && axi_awvalid && $isunknown({axi_awid, axi_awaddr, axi_awlen}))
      fail("unknown AW fields");
    if (reset_seen && axi_wvalid && $isunknown({axi_wstrb, axi_wlast}))
      fail("unknown W fields");
    if (reset_seen && rec_done_valid && $isunknown({rec_done_slot, rec_done_tile}))
      fail("unknown rec_done fields");
  end

  // AXI FIELDS
  always @(posedge clk) begin
    if (rst_n && axi_arvalid && axi_arready) begin
      if (axi_arid > 3'd4)
        fail($sformatf("read with ID %0d", axi_arid));
      if (axi_arlen != 8'd0 || axi_arsize != 3'd6 || axi_arburst != 2'b01)
        fail($sformatf("read %0h with ARLEN %0d ARSIZE %0d ARBURST %0d", axi_araddr, axi_arlen, axi_arsize, axi_arburst));
      if (axi_araddr[5:0] != 6'd0)
        fail($sformatf("read address %0h not 64-byte aligned", axi_araddr));
    end
    if (rst_n && axi_awvalid && axi_awready) begin
      if (axi_awid != 3'd5 && axi_awid != 3'd6)
        fail($sformatf("write with ID %0d", axi_awid));
      if (axi_awsize != 3'd6 || axi_awburst != 2'b01 || axi_awaddr[5:0] != 6'd0)
        fail($sformatf("write %0h with AWSIZE %0d AWBURST %0d", axi_awaddr, axi_awsize, axi_awburst));
      if (axi_awlen > 8'd9 || (axi_awid == 3'd6 && axi_awlen != 8'd0))
        fail($sformatf("write ID %0d with AWLEN %0d", axi_awid, axi_awlen));
      if ((axi_awaddr[11:6] + axi_awlen) > 63)
        fail($sformatf("write burst at %0h of %0d beats crosses 4 KB", axi_awaddr, axi_awlen + 1));
    end
  end

  // Strobes by the burst's ID. W beats follow the AW order but may come ahead of their AW,
  // so each burst's strobes are summed up and judged when both are known.
  typedef struct {
    bit all_ones;
    bit one_lane;
    bit data_in_lane;
  } w_burst_t;

  logic [2:0] write_ids [$];
  w_burst_t   w_bursts [$];
  w_burst_t   w_open;

  always @(posedge clk or negedge rst_n) begin
    w_burst_t burst;
    if (!rst_n) begin
      write_ids.delete();
      w_bursts.delete();
      w_open = '{all_ones: 1'b1, one_lane: 1'b1, data_in_lane: 1'b1};
    end else begin
      if (axi_awvalid && axi_awready)
        write_ids.push_back(axi_awid);
      if (axi_wvalid && axi_wready) begin
        w_open.all_ones &= axi_wstrb == '1;
        w_open.one_lane &= $countones(axi_wstrb) == 1;
        w_open.data_in_lane &= (axi_wdata & ~(512'hFF << (8 * $clog2(axi_wstrb)))) == '0;
        if (axi_wlast) begin
          w_bursts.push_back(w_open);
          w_open = '{all_ones: 1'b1, one_lane: 1'b1, data_in_lane: 1'b1};
        end
      end
      while (write_ids.size() > 0 && w_bursts.size() > 0) begin
        burst = w_bursts.pop_front();
        if (write_ids[0] == 3'd5 && !burst.all_ones)
          fail("tile write with a strobe not all ones");
        if (write_ids[0] == 3'd6 && !burst.one_lane)
          fail("entry write with a strobe not one-hot");
        else if (write_ids[0] == 3'd6 && !burst.data_in_lane)
          fail("entry write carries data outside its byte");
        void'(write_ids.pop_front());
      end
    end
  end

  // RETURN BEATS
  // Each tag's beats come 0 to 15 in order, and only while a request holds the tag.
  int         next_beat [64];
  bit         tag_open [64];
  int         tag_key [64];
  int         open_for_key [int];

  // ENCODE WINDOWS
  // A tile is open from its first rec beat to its rec_done; one cut by a reset stays dirty
  // until it is encoded again.
  int         rec_beat = 0;
  bit         encoding [int];
  int         encode_order [$];
  bit         dirty [int];

  function automatic int key_of(logic [3:0] slot, logic [16:0] tile);
    return tile_key(int'(slot), int'(tile));
  endfunction

  always @(posedge clk or negedge rst_n) begin
    int key;
    if (!rst_n) begin
      for (int t = 0; t < 64; t++) begin
        next_beat[t] = 0;
        tag_open[t] = 1'b0;
      end
      open_for_key.delete();
      foreach (encoding[k])
        dirty[k] = 1'b1;
      encoding.delete();
      encode_order.delete();
      rec_beat = 0;
    end else begin
      if (mc_ret_valid) begin
        if (!tag_open[mc_ret_tag])
          fail($sformatf("return beat %0d for tag %0d, which has no request", mc_ret_beat, mc_ret_tag));
        else if (int'(mc_ret_beat) != next_beat[mc_ret_tag])
          fail($sformatf("tag %0d returned beat %0d, expected beat %0d", mc_ret_tag, mc_ret_beat, next_beat[mc_ret_tag]));
        else if (mc_ret_beat == 4'd15) begin
          tag_open[mc_ret_tag] = 1'b0;
          next_beat[mc_ret_tag] = 0;
          open_for_key[tag_key[mc_ret_tag]]--;
        end else begin
          next_beat[mc_ret_tag] = int'(mc_ret_beat) + 1;
        end
      end

      // interface rules 1 and 3, and the re-encode after a reset
      if (mc_req_valid && mc_req_ready) begin
        key = key_of(mc_req_slot, mc_req_tile);
        if (tag_open[mc_req_tag])
          fail($sformatf("rule 3: tag %0d used again before its 16th beat", mc_req_tag));
        if (encoding.exists(key))
          fail($sformatf("rule 1: request for slot %0d tile %0d while it is being encoded", mc_req_slot, mc_req_tile));
        if (dirty.exists(key))
          fail($sformatf("request for slot %0d tile %0d, left half written by a reset", mc_req_slot, mc_req_tile));
        tag_open[mc_req_tag] = 1'b1;
        tag_key[mc_req_tag] = key;
        open_for_key[key] = open_for_key.exists(key) ? open_for_key[key] + 1 : 1;
      end

      // interface rule 2
      if (rec_valid && rec_ready) begin
        if (rec_beat == 0) begin
          key = key_of(rec_slot, rec_tile);
          if (open_for_key.exists(key) && open_for_key[key] > 0)
            fail($sformatf("rule 2: slot %0d tile %0d encoded while %0d requests for it are open", rec_slot, rec_tile,
                           open_for_key[key]));
          encoding[key] = 1'b1;
          encode_order.push_back(key);
          if (dirty.exists(key))
            dirty.delete(key);
        end
        rec_beat = (rec_beat + 1) % 64;
      end

      // rec_done in rec order
      if (rec_done_valid) begin
        key = key_of(rec_done_slot, rec_done_tile);
        if (encode_order.size() == 0 || encode_order[0] != key)
          fail($sformatf("rec_done for slot %0d tile %0d out of order", rec_done_slot, rec_done_tile));
        else begin
          void'(encode_order.pop_front());
          if ((encode_order.find_index(x) with (x == key)).size() == 0)
            encoding.delete(key);
        end
      end
    end
  end

  // interface rule 5: a waiting request keeps its fields and may only be withdrawn
  assert property (@(posedge clk) disable iff (!rst_n)
                   mc_req_valid && !mc_req_ready |=> !mc_req_valid || $stable({mc_req_slot, mc_req_tile, mc_req_tag}))
    else fail($sformatf("rule 5: request changed to slot %0d tile %0d tag %0d while it waited", mc_req_slot, mc_req_tile,
                        mc_req_tag));

  // Every request returned in full and every tile reported.
  function automatic void check_idle();
    for (int t = 0; t < 64; t++)
      if (tag_open[t])
        fail($sformatf("tag %0d still open after beat %0d", t, next_beat[t] - 1));
    if (encode_order.size() != 0)
      fail($sformatf("%0d encoded tiles not reported", encode_order.size()));
  endfunction

endmodule
