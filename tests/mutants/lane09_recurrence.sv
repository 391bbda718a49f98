// ============================================================================
// lane09_recurrence.sv
// Properties of the recurrence merged with mutant 9
// ============================================================================

// own u_reciprocal.unknown
// when valid_0 u_reciprocal.zeros_1
// when valid[1] exponent_1 table_entry_1 table_slope_1 table_fraction_1
// when valid[2] exponent_2 inverse_partial_2
// when valid[3] aligned_inverse_3
// when valid[4] quotient_partial_4
// when valid[5] quotient_5 quotient_saturated_5 quotient_sign_5

  // Q and its overflow are read in the cycle of product_valid and in the
  // cycle after ahead1_valid
  reg used = 1'b0;

  always @(posedge clk) used <= ahead1_valid;

  always @* begin
`ifndef BARE
    if (issue_valid) assume (issue_pivot != 15'd0);
`endif
    if (product_valid || used) assert ({product_q_unknown, product_overflow_unknown} == 0);
  end
