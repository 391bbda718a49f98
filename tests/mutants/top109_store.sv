// ============================================================================
// top109_store.sv
// A read of factor store 0 in reset reaches no used output
// ============================================================================

// The words of idle macros and the enable of store 0 in reset may be unknown
// own u_cov0.u_macro.rd_out u_cov1.u_macro.rd_out u_fac0.u_macro.rd_out u_fac1.u_macro.rd_out u_fac0.enable_q
// own u_cov0.u_macro.unknown u_cov1.u_macro.unknown u_fac0.u_macro.unknown u_fac1.u_macro.unknown u_fac0.unknown

  always @* begin
    if (factor_valid_slot != 4'd0) assert (factor_word_unknown == 0);
  end
