// ============================================================================
// top24_scheduler.sv
// Properties of the scheduler against mutant 24 of the top
// ============================================================================

// own issue_valid

  logic reset_last;
  logic reset_fell;
  logic used;

  always_ff @(posedge clk) begin
    reset_last <= rst_n;
    reset_fell <= !rst_n && reset_last;
    used <= ahead1_valid;
  end

  always_comb begin
`ifndef BARE
    if (reset_fell) assume (!rst_n);
`endif
    if (product_valid || used) assume ({gate_product_u, gate_product_q, gate_product_pivot, gate_product_overflow}
                                    == {product_u, product_q, product_pivot, product_overflow});
    if (next_valid) assume (gate_next_weight == next_weight);
  end

  always_comb begin
    if (rst_n) assert (gold_issue_valid == gate_issue_valid);
    if (rst_n) assert (u_gold.issue_valid == u_gate.issue_valid);
    if (u_gold.operand_write || u_gold.quotient_write || u_gold.operand_direct || u_gold.pivot_write_step) assert (used);
  end
