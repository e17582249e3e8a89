// Small first-in first-out queue of the encoder with a registered count.
module fbc_enc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit GATED = 1'b0,
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  // POINTERS
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ENTRIES
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    wire write = push && (write_pointer == POINTER_BITS'(i));
    logic [WIDTH-1:0] value;

    if (GATED) begin : g_gated
      logic entry_clk;

      fbc_clk_gate u_gate (
        .clk     (clk),
        .en      (write),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (write) begin
          value <= push_data;
        end
      end
    end

    assign entry[i] = value;
  end

  // The depth need not be a power of two, so the head is selected without an index past the end.
  always_comb begin
    head = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head = entry[i];
      end
    end
  end

endmodule
