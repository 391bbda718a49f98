// ============================================================================
// top23_issue.sv
// An issue valid bit kept out of reset reaches no used step result
// ============================================================================

  `include "recurrence_model.svh"

  // ==========================================================================
  // Reset of two cycles at least
  // ==========================================================================

  logic reset_last = 1'b0;
  logic reset_fell = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= rst_n;
    reset_fell <= !rst_n && reset_last;
  end

  always_comb begin
`ifndef BARE
    if (reset_fell) assume (!rst_n);
`endif
  end

  // ==========================================================================
  // Recurrence data that differ in the mutant
  // ==========================================================================

  // The mutant's issue valid bit is step_valid_next in every cycle. A pulse
  // that the original does not have loads the entry registers of stage 0,
  // and the stages after them copy their inputs in every cycle, so the
  // difference moves one stage a cycle until a step is issued.
  logic       mutant_issue_valid = 1'b0;
  logic       extra_issue;
  logic [7:0] differ = '0;

  always_ff @(posedge clk) begin
    mutant_issue_valid <= u_design.step_valid_next;
  end

  assign extra_issue = mutant_issue_valid && !issue_valid;

  always_ff @(posedge clk) begin
    if (extra_issue) begin
      differ[0] <= 1'b1;
    end else if (issue_valid) begin
      differ[0] <= 1'b0;
    end
    differ[7:1] <= differ[6:0];
  end

  // ==========================================================================
  // Results read by the scheduler
  // ==========================================================================

  always_comb begin
    assert (!extra_issue || !rst_n);
    if (u_design.operand_write != '0 || u_design.quotient_write != '0) assert (!differ[2]);
    if (op_valid && u_design.operand_direct) assert (!differ[2]);
    if (u_design.conjugate_write != '0 || u_design.pivot_write_step != '0 || product_valid) assert (!differ[4]);
    if (op_valid1 && u_design.operand1_direct) assert (!differ[4]);
    if (inverse_valid) assert (!differ[6]);
    if (next_valid) assert (!differ[7]);
  end
