// Bench that ends without a pass line.
module silent_tb;

  initial begin
    #10;
    $display("silent_tb: done");
    $finish;
  end

endmodule
