// ============================================================================
// lane103_scheduler.sv
// Properties of the scheduler against mutant 103
// ============================================================================

  // Factoring steps carry their column, at most 2, in tag bits 5:4. Proved
  // by lane103_tags and lane103_tag_pipeline.
  always_comb begin
`ifndef BARE
    if (product_valid && product_tag[6]) assume (product_tag[5:4] != 2'd3);
`endif
  end
