// Decode slice stand-in for the front-end testbench: credit and ring model, no decoding.
module front_tb_slice #(
  parameter int ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  input  logic [5:0]   desc_tag,
  input  logic [4:0]   desc_base,
  input  logic [3:0]   desc_beats,
  input  logic         desc_raw,
  input  logic         desc_err,
  input  logic [4:0]   desc_entry,
  input  logic         rd_valid,
  input  logic [4:0]   rd_addr,
  input  logic         rd_err,
  input  logic [511:0] rd_data,
  output logic         free_valid,
  output logic         ret_valid,
  output logic [5:0]   ret_tag,
  output logic [3:0]   ret_beat,
  output logic         ret_err,
  output logic [319:0] ret_data,
  input  logic         ret_credit,
  input  logic         hold,          // start no tile, so the ring fills
  output int           errors
);

  typedef struct {
    logic [5:0] tag;
    logic [4:0] base;
    logic [3:0] beats;
    logic       raw;
    logic       err;
    logic [4:0] entry;
  } desc_t;

  desc_t        descs[$];
  logic         present [32];
  int           owners [32];    // tiles allocated on the position and not freed, the oldest first
  logic         beat_err [32];
  logic [511:0] beat_data [32];
  logic [4:0]   write_ptr;
  int           owned_beats;
  int           reg_free [2];   // first cycle in which each beat register takes a new beat
  int           write_end;
  int           in_sel;
  int           now;
  int           credits;
  int           busy_until;
  logic         busy;
  desc_t        cur;
  int           sent;
  logic [319:0] cur_data;
  logic         cur_err;
  int           gap;
  logic         second_free = 1'b0;

  // Return data carries what the bench checks: first beat address, beat consistency and the descriptor.
  function automatic logic [319:0] summary(input desc_t d);
    logic [319:0] s;
    logic         ok;
    logic [63:0]  first;
    s = '0;
    ok = 1'b1;
    first = beat_data[d.base][63:0];
    for (int i = 0; i < d.beats; i++) begin
      logic [511:0] b;
      b = beat_data[5'(d.base + i)];
      if (b != {8{first + 64'(64 * i)}}) begin
        ok = 1'b0;
      end
    end
    s[39:0] = first[39:0];
    s[40] = ok;
    s[41] = d.raw;
    s[46:42] = d.entry;
    s[50:47] = d.beats;
    s[51] = d.err;
    return s;
  endfunction

  initial begin
    errors = 0;
    now = 0;
  end

  always @(posedge clk) begin
    now <= now + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      descs.delete();
      for (int i = 0; i < 32; i++) begin
        present[i] = 1'b0;
        owners[i] = 0;
      end
      write_ptr = '0;
      owned_beats = 0;
      reg_free[0] = 0;
      reg_free[1] = 0;
      write_end = 0;
      in_sel = 0;
      credits = 4;
      busy = 1'b0;
      free_valid <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      free_valid <= 1'b0;
      ret_valid <= 1'b0;
      if (second_free) begin
        free_valid <= 1'b1;
        second_free = 1'b0;
      end

      // DESCRIPTORS
      if (desc_valid) begin
        desc_t d;
        d.tag = desc_tag;
        d.base = desc_base;
        d.beats = desc_beats;
        d.raw = desc_raw;
        d.err = desc_err;
        d.entry = desc_entry;
        if (desc_base != write_ptr) begin
          $display("ERROR slice %0d: descriptor base %0d, expected %0d", ID, desc_base, write_ptr);
          errors++;
        end
        if (descs.size() >= 8) begin
          $display("ERROR slice %0d: more than 8 descriptors", ID);
          errors++;
        end
        // A tile taken in debt is allocated over up to 9 beats that older tiles still hold.
        if (owned_beats + desc_beats > 41) begin
          $display("ERROR slice %0d: ring overflow (%0d + %0d)", ID, owned_beats, desc_beats);
          errors++;
        end
        for (int i = 0; i < desc_beats; i++) begin
          owners[5'(desc_base + i)]++;
          if (owners[5'(desc_base + i)] > 2) begin
            $display("ERROR slice %0d: ring %0d allocated to %0d tiles", ID, 5'(desc_base + i),
                     owners[5'(desc_base + i)]);
            errors++;
          end
        end
        owned_beats += desc_beats;
        write_ptr = write_ptr + 5'(desc_beats);
        descs.push_back(d);
      end

      // READ BEATS
      if (rd_valid) begin
        if (reg_free[in_sel] > now) begin
          $display("ERROR slice %0d: beat register %0d still busy", ID, in_sel);
          errors++;
        end
        // A beat is written in 4 cycles, starting 2 cycles after it arrives or when the beat
        // ahead of it is done. Its register takes the next beat in its last write cycle.
        write_end = ((write_end > now + 2) ? write_end : now + 2) + 4;
        reg_free[in_sel] = write_end - 1;
        in_sel = 1 - in_sel;
        if (owners[rd_addr] == 0 || present[rd_addr]) begin
          $display("ERROR slice %0d: beat at ring %0d not expected", ID, rd_addr);
          errors++;
        end
        present[rd_addr] = 1'b1;
        beat_err[rd_addr] = rd_err;
        beat_data[rd_addr] = rd_data;
      end

      // DECODE AND FREE
      if (!busy && !hold && descs.size() != 0) begin
        logic all_in;
        all_in = 1'b1;
        for (int i = 0; i < descs[0].beats; i++) begin
          all_in &= present[5'(descs[0].base + i)];
        end
        if (all_in) begin
          cur = descs.pop_front();
          cur_data = summary(cur);
          cur_err = cur.err;
          for (int i = 0; i < cur.beats; i++) begin
            cur_err |= beat_err[5'(cur.base + i)];
            present[5'(cur.base + i)] = 1'b0;
            owners[5'(cur.base + i)]--;
          end
          owned_beats -= cur.beats;
          busy = 1'b1;
          sent = 0;
          busy_until = now + 6 + $urandom_range(0, 20);
          gap = 0;
          free_valid <= 1'b1;
          second_free = cur.raw && !cur.err;
        end
      end

      // RETURN BEATS
      if (ret_credit) begin
        credits++;
        if (credits > 4) begin
          $display("ERROR slice %0d: return credit overflow", ID);
          errors++;
        end
      end
      if (busy && now >= busy_until && credits > 0 && gap == 0 && $urandom_range(0, 3) != 0) begin
        ret_valid <= 1'b1;
        ret_tag <= cur.tag;
        ret_beat <= 4'(sent);
        ret_err <= cur_err;
        ret_data <= cur_err ? '0 : cur_data;
        credits--;
        sent++;
        gap = 1;
        if (sent == 16) begin
          busy = 1'b0;
        end
      end else begin
        gap = 0;
      end
    end
  end

endmodule
