// Bench that does not compile: the counter is never declared.
module broken_tb;

  initial begin
    count = 1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
