// Ring reads of a slice's row decoders, judged against the beats of the tiles they decode.
module fbc_tb_rows
  import fbc_pkg::*;
  import fbc_tb_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            desc_valid,
  input logic [4:0]      desc_base,
  input logic [3:0]      desc_beats,
  input logic            desc_raw,
  input logic            desc_err,
  input logic            job_push,
  input logic [4:0]      job_base,
  input logic [ROWS-1:0] row_grant,
  input logic [7:0]      row_addr [ROWS]
);

  typedef struct {
    int base;
    int beats;
  } span_t;

  span_t waiting [$];      // coded descriptors not yet dispatched
  span_t tiles [$];        // dispatched tiles, oldest first
  int    current [ROWS];   // each row's fetch, as an index into tiles
  bit    strayed [ROWS];   // reported once until the row moves on
  int    passes_left = 0;  // second pushes of the newest tile, when a unit decodes two rows
  bit    armed = 1'b0;
  string where = $sformatf("%m");

  function automatic bit holds(int index, int beat);
    return index < tiles.size() && ((beat - tiles[index].base) & 31) < tiles[index].beats;
  endfunction

  // A row's fetch may move on to its next tile and never back. A read that both tiles hold
  // moves it on, since the next tile can only reuse beats that the row has left. The row's job
  // queue is left out on purpose, since a fault there is what the check must see.
  always @(posedge clk) begin
    int beat;
    int done;
    if (!rst_n) begin
      waiting.delete();
      tiles.delete();
      for (int r = 0; r < ROWS; r++) begin
        current[r] = 0;
        strayed[r] = 1'b0;
      end
      passes_left = 0;
      armed = 1'b1;
    end else if (armed) begin

      // reads
      for (int r = 0; r < ROWS; r++)
        if (row_grant[r]) begin
          beat = int'(row_addr[r][7:3]);
          if (holds(current[r] + 1, beat)) begin
            current[r]++;
            strayed[r] = 1'b0;
          end
          if (!strayed[r] && current[r] >= tiles.size())
            fail($sformatf("%s: row %0d read ring word %0d with no tile dispatched to it", where, r, row_addr[r]));
          else if (!strayed[r] && !holds(current[r], beat))
            fail($sformatf("%s: row %0d read ring word %0d (beat %0d) outside its tile's beats %0d to %0d", where, r,
                           row_addr[r], beat, tiles[current[r]].base, (tiles[current[r]].base + tiles[current[r]].beats - 1) & 31));
          strayed[r] |= current[r] >= tiles.size() || !holds(current[r], beat);
        end

      // descriptors and dispatch
      if (desc_valid && !desc_raw && !desc_err && desc_beats != 4'd0)
        waiting.push_back('{base: int'(desc_base), beats: int'(desc_beats)});
      if (job_push && passes_left > 0 && tiles.size() > 0 && tiles[$].base == int'(job_base)) begin
        passes_left--;
      end else if (job_push) begin
        while (waiting.size() > 0 && waiting[0].base != int'(job_base))
          void'(waiting.pop_front());
        if (waiting.size() > 0) begin
          tiles.push_back(waiting.pop_front());
          passes_left = 8 / ROWS - 1;
        end else begin
          fail($sformatf("%s: row jobs at ring beat %0d match no coded descriptor", where, job_base));
        end
      end

      // tiles that every row has left
      done = tiles.size();
      for (int r = 0; r < ROWS; r++)
        if (current[r] < done)
          done = current[r];
      repeat (done) void'(tiles.pop_front());
      for (int r = 0; r < ROWS; r++)
        current[r] -= done;
    end
  end

endmodule

// The bind reaches inside the slice's RTL, which the sign-off's bench may not do and whose netlists
// have no such nets, so only tb/run_bench.sh compiles this file.
bind fbc_slice fbc_tb_rows rows (
  .clk        (clk),
  .rst_n      (rst_n),
  .desc_valid (desc_valid),
  .desc_base  (desc_base),
  .desc_beats (desc_beats),
  .desc_raw   (desc_raw),
  .desc_err   (desc_err),
  .job_push   (job_push),
  .job_base   (job_base),
  .row_grant  (row_grant),
  .row_addr   (row_addr)
);
