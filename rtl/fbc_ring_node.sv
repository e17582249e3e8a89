// One node of the configuration ring: a frame register with an address range.
module fbc_ring_node #(
  parameter logic [6:0] MATCH = 7'h00, // address bits that select the node
  parameter logic [6:0] MASK = 7'h60,  // address bits compared with MATCH
  parameter int INDEX_BITS = 5         // low address bits that pick a register
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sdi,
  input  logic                  ld,
  output logic                  sdo,
  output logic                  write,
  output logic [INDEX_BITS-1:0] index,
  output logic [15:0]           wdata,
  input  logic [15:0]           rdata
);

  logic [23:0] frame; // read flag, address, data
  logic        hit;

  // FRAME DECODE
  assign sdo = frame[23];
  assign index = frame[16 +: INDEX_BITS];
  assign wdata = frame[15:0];
  assign hit = (frame[22:16] & MASK) == MATCH;
  assign write = ld && hit && !frame[23];

  // SHIFT AND LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (!ld) begin
      frame <= {frame[22:0], sdi};
    end else if (hit && frame[23]) begin
      frame[15:0] <= rdata;
    end
  end

endmodule
