// Behavioral model of the 64x64 two-clock register file macro.
module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [63:0] mem [0:63];

  integer i;

  always @(posedge wclk) begin
    if (wen_in) begin
      for (i = 0; i < 64; i = i + 1) begin
        if (wmask_in[i]) begin
          mem[waddr_in][i] <= wdata_in[i];
        end
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
