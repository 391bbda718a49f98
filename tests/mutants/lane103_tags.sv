// ============================================================================
// lane103_tags.sv
// Factoring steps are issued for columns 0 to 2
// ============================================================================

  always_comb begin
    if (issue_valid && issue_tag[6]) assert (issue_tag[5:4] != 2'd3);
  end
