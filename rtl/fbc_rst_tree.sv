// Registered trees that carry the synchronized main reset to the top's regions and to every partition.
module fbc_rst_tree (
  input  logic       clk,
  input  logic       rst_sync_n,
  output logic [3:0] slice_rst_n,
  output logic       enc_rst_n,
  output logic       west_rst_n,    // front end, cache, sample input
  output logic       spine_rst_n,   // read fan-out, return crossbar
  output logic       south_rst_n    // read arbiter, write path
);

  logic root_n;
  logic center_n;
  logic south_n;

  // The top's regions take one stage, so that the AXI ready outputs rise within four cycles
  // of the release. The partitions take three, as their ports are registered at both ends.
  always_ff @(posedge clk) begin
    west_rst_n <= rst_sync_n;
    spine_rst_n <= rst_sync_n;
    south_rst_n <= rst_sync_n;
  end

  always_ff @(posedge clk) begin
    root_n <= rst_sync_n;
    center_n <= root_n;
    south_n <= root_n;
    slice_rst_n <= {4{center_n}};
    enc_rst_n <= south_n;
  end

endmodule
