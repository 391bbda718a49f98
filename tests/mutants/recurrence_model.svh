// ============================================================================
// recurrence_model.svh
// Valid and tag pipeline of the recurrence, as in the lane
// ============================================================================

  // The datapath drives nothing here and is removed, so the step results
  // reach the scheduler as free inputs
  logic       model_quotient_ahead_valid;
  logic       model_quotient_valid;
  logic       model_product_ahead_valid;
  logic       model_product_valid;
  logic       model_inverse_valid;
  logic       model_next_valid;
  logic [7:0] model_weight_request_tag;
  logic [7:0] model_quotient_ahead_tag;
  logic [7:0] model_quotient_tag;
  logic [7:0] model_product_ahead_tag;
  logic [7:0] model_product_tag;
  logic [7:0] model_inverse_tag;
  logic [7:0] model_next_tag;

  ldl_lane_recurrence #(.TAG(8)) u_recurrence (
    .clk                  (clk),
    .rst_n                (rst_n),
    .issue_valid          (issue_valid),
    .issue_entry          (issue_entry),
    .issue_pivot          (issue_pivot),
    .issue_inverse        (issue_inverse),
    .issue_exponent       (issue_exponent),
    .issue_tag            (issue_tag),
    .weight_request_tag   (model_weight_request_tag),
    .weight               (weight),
    .quotient_ahead_valid (model_quotient_ahead_valid),
    .quotient_ahead_tag   (model_quotient_ahead_tag),
    .quotient_valid       (model_quotient_valid),
    .quotient_tag         (model_quotient_tag),
    .product_q            (),
    .product_ahead_valid  (model_product_ahead_valid),
    .product_ahead_tag    (model_product_ahead_tag),
    .product_valid        (model_product_valid),
    .product_tag          (model_product_tag),
    .product_u            (),
    .product_pivot        (),
    .product_overflow     (),
    .inverse_valid        (model_inverse_valid),
    .inverse_tag          (model_inverse_tag),
    .next_inverse         (),
    .next_exponent        (),
    .next_valid           (model_next_valid),
    .next_tag             (model_next_tag),
    .next_weight          ()
  );

  always_comb begin
    assume (weight_request_tag == model_weight_request_tag);
    assume (quotient_ahead_valid == model_quotient_ahead_valid);
    assume (quotient_ahead_tag == model_quotient_ahead_tag);
    assume (quotient_valid == model_quotient_valid);
    assume (quotient_tag == model_quotient_tag);
    assume (product_ahead_valid == model_product_ahead_valid);
    assume (product_ahead_tag == model_product_ahead_tag);
    assume (product_valid == model_product_valid);
    assume (product_tag == model_product_tag);
    assume (inverse_valid == model_inverse_valid);
    assume (inverse_tag == model_inverse_tag);
    assume (next_valid == model_next_valid);
    assume (next_tag == model_next_tag);
  end

  // Steps by position: the issue register, then stages 0 to 6
  logic [7:0]      position_valid;
  logic [7:0][7:0] position_tag;

  assign position_valid = {u_recurrence.valid[6:1], u_recurrence.valid_0, issue_valid};
  assign position_tag = {u_recurrence.tag[6:0], issue_tag};
