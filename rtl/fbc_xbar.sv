// Return crossbar: one beat queue per slice, round robin onto the tile return port.
module fbc_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_en,
  input  logic              scan_en,

  // SLICES
  input  logic [3:0]        ret_valid,
  input  logic [3:0][5:0]   ret_tag,
  input  logic [3:0][3:0]   ret_beat,
  input  logic [3:0]        ret_err,
  input  logic [3:0][319:0] ret_data,
  output logic [3:0]        ret_credit,

  // TILE RETURN
  output logic              mc_ret_valid,
  output logic [5:0]        mc_ret_tag,
  output logic [3:0]        mc_ret_beat,
  output logic              mc_ret_err,
  output logic [319:0]      mc_ret_data,
  output logic              tile_returned    // the last beat of a tile is on the port
);

  import fbc_pkg::*;

  localparam int WIDTH = 331;   // tag, beat, error flag and data

  // BEAT QUEUES
  // A slice sends a beat only against a credit, so a queue of RET_CREDITS entries never overflows.
  logic [WIDTH-1:0] queue [4][RET_CREDITS];
  logic [3:0][1:0]  queue_wp;
  logic [3:0][1:0]  queue_rp;
  logic [3:0][2:0]  queue_count;

  generate
    for (genvar k = 0; k < 4; k++) begin : g_slice
      for (genvar i = 0; i < RET_CREDITS; i++) begin : g_entry
        logic entry_clk;

        fbc_clk_gate u_entry_gate (
          .clk     (clk),
          .en      (ret_valid[k] && queue_wp[k] == 2'(i)),
          .test_en (scan_en),
          .gclk    (entry_clk)
        );

        logic [WIDTH-1:0] beat;

        always_ff @(posedge entry_clk) begin
          beat <= {ret_tag[k], ret_beat[k], ret_err[k], ret_data[k]};
        end

        assign queue[k][i] = beat;
      end
    end
  endgenerate

  // ROUND ROBIN
  // The queue to serve is chosen a cycle ahead from the counts that the cycle leaves, so the
  // return register is loaded through the data mux alone. A beat counts from the cycle after
  // it is written, so that the slices' outputs reach only the queue registers and counts.
  logic [1:0] last;
  logic       any;
  logic [1:0] pick;
  logic [3:0] pop;
  logic [3:0] waiting;
  logic [1:0] last_next;
  logic       any_next;
  logic [1:0] pick_next;
  logic [3:0][RET_CREDITS-1:0] serve;    // the entry that the return register takes, one-hot

  assign pop = any ? (4'b0001 << pick) : 4'b0000;
  assign last_next = any ? pick : last;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      waiting[k] = (queue_count[k] - {2'd0, pop[k]}) != 3'd0;
    end
    any_next = 1'b0;
    pick_next = 2'd0;
    for (int i = 4; i >= 1; i--) begin
      if (waiting[2'(last_next + 2'(i))]) begin
        any_next = 1'b1;
        pick_next = last_next + 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
      any <= 1'b0;
      pick <= 2'd0;
      queue_wp <= '0;
      queue_rp <= '0;
      queue_count <= '0;
      ret_credit <= '0;
      serve <= '0;
    end else begin
      last <= last_next;
      any <= any_next;
      pick <= pick_next;
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < RET_CREDITS; i++) begin
          serve[k][i] <= any_next & (pick_next == 2'(k)) & (queue_rp[k] + {1'b0, pop[k]} == 2'(i));
        end
      end
      for (int k = 0; k < 4; k++) begin
        queue_count[k] <= queue_count[k] + {2'd0, ret_valid[k]} - {2'd0, pop[k]};
        if (ret_valid[k]) begin
          queue_wp[k] <= queue_wp[k] + 2'd1;
        end
        if (pop[k]) begin
          queue_rp[k] <= queue_rp[k] + 2'd1;
        end
      end
      ret_credit <= pop;
    end
  end

  // RETURN PIN REGISTER
  // The tag, beat index and error flag are reset with the valid bit, so that no control
  // output is unknown after reset. The data is not. The entry to serve is decoded a cycle
  // ahead as well, so the register is loaded through an AND-OR of the entries, whose select
  // bits stand beside the queues.
  logic             ret_v;
  logic             out_clk;
  logic [WIDTH-1:0] served;

  always_comb begin
    served = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < RET_CREDITS; i++) begin
        served = served | (serve[k][i] ? queue[k][i] : '0);
      end
    end
  end

  fbc_clk_gate u_out_gate (
    .clk     (clk),
    .en      (any),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_v <= 1'b0;
      mc_ret_tag <= '0;
      mc_ret_beat <= '0;
      mc_ret_err <= 1'b0;
    end else begin
      ret_v <= any;
      if (any) begin
        {mc_ret_tag, mc_ret_beat, mc_ret_err} <= served[WIDTH-1 -: 11];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    mc_ret_data <= served[319:0];
  end

  assign mc_ret_valid = ret_v & port_en;
  assign tile_returned = ret_v & (mc_ret_beat == 4'd15);

endmodule
