// Bench whose clock runs on and which never finishes.
module hung_tb;

  logic clk = 1'b0;

  always #1 clk = ~clk;

endmodule
