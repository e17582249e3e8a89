// Register files for the proofs: read data is left free.
(* blackbox *)
module fbc_sram_2c64x64 (
  input  logic        clk,
  input  logic        check_enable,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);
endmodule

(* blackbox *)
module fbc_sram_2c128x64 (
  input  logic        clk,
  input  logic        check_enable,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);
endmodule
