// ============================================================================
// lane103_tag_pipeline.sv
// The recurrence returns the column of each step
// ============================================================================

  always_comb begin
    if (issue_valid && issue_tag[6]) assume (issue_tag[5:4] != 2'd3);
    if (product_valid && product_tag[6]) assert (product_tag[5:4] != 2'd3);
  end
