// ============================================================================
// ldl_lane_recurrence.sv
// Pipelined column step of the weight recurrence
// ============================================================================

module ldl_lane_recurrence #(
  parameter int TAG = 8
) (
  input  logic           clk,
  input  logic           rst_n,

  // Step entry
  input  logic           issue_valid,
  input  logic [31:0]    issue_entry,
  input  logic [14:0]    issue_pivot,
  input  logic [TAG-1:0] issue_tag,

  // The weight joins at the second stage
  output logic [TAG-1:0] weight_request_tag,
  input  logic [15:0]    weight,

  // Steps two and one cycle ahead of the products
  output logic           ahead2_valid,
  output logic [TAG-1:0] ahead2_tag,
  output logic           ahead1_valid,
  output logic [TAG-1:0] ahead1_tag,

  // U, Q and the new pivot
  output logic           product_valid,
  output logic [TAG-1:0] product_tag,
  output logic [31:0]    product_u,
  output logic [31:0]    product_q,
  output logic [14:0]    product_pivot,
  output logic           product_overflow,

  // Weight of the next column
  output logic           next_valid,
  output logic [TAG-1:0] next_tag,
  output logic [15:0]    next_weight
);

  logic [10:1]          valid;
  logic [10:0][TAG-1:0] tag;

  // ==========================================================================
  // Stage 0: entry register
  // ==========================================================================

  logic         valid_0;
  logic [31:0]  entry_0;
  logic [14:0]  pivot_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      entry_0 <= issue_entry;
      pivot_0 <= issue_pivot;
    end
    tag[0] <= issue_tag;
  end

  // Valid and tag pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:1], valid_0};
    end
  end

  for (genvar s = 1; s < 11; s++) begin : tag_stage
    always_ff @(posedge clk) begin
      tag[s] <= tag[s-1];
    end
  end

  // ==========================================================================
  // Stage 1: squared magnitude rows, reciprocal table of D
  // ==========================================================================

  logic [8:0][31:0]  square_re_rows;
  logic [8:0][31:0]  square_im_rows;
  logic [17:0][31:0] square_rows;
  logic [3:0][31:0]  square_partial;
  logic [3:0]        exponent;
  logic [16:0]       table_entry;
  logic [9:0]        table_slope;
  logic [7:0]        table_fraction;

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

  // The pivot is normalized on its way into stage 0
  ldl_lane_reciprocal u_reciprocal (
    .clk      (clk),
    .value    (issue_pivot),
    .exponent (exponent),
    .entry    (table_entry),
    .slope    (table_slope),
    .fraction (table_fraction)
  );

  logic [31:0]      entry_1;
  logic [14:0]      pivot_1;
  logic [3:0]       exponent_1;
  logic [16:0]      table_entry_1;
  logic [9:0]       table_slope_1;
  logic [7:0]       table_fraction_1;
  logic [3:0][31:0] square_partial_1;

  always_ff @(posedge clk) begin
    entry_1 <= entry_0;
    pivot_1 <= pivot_0;
    exponent_1 <= exponent;
    table_entry_1 <= table_entry;
    table_slope_1 <= table_slope;
    table_fraction_1 <= table_fraction;
    square_partial_1 <= square_partial;
  end

  assign weight_request_tag = tag[1];

  // ==========================================================================
  // Stage 2: interpolation rows of 1/D, rounded magnitude, weight
  // ==========================================================================

  logic [5:0][25:0] interpolation_rows;
  logic [7:0][25:0] inverse_rows;
  logic [1:0][25:0] inverse_partial;
  logic [1:0][31:0] square_sum;
  logic [31:0]      square;

  // Y = (256 K - dK f + 127) >> 8 equals K - ((dK f + 128) >> 8)
  ldl_lane_booth #(.MULTIPLICAND(11), .MULTIPLIER(10), .WIDTH(26)) u_interpolation (
    .clk          (clk),
    .multiplicand ({1'b0, table_slope_1}),
    .multiplier   ({2'b00, table_fraction_1}),
    .negate       (1'b1),
    .rows         (interpolation_rows)
  );

  assign inverse_rows = {interpolation_rows, {1'b0, table_entry_1, 8'd0}, 26'd127};

  ldl_lane_compressor #(.WIDTH(26), .INPUTS(8), .OUTPUTS(2)) u_inverse_tree (
    .rows (inverse_rows),
    .sums (inverse_partial)
  );

  ldl_lane_compressor #(.WIDTH(32), .INPUTS(4), .OUTPUTS(2)) u_square_final (
    .rows (square_partial_1),
    .sums (square_sum)
  );

  ldl_lane_adder #(.WIDTH(32)) u_square_adder (
    .a   (square_sum[0]),
    .b   (square_sum[1]),
    .sum (square)
  );

  logic [31:0]      entry_2;
  logic [14:0]      pivot_2;
  logic [3:0]       exponent_2;
  logic [15:0]      weight_2;
  logic [23:0]      magnitude_2;
  logic [1:0][25:0] inverse_partial_2;

  always_ff @(posedge clk) begin
    entry_2 <= entry_1;
    pivot_2 <= pivot_1;
    exponent_2 <= exponent_1;
    weight_2 <= weight;
    magnitude_2 <= square[31:8];
    inverse_partial_2 <= inverse_partial;
  end

  // ==========================================================================
  // Stage 3: 1/D aligned, rows of D + E and of T * D
  // ==========================================================================

  logic [25:0]       inverse_sum;
  logic [16:0]       inverse;
  logic [9:0][39:0]  increment_booth;
  logic [10:0][39:0] increment_rows;
  logic [1:0][39:0]  increment_partial;
  logic [8:0][30:0]  scaled_rows;
  logic [1:0][30:0]  scaled_partial;

  ldl_lane_adder #(.WIDTH(26)) u_inverse_adder (
    .a   (inverse_partial_2[0]),
    .b   (inverse_partial_2[1]),
    .sum (inverse_sum)
  );

  assign inverse = inverse_sum[24:8];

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

  logic [15:0]      weight_3;
  logic [30:0]      aligned_inverse_3;
  logic [1:0][39:0] increment_partial_3;
  logic [1:0][30:0] scaled_partial_3;

  // Y << (14 - n) puts the rounding of Q at a fixed bit. The entry goes
  // into the next stage as the registered Booth digits of Q and U.
  always_ff @(posedge clk) begin
    weight_3 <= weight_2;
    aligned_inverse_3 <= 31'(inverse) << (4'd14 - exponent_2);
    increment_partial_3 <= increment_partial;
    scaled_partial_3 <= scaled_partial;
  end

  assign ahead2_valid = valid[3];
  assign ahead2_tag = tag[3];

  // ==========================================================================
  // Stage 4: rows of Q and U, new pivot, T * D
  // ==========================================================================

  logic [1:0][1:0][47:0] quotient_partial;
  logic [1:0][1:0][32:0] conjugate_partial;
  logic [39:0]           increment_sum;
  logic [14:0]           pivot_new;
  logic                  clamp;
  logic [30:0]           scaled;

  for (genvar part = 0; part < 2; part++) begin : part_rows
    logic [8:0][47:0] quotient_rows;
    logic [8:0][32:0] conjugate_rows;
    logic [1:0][47:0] quotient_pair;
    logic [1:0][32:0] conjugate_pair;

    ldl_lane_booth #(.MULTIPLICAND(32), .MULTIPLIER(16), .WIDTH(48), .ROUND(17), .REGISTERED(1'b1)) u_quotient (
      .clk          (clk),
      .multiplicand ({1'b0, aligned_inverse_3}),
      .multiplier   (entry_2[16*part +: 16]),
      .negate       (1'b0),
      .rows         (quotient_rows)
    );

    ldl_lane_compressor #(.WIDTH(48), .INPUTS(9), .OUTPUTS(2)) u_quotient_tree (
      .rows (quotient_rows),
      .sums (quotient_pair)
    );

    // U is T * conj(p), so the imaginary product is negated. Both rows
    // include the rounding of their shift.
    ldl_lane_booth #(.MULTIPLICAND(17), .MULTIPLIER(16), .WIDTH(33), .ROUND(14), .REGISTERED(1'b1)) u_conjugate (
      .clk          (clk),
      .multiplicand ({1'b0, weight_3}),
      .multiplier   (entry_2[16*part +: 16]),
      .negate       (1'(part)),
      .rows         (conjugate_rows)
    );

    ldl_lane_compressor #(.WIDTH(33), .INPUTS(9), .OUTPUTS(2)) u_conjugate_tree (
      .rows (conjugate_rows),
      .sums (conjugate_pair)
    );
  end

  assign quotient_partial = {part_rows[1].quotient_pair, part_rows[0].quotient_pair};
  assign conjugate_partial = {part_rows[1].conjugate_pair, part_rows[0].conjugate_pair};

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

  logic [1:0][1:0][47:0] quotient_partial_4;
  logic [1:0][1:0][32:0] conjugate_partial_4;
  logic [14:0]           pivot_new_4;
  logic                  clamp_4;
  logic [30:0]           scaled_4;

  always_ff @(posedge clk) begin
    quotient_partial_4 <= quotient_partial;
    conjugate_partial_4 <= conjugate_partial;
    pivot_new_4 <= pivot_new;
    clamp_4 <= clamp;
    scaled_4 <= scaled;
  end

  assign ahead1_valid = valid[4];
  assign ahead1_tag = tag[4];

  // ==========================================================================
  // Stage 5: Q and U, D' normalized
  // ==========================================================================

  // Q is registered before its saturation, which is applied on the way out
  logic [31:0] quotient;
  logic [1:0]  quotient_sign;
  logic [31:0] conjugate;
  logic [1:0]  quotient_saturated;
  logic [1:0]  conjugate_saturated;
  logic [3:0]  exponent_new;
  logic [16:0] table_entry_new;
  logic [9:0]  table_slope_new;
  logic [7:0]  table_fraction_new;

  for (genvar part = 0; part < 2; part++) begin : part_sums
    logic [47:0] quotient_sum;
    logic [32:0] conjugate_sum;

    ldl_lane_adder #(.WIDTH(48)) u_quotient_adder (
      .a   (quotient_partial_4[part][0]),
      .b   (quotient_partial_4[part][1]),
      .sum (quotient_sum)
    );

    assign quotient_saturated[part] = quotient_sum[47:33] != {15{quotient_sum[47]}};
    assign quotient_sign[part] = quotient_sum[47];
    assign quotient[16*part +: 16] = quotient_sum[33:18];

    ldl_lane_adder #(.WIDTH(33)) u_conjugate_adder (
      .a   (conjugate_partial_4[part][0]),
      .b   (conjugate_partial_4[part][1]),
      .sum (conjugate_sum)
    );

    assign conjugate_saturated[part] = conjugate_sum[32:30] != {3{conjugate_sum[32]}};
    assign conjugate[16*part +: 16] = conjugate_saturated[part] ? {conjugate_sum[32], {15{~conjugate_sum[32]}}} : conjugate_sum[30:15];
  end

  // T' is needed two cycles after the next step of the slot is granted, so
  // its stages can take one cycle more than Q and U: the table of D' is
  // read in a stage of its own
  ldl_lane_reciprocal u_reciprocal_new (
    .clk      (clk),
    .value    (pivot_new_4),
    .exponent (exponent_new),
    .entry    (table_entry_new),
    .slope    (table_slope_new),
    .fraction (table_fraction_new)
  );

  logic [31:0] quotient_5;
  logic [1:0]  quotient_saturated_5;
  logic [1:0]  quotient_sign_5;
  logic [30:0] scaled_5;

  always_ff @(posedge clk) begin
    product_u <= conjugate;
    quotient_5 <= quotient;
    quotient_saturated_5 <= quotient_saturated;
    quotient_sign_5 <= quotient_sign;
    product_pivot <= pivot_new_4;
    product_overflow <= clamp_4 | (|quotient_saturated) | (|conjugate_saturated);
    scaled_5 <= scaled_4;
  end

  for (genvar part = 0; part < 2; part++) begin : part_limits
    assign product_q[16*part +: 16] = quotient_saturated_5[part] ? {quotient_sign_5[part], {15{~quotient_sign_5[part]}}}
                                                                : quotient_5[16*part +: 16];
  end

  assign product_valid = valid[5];
  assign product_tag = tag[5];

  // ==========================================================================
  // Stage 6: reciprocal table of D'
  // ==========================================================================

  logic [3:0]  exponent_6;
  logic [16:0] table_entry_6;
  logic [9:0]  table_slope_6;
  logic [7:0]  table_fraction_6;
  logic [30:0] scaled_6;

  always_ff @(posedge clk) begin
    exponent_6 <= exponent_new;
    table_entry_6 <= table_entry_new;
    table_slope_6 <= table_slope_new;
    table_fraction_6 <= table_fraction_new;
    scaled_6 <= scaled_5;
  end

  // ==========================================================================
  // Stage 7: interpolation rows of 1/D'
  // ==========================================================================

  logic [5:0][25:0] interpolation_new_rows;
  logic [7:0][25:0] inverse_new_rows;
  logic [1:0][25:0] inverse_new_partial;

  ldl_lane_booth #(.MULTIPLICAND(11), .MULTIPLIER(10), .WIDTH(26)) u_interpolation_new (
    .clk          (clk),
    .multiplicand ({1'b0, table_slope_6}),
    .multiplier   ({2'b00, table_fraction_6}),
    .negate       (1'b1),
    .rows         (interpolation_new_rows)
  );

  assign inverse_new_rows = {interpolation_new_rows, {1'b0, table_entry_6, 8'd0}, 26'd127};

  ldl_lane_compressor #(.WIDTH(26), .INPUTS(8), .OUTPUTS(2)) u_inverse_new_tree (
    .rows (inverse_new_rows),
    .sums (inverse_new_partial)
  );

  logic [3:0]       exponent_7;
  logic [30:0]      scaled_7;
  logic [1:0][25:0] inverse_new_partial_7;

  always_ff @(posedge clk) begin
    exponent_7 <= exponent_6;
    scaled_7 <= scaled_6;
    inverse_new_partial_7 <= inverse_new_partial;
  end

  // ==========================================================================
  // Stage 8: 1/D', T * D aligned
  // ==========================================================================

  logic [25:0] inverse_new_sum;
  logic [44:0] aligned_scaled_8;

  ldl_lane_adder #(.WIDTH(26)) u_inverse_new_adder (
    .a   (inverse_new_partial_7[0]),
    .b   (inverse_new_partial_7[1]),
    .sum (inverse_new_sum)
  );

  // T * D << (14 - n') puts the rounding of T' at a fixed bit. 1/D' goes
  // into the next stage as the registered Booth digits of u_weight.
  always_ff @(posedge clk) begin
    aligned_scaled_8 <= 45'(scaled_7) << (4'd14 - exponent_7);
  end

  // ==========================================================================
  // Stage 9: rows of T * D * Y'
  // ==========================================================================

  logic [9:0][61:0] weight_rows;
  logic [1:0][61:0] weight_partial;

  ldl_lane_booth #(.MULTIPLICAND(46), .MULTIPLIER(18), .WIDTH(62), .ROUND(29), .REGISTERED(1'b1)) u_weight (
    .clk          (clk),
    .multiplicand ({1'b0, aligned_scaled_8}),
    .multiplier   ({1'b0, inverse_new_sum[24:8]}),
    .negate       (1'b0),
    .rows         (weight_rows)
  );

  ldl_lane_compressor #(.WIDTH(62), .INPUTS(10), .OUTPUTS(2)) u_weight_tree (
    .rows (weight_rows),
    .sums (weight_partial)
  );

  logic [1:0][61:0] weight_partial_9;

  always_ff @(posedge clk) begin
    weight_partial_9 <= weight_partial;
  end

  // ==========================================================================
  // Stage 10: T' limited to 1.0
  // ==========================================================================

  logic [61:0] weight_sum;

  ldl_lane_adder #(.WIDTH(62)) u_weight_adder (
    .a   (weight_partial_9[0]),
    .b   (weight_partial_9[1]),
    .sum (weight_sum)
  );

  always_ff @(posedge clk) begin
    next_weight <= (weight_sum[61:45] != 17'd0) ? 16'h8000 : {1'b0, weight_sum[44:30]};
  end

  assign next_valid = valid[10];
  assign next_tag = tag[10];

endmodule
