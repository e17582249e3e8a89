// Wavefront schedule: row 0 leads and row r follows the same column sequence 2r steps later.
module fbc_wavefront
  import fbc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // ROWS
  input  logic [ROWS-1:0] res_ready,
  output logic            adv,
  output logic [ROWS-1:0] sched_valid,
  output logic [5:0]      sched_col [ROWS],
  output logic [ROWS-1:0] sched_slot,
  output logic [ROWS-1:0] sched_pass,

  // TILES
  input  logic            coded_pending,
  output logic            coded_start,
  output logic            coded_done,

  // LINE BUFFER SLOTS
  input  logic            slot_release
);

  localparam int STEPS = 2 * ROWS;
  localparam int PASSES = 8 / ROWS;

  // SCHEDULE CHAIN
  // Entry 2r feeds the operand stage of row r and entry 2r+1 matches its reconstruction stage.
  // With ROWS = 4 the leader runs each tile twice, first for rows 0 to 3 and then for rows 4 to 7.
  logic [STEPS-1:0] step_valid;
  logic [STEPS-1:0] step_pass;
  logic [5:0]       step_col [STEPS];
  logic [STEPS-1:0] step_slot;
  logic [1:0]       slot_busy;
  logic             next_slot;
  logic             leader_run;
  logic             leader_new;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    assign sched_valid[r] = step_valid[2 * r];
    assign sched_col[r] = step_col[2 * r];
    assign sched_slot[r] = step_slot[2 * r];
    assign sched_pass[r] = step_pass[2 * r];
  end

  // One step advances every row; a row that is due a sample and has no residual holds all of them.
  always_comb begin
    adv = 1'b1;
    for (int r = 0; r < ROWS; r++) begin
      if (step_valid[2 * r] && !res_ready[r]) begin
        adv = 1'b0;
      end
    end
  end

  assign leader_run = step_valid[0] && !((step_col[0] == 6'd63) && (step_pass[0] == 1'(PASSES - 1)));
  assign leader_new = !leader_run && coded_pending && !slot_busy[next_slot];
  assign coded_start = adv && leader_new;
  assign coded_done = adv && step_valid[STEPS-1] && (step_col[STEPS-1] == 6'd63)
                      && (step_pass[STEPS-1] == 1'(PASSES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= '0;
    end else if (adv) begin
      step_valid <= {step_valid[STEPS-2:0], leader_run || leader_new};
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      step_col[0] <= leader_run ? step_col[0] + 6'd1 : 6'd0;
      step_slot[0] <= leader_run ? step_slot[0] : next_slot;
      step_pass[0] <= leader_run && (step_col[0] == 6'd63) ? 1'b1 : (leader_run ? step_pass[0] : 1'b0);
      for (int s = 1; s < STEPS; s++) begin
        step_col[s] <= step_col[s - 1];
        step_slot[s] <= step_slot[s - 1];
        step_pass[s] <= step_pass[s - 1];
      end
    end
  end

  // SLOTS
  // Coded tiles take the two line buffer slots in turn, and the return path frees them in the same order.
  logic release_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      next_slot <= 1'b0;
      release_slot <= 1'b0;
    end else begin
      if (coded_start) begin
        slot_busy[next_slot] <= 1'b1;
        next_slot <= !next_slot;
      end
      if (slot_release) begin
        slot_busy[release_slot] <= 1'b0;
        release_slot <= !release_slot;
      end
    end
  end

endmodule
