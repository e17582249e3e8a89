// Two-clock 64x64 register file used as one read and one write port on clk.
module fbc_sram_2c64x64 (
  input  logic        clk,
  input  logic        check_enable,  // the user's checks are armed
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_mem (
    .rclk      (clk),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

  // NO READ OF THE WORD BEING WRITTEN
  // The macro gives no defined data for this case, so the users must avoid it. The users arm the
  // check once their reset has cleared the power-up state.
  read_write_collision: assert property (@(posedge clk)
    disable iff (check_enable !== 1'b1)
    (ren && wen) |-> (raddr != waddr));

endmodule
