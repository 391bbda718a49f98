// ============================================================================
// ldl_lane_recurrence.sv
// Pipelined column step of the weight recurrence
// ============================================================================

module ldl_lane_recurrence #(
  parameter int TAG = 8
) (
  input  logic           clk,
  input  logic           rst_n,

  // Step entry, with the reciprocal of its pivot
  input  logic           issue_valid,
  input  logic [31:0]    issue_entry,
  input  logic [14:0]    issue_pivot,
  input  logic [16:0]    issue_inverse,
  input  logic [3:0]     issue_exponent,
  input  logic [TAG-1:0] issue_tag,

  // The weight joins at the second stage
  output logic [TAG-1:0] weight_request_tag,
  input  logic [15:0]    weight,

  // Q, one cycle after its tag
  output logic           quotient_ahead_valid,
  output logic [TAG-1:0] quotient_ahead_tag,
  output logic           quotient_valid,
  output logic [TAG-1:0] quotient_tag,
  output logic [31:0]    product_q,

  // U, the new pivot and the overflow of the step, one cycle after its tag
  output logic           product_ahead_valid,
  output logic [TAG-1:0] product_ahead_tag,
  output logic           product_valid,
  output logic [TAG-1:0] product_tag,
  output logic [31:0]    product_u,
  output logic [14:0]    product_pivot,
  output logic           product_overflow,

  // Reciprocal of the new pivot
  output logic           inverse_valid,
  output logic [TAG-1:0] inverse_tag,
  output logic [16:0]    next_inverse,
  output logic [3:0]     next_exponent,

  // Weight of the next column, before its register
  output logic           next_valid,
  output logic [TAG-1:0] next_tag,
  output logic [15:0]    next_weight
);

  logic [7:1]          valid;
  logic [7:0][TAG-1:0] tag;

  // ==========================================================================
  // Stage 0: entry register
  // ==========================================================================

  logic         valid_0;
  logic [31:0]  entry_0;
  logic [14:0]  pivot_0;
  logic [30:0]  aligned_inverse_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= issue_valid;
    end
  end

  // Y << (14 - n) puts the rounding of Q at a fixed bit
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      entry_0 <= issue_entry;
      pivot_0 <= issue_pivot;
      aligned_inverse_0 <= 31'(issue_inverse) << (4'd14 - issue_exponent);
    end
    tag[0] <= issue_tag;
  end

  // Valid and tag pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], valid_0};
    end
  end

  for (genvar s = 1; s < 8; s++) begin : tag_stage
    always_ff @(posedge clk) begin
      tag[s] <= tag[s-1];
    end
  end

  // ==========================================================================
  // Stage 1: squared magnitude rows, rows of Q
  // ==========================================================================

  logic [8:0][31:0]      square_re_rows;
  logic [8:0][31:0]      square_im_rows;
  logic [17:0][31:0]     square_rows;
  logic [3:0][31:0]      square_partial;
  logic [1:0][1:0][47:0] quotient_partial;

  // The Booth digits of the entry are registered with entry_0
  ldl_lane_booth #(.MULTIPLICAND(16), .MULTIPLIER(16), .WIDTH(32), .ROUND(7), .REGISTERED(1'b1)) u_square_re (
    .clk          (clk),
    .multiplicand (entry_0[15:0]),
    .multiplier   (issue_entry[15:0]),
    .negate       (1'b0),
    .rows         (square_re_rows)
  );

  ldl_lane_booth #(.MULTIPLICAND(16), .MULTIPLIER(16), .WIDTH(32), .REGISTERED(1'b1)) u_square_im (
    .clk          (clk),
    .multiplicand (entry_0[31:16]),
    .multiplier   (issue_entry[31:16]),
    .negate       (1'b0),
    .rows         (square_im_rows)
  );

  // M2 + 128 rounds the magnitude to 2^-16, with the 128 in the rows of re^2
  assign square_rows = {square_re_rows, square_im_rows};

  ldl_lane_compressor #(.WIDTH(32), .INPUTS(18), .OUTPUTS(4)) u_square_tree (
    .rows (square_rows),
    .sums (square_partial)
  );

  for (genvar part = 0; part < 2; part++) begin : part_quotient_rows
    logic [8:0][47:0] quotient_rows;
    logic [1:0][47:0] quotient_pair;

    ldl_lane_booth #(.MULTIPLICAND(32), .MULTIPLIER(16), .WIDTH(48), .ROUND(17), .REGISTERED(1'b1)) u_quotient (
      .clk          (clk),
      .multiplicand ({1'b0, aligned_inverse_0}),
      .multiplier   (issue_entry[16*part +: 16]),
      .negate       (1'b0),
      .rows         (quotient_rows)
    );

    ldl_lane_compressor #(.WIDTH(48), .INPUTS(9), .OUTPUTS(2)) u_quotient_tree (
      .rows (quotient_rows),
      .sums (quotient_pair)
    );

    assign quotient_partial[part] = quotient_pair;
  end

  logic [31:0]           entry_1;
  logic [14:0]           pivot_1;
  logic [3:0][31:0]      square_partial_1;
  logic [1:0][1:0][47:0] quotient_partial_1;

  always_ff @(posedge clk) begin
    entry_1 <= entry_0;
    pivot_1 <= pivot_0;
    square_partial_1 <= square_partial;
    quotient_partial_1 <= quotient_partial;
  end

  assign weight_request_tag = tag[1];

  // ==========================================================================
  // Stage 2: Q, rounded magnitude, weight
  // ==========================================================================

  logic [1:0][31:0] square_sum;
  logic [31:0]      square;
  logic [31:0]      quotient;
  logic [1:0]       quotient_sign;
  logic [1:0]       quotient_saturated;

  ldl_lane_compressor #(.WIDTH(32), .INPUTS(4), .OUTPUTS(2)) u_square_final (
    .rows (square_partial_1),
    .sums (square_sum)
  );

  ldl_lane_adder #(.WIDTH(32)) u_square_adder (
    .a   (square_sum[0]),
    .b   (square_sum[1]),
    .sum (square)
  );

  for (genvar part = 0; part < 2; part++) begin : part_quotient_sums
    logic [47:0] quotient_sum;

    ldl_lane_adder #(.WIDTH(48)) u_quotient_adder (
      .a   (quotient_partial_1[part][0]),
      .b   (quotient_partial_1[part][1]),
      .sum (quotient_sum)
    );

    assign quotient_saturated[part] = quotient_sum[47:33] != {15{quotient_sum[47]}};
    assign quotient_sign[part] = quotient_sum[47];
    assign quotient[16*part +: 16] = quotient_sum[33:18];
  end

  logic [31:0]      entry_2;
  logic [14:0]      pivot_2;
  logic [15:0]      weight_2;
  logic [23:0]      magnitude_2;
  logic [31:0]      quotient_2;
  logic [1:0]       quotient_sign_2;
  logic [1:0]       quotient_saturated_2;

  // Q is registered before its saturation, which is applied on the way out
  always_ff @(posedge clk) begin
    entry_2 <= entry_1;
    pivot_2 <= pivot_1;
    weight_2 <= weight;
    magnitude_2 <= square[31:8];
    quotient_2 <= quotient;
    quotient_sign_2 <= quotient_sign;
    quotient_saturated_2 <= quotient_saturated;
  end

  for (genvar part = 0; part < 2; part++) begin : part_quotient_limits
    assign product_q[16*part +: 16] = quotient_saturated_2[part] ? {quotient_sign_2[part], {15{~quotient_sign_2[part]}}}
                                                                 : quotient_2[16*part +: 16];
  end

  assign quotient_ahead_valid = valid[1];
  assign quotient_ahead_tag = tag[1];
  assign quotient_valid = valid[2];
  assign quotient_tag = tag[2];

  // ==========================================================================
  // Stage 3: rows of D + E, of T * D and of U
  // ==========================================================================

  logic [9:0][39:0]      increment_booth;
  logic [10:0][39:0]     increment_rows;
  logic [1:0][39:0]      increment_partial;
  logic [8:0][30:0]      scaled_rows;
  logic [1:0][30:0]      scaled_partial;
  logic [1:0][1:0][32:0] conjugate_partial;

  // E = (T * M2r + 2^18) >> 19 is added to D << 19 before the shift. The
  // digits of T are registered with weight_2.
  ldl_lane_booth #(.MULTIPLICAND(25), .MULTIPLIER(18), .WIDTH(40), .REGISTERED(1'b1)) u_increment (
    .clk          (clk),
    .multiplicand ({1'b0, magnitude_2}),
    .multiplier   ({2'b00, weight}),
    .negate       (1'b0),
    .rows         (increment_booth)
  );

  assign increment_rows = {increment_booth, {6'd0, pivot_2, 19'h40000}};

  ldl_lane_compressor #(.WIDTH(40), .INPUTS(11), .OUTPUTS(2)) u_increment_tree (
    .rows (increment_rows),
    .sums (increment_partial)
  );

  ldl_lane_booth #(.MULTIPLICAND(17), .MULTIPLIER(16), .WIDTH(31), .REGISTERED(1'b1)) u_scaled (
    .clk          (clk),
    .multiplicand ({1'b0, weight_2}),
    .multiplier   ({1'b0, pivot_1}),
    .negate       (1'b0),
    .rows         (scaled_rows)
  );

  ldl_lane_compressor #(.WIDTH(31), .INPUTS(9), .OUTPUTS(2)) u_scaled_tree (
    .rows (scaled_rows),
    .sums (scaled_partial)
  );

  for (genvar part = 0; part < 2; part++) begin : part_conjugate_rows
    logic [8:0][32:0] conjugate_rows;
    logic [1:0][32:0] conjugate_pair;

    // U is T * conj(p), so the imaginary product is negated. Both rows
    // include the rounding of their shift.
    ldl_lane_booth #(.MULTIPLICAND(17), .MULTIPLIER(16), .WIDTH(33), .ROUND(14), .REGISTERED(1'b1)) u_conjugate (
      .clk          (clk),
      .multiplicand ({1'b0, weight_2}),
      .multiplier   (entry_1[16*part +: 16]),
      .negate       (1'(part)),
      .rows         (conjugate_rows)
    );

    ldl_lane_compressor #(.WIDTH(33), .INPUTS(9), .OUTPUTS(2)) u_conjugate_tree (
      .rows (conjugate_rows),
      .sums (conjugate_pair)
    );

    assign conjugate_partial[part] = conjugate_pair;
  end

  logic [1:0][39:0]      increment_partial_3;
  logic [1:0][30:0]      scaled_partial_3;
  logic [1:0][1:0][32:0] conjugate_partial_3;
  logic                  quotient_overflow_3;

  always_ff @(posedge clk) begin
    increment_partial_3 <= increment_partial;
    scaled_partial_3 <= scaled_partial;
    conjugate_partial_3 <= conjugate_partial;
    quotient_overflow_3 <= |quotient_saturated_2;
  end

  // ==========================================================================
  // Stage 4: new pivot and its leading zeros, U, T * D
  // ==========================================================================

  logic [39:0] increment_sum;
  logic [14:0] pivot_new;
  logic        clamp;
  logic [30:0] scaled;
  logic [31:0] conjugate;
  logic [1:0]  conjugate_saturated;
  logic [3:0]  exponent_new;
  logic [16:0] table_entry_new;
  logic [9:0]  table_slope_new;
  logic [7:0]  table_fraction_new;

  ldl_lane_adder #(.WIDTH(40)) u_increment_adder (
    .a   (increment_partial_3[0]),
    .b   (increment_partial_3[1]),
    .sum (increment_sum)
  );

  assign clamp = increment_sum[39:34] != 6'd0;
  assign pivot_new = clamp ? 15'h7FFF : increment_sum[33:19];

  ldl_lane_adder #(.WIDTH(31)) u_scaled_adder (
    .a   (scaled_partial_3[0]),
    .b   (scaled_partial_3[1]),
    .sum (scaled)
  );

  for (genvar part = 0; part < 2; part++) begin : part_conjugate_sums
    logic [32:0] conjugate_sum;

    ldl_lane_adder #(.WIDTH(33)) u_conjugate_adder (
      .a   (conjugate_partial_3[part][0]),
      .b   (conjugate_partial_3[part][1]),
      .sum (conjugate_sum)
    );

    assign conjugate_saturated[part] = conjugate_sum[32:30] != {3{conjugate_sum[32]}};
    assign conjugate[16*part +: 16] = conjugate_saturated[part] ? {conjugate_sum[32], {15{~conjugate_sum[32]}}} : conjugate_sum[30:15];
  end

  // The leading zeros of D' are counted before the register of the table
  ldl_lane_reciprocal u_reciprocal_new (
    .clk      (clk),
    .value    (pivot_new),
    .exponent (exponent_new),
    .entry    (table_entry_new),
    .slope    (table_slope_new),
    .fraction (table_fraction_new)
  );

  logic [30:0] scaled_4;

  always_ff @(posedge clk) begin
    product_u <= conjugate;
    product_pivot <= pivot_new;
    product_overflow <= clamp | quotient_overflow_3 | (|conjugate_saturated);
    scaled_4 <= scaled;
  end

  assign product_ahead_valid = valid[3];
  assign product_ahead_tag = tag[3];
  assign product_valid = valid[4];
  assign product_tag = tag[4];

  // ==========================================================================
  // Stage 5: reciprocal table of D', T * D aligned
  // ==========================================================================

  logic [3:0]       exponent_5;
  logic [16:0]      table_entry_5;
  logic [9:0]       table_slope_5;
  logic [5:0][25:0] interpolation_rows;
  logic [44:0]      aligned_scaled_5;

  // The digits of the fraction are registered with the table
  ldl_lane_booth #(.MULTIPLICAND(11), .MULTIPLIER(10), .WIDTH(26), .REGISTERED(1'b1)) u_interpolation (
    .clk          (clk),
    .multiplicand ({1'b0, table_slope_5}),
    .multiplier   ({2'b00, table_fraction_new}),
    .negate       (1'b1),
    .rows         (interpolation_rows)
  );

  // T * D << (14 - n') puts the rounding of T' at a fixed bit
  always_ff @(posedge clk) begin
    exponent_5 <= exponent_new;
    table_entry_5 <= table_entry_new;
    table_slope_5 <= table_slope_new;
    aligned_scaled_5 <= 45'(scaled_4) << (4'd14 - exponent_new);
  end

  // ==========================================================================
  // Stage 6: 1/D'
  // ==========================================================================

  // Y = (256 K - dK f + 127) >> 8 equals K - ((dK f + 128) >> 8)
  logic [7:0][25:0] inverse_rows;
  logic [1:0][25:0] inverse_partial;
  logic [25:0]      inverse_sum;

  assign inverse_rows = {interpolation_rows, {1'b0, table_entry_5, 8'd0}, 26'd127};

  ldl_lane_compressor #(.WIDTH(26), .INPUTS(8), .OUTPUTS(2)) u_inverse_tree (
    .rows (inverse_rows),
    .sums (inverse_partial)
  );

  ldl_lane_adder #(.WIDTH(26)) u_inverse_adder (
    .a   (inverse_partial[0]),
    .b   (inverse_partial[1]),
    .sum (inverse_sum)
  );

  logic [44:0] aligned_scaled_6;

  always_ff @(posedge clk) begin
    next_inverse <= inverse_sum[24:8];
    next_exponent <= exponent_5;
    aligned_scaled_6 <= aligned_scaled_5;
  end

  assign inverse_valid = valid[6];
  assign inverse_tag = tag[6];

  // ==========================================================================
  // Stage 7: rows of T * D * Y'
  // ==========================================================================

  logic [9:0][61:0] weight_rows;
  logic [1:0][61:0] weight_partial;

  // The digits of 1/D' are encoded in this stage, as the stage before
  // holds the interpolation and its carry-propagate add
  ldl_lane_booth #(.MULTIPLICAND(46), .MULTIPLIER(18), .WIDTH(62), .ROUND(29)) u_weight (
    .clk          (clk),
    .multiplicand ({1'b0, aligned_scaled_6}),
    .multiplier   ({1'b0, next_inverse}),
    .negate       (1'b0),
    .rows         (weight_rows)
  );

  ldl_lane_compressor #(.WIDTH(62), .INPUTS(10), .OUTPUTS(2)) u_weight_tree (
    .rows (weight_rows),
    .sums (weight_partial)
  );

  logic [1:0][61:0] weight_partial_7;

  always_ff @(posedge clk) begin
    weight_partial_7 <= weight_partial;
  end

  // ==========================================================================
  // Stage 8: T' limited to 1.0
  // ==========================================================================

  // T' leaves before its register, so that the next step of the slot can
  // take it in the same cycle at its second stage
  logic [61:0] weight_sum;

  ldl_lane_adder #(.WIDTH(62)) u_weight_adder (
    .a   (weight_partial_7[0]),
    .b   (weight_partial_7[1]),
    .sum (weight_sum)
  );

  assign next_weight = (weight_sum[61:45] != 17'd0) ? 16'h8000 : {1'b0, weight_sum[44:30]};
  assign next_valid = valid[7];
  assign next_tag = tag[7];

endmodule
