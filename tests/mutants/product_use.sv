// ============================================================================
// product_use.sv
// Step results are read only behind their valid bits
// ============================================================================

  logic used;

  always_ff @(posedge clk) used <= ahead1_valid;

  // The copy sees other values wherever the recurrence gives no step
  always_comb begin
    if (product_valid || used) assume ({gate_product_u, gate_product_q, gate_product_pivot, gate_product_overflow}
                                    == {product_u, product_q, product_pivot, product_overflow});
    if (next_valid) assume (gate_next_weight == next_weight);
  end

  // Write enables of U, Q and D', registered from ahead1_valid
  always_comb begin
    if (u_gold.operand_write || u_gold.quotient_write || u_gold.operand_direct || u_gold.pivot_write_step) assert (used);
  end
