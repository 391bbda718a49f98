// ============================================================================
// top24_recurrence.sv
// An issue valid bit in reset reaches no used result
// ============================================================================

// when valid_0 entry_0 pivot_0
// when valid[1] entry_1 pivot_1 square_partial_1
// when valid[2] entry_2 pivot_2 magnitude_2 u_scaled.one u_scaled.two u_scaled.negative
// when valid[3] increment_partial_3 scaled_partial_3
// when valid[3] part_rows[0].u_quotient.one part_rows[0].u_quotient.two part_rows[0].u_quotient.negative
// when valid[3] part_rows[1].u_quotient.one part_rows[1].u_quotient.two part_rows[1].u_quotient.negative
// when valid[3] part_rows[0].u_conjugate.one part_rows[0].u_conjugate.two part_rows[0].u_conjugate.negative
// when valid[3] part_rows[1].u_conjugate.one part_rows[1].u_conjugate.two part_rows[1].u_conjugate.negative
// when valid[4] quotient_partial_4 conjugate_partial_4 pivot_new_4 clamp_4 scaled_4
// when valid[5] quotient_5 quotient_saturated_5 quotient_sign_5 scaled_5 u_reciprocal_new.zeros_1 u_reciprocal_new.value_1
// when valid[6] exponent_6 table_entry_6 table_slope_6 table_fraction_6 scaled_6
// when valid[7] exponent_7 scaled_7 inverse_new_partial_7
// when valid[8] aligned_scaled_8 u_weight.one u_weight.two u_weight.negative
// when valid[9] weight_partial_9

  reg used = 1'b0;

  always @(posedge clk) used <= ahead1_valid;

  assign issue_valid_unknown = !rst_n;

  always @* begin
    if (product_valid || used) assert ({product_u_unknown, product_q_unknown, product_pivot_unknown, product_overflow_unknown} == 0);
    if (next_valid) assert (next_weight_unknown == 0);
  end
