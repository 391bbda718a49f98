// ============================================================================
// ldl_lane_multiplier.sv
// Complex multiply-accumulate, three stages
// ============================================================================

module ldl_lane_multiplier #(
  parameter int TAG = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           valid,
  input  logic [31:0]    a,
  input  logic [31:0]    b,
  input  logic [31:0]    c,
  input  logic           subtract,
  input  logic           conjugate,
  input  logic [TAG-1:0] tag,

  // Tag of the result one cycle ahead
  output logic           ahead_valid,
  output logic [TAG-1:0] ahead_tag,

  output logic           result_valid,
  output logic [31:0]    result,
  output logic           result_overflow,
  output logic [TAG-1:0] result_tag
);

  // ==========================================================================
  // Stage 1: partial products
  // ==========================================================================

  // Signs of a_re*b_re, a_im*b_im, a_re*b_im, a_im*b_re in c +- a*b or
  // c +- a*conj(b). Subtraction uses (c << 12) - P + 2047, which equals
  // c - rnd12(P) exactly.
  logic [3:0]  negative;
  logic [11:0] rounding;

  assign negative[0] = subtract;
  assign negative[1] = ~(subtract ^ conjugate);
  assign negative[2] = subtract ^ conjugate;
  assign negative[3] = subtract;
  assign rounding = subtract ? 12'h7FF : 12'h800;

  logic [1:0][3:0][33:0] partial;

  for (genvar part = 0; part < 2; part++) begin : part_rows
    logic [8:0][33:0]  first_rows;
    logic [8:0][33:0]  second_rows;
    logic [18:0][33:0] rows;
    logic [3:0][33:0]  reduced;

    // Real part: a_re*b_re and a_im*b_im. Imaginary part: a_re*b_im and
    // a_im*b_re. b is the multiplicand, so a late b skips the Booth encoders.
    ldl_lane_booth #(.MULTIPLICAND(16), .MULTIPLIER(16), .WIDTH(34)) u_first (
      .clk          (clk),
      .multiplicand (b[16*part +: 16]),
      .multiplier   (a[15:0]),
      .negate       (negative[2*part]),
      .rows         (first_rows)
    );

    ldl_lane_booth #(.MULTIPLICAND(16), .MULTIPLIER(16), .WIDTH(34)) u_second (
      .clk          (clk),
      .multiplicand (b[16*(1-part) +: 16]),
      .multiplier   (a[31:16]),
      .negate       (negative[2*part+1]),
      .rows         (second_rows)
    );

    assign rows = {first_rows, second_rows, {{6{c[16*part+15]}}, c[16*part +: 16], rounding}};

    ldl_lane_compressor #(.WIDTH(34), .INPUTS(19), .OUTPUTS(4)) u_tree (
      .rows (rows),
      .sums (reduced)
    );

    assign partial[part] = reduced;
  end

  logic                  valid_1;
  logic [TAG-1:0]        tag_1;
  logic [1:0][3:0][33:0] partial_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_1 <= tag;
    partial_1 <= partial;
  end

  assign ahead_valid = valid_1;
  assign ahead_tag = tag_1;

  // ==========================================================================
  // Stage 2: compression and final add
  // ==========================================================================

  logic [1:0][21:0] shifted;

  for (genvar part = 0; part < 2; part++) begin : part_sums
    logic [3:0][33:0] reduced;
    logic [1:0][33:0] pair;
    logic [33:0]      sum;

    assign reduced = partial_1[part];

    ldl_lane_compressor #(.WIDTH(34), .INPUTS(4), .OUTPUTS(2)) u_tree (
      .rows (reduced),
      .sums (pair)
    );

    ldl_lane_adder #(.WIDTH(34)) u_adder (
      .a   (pair[0]),
      .b   (pair[1]),
      .sum (sum)
    );

    assign shifted[part] = sum[33:12];
  end

  logic [1:0][21:0] shifted_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    result_tag <= tag_1;
    shifted_2 <= shifted;
  end

  // ==========================================================================
  // Stage 3: saturation
  // ==========================================================================

  logic [1:0] saturated;

  for (genvar part = 0; part < 2; part++) begin : part_results
    assign saturated[part] = shifted_2[part][21:15] != {7{shifted_2[part][21]}};
    assign result[16*part +: 16] = saturated[part] ? {shifted_2[part][21], {15{~shifted_2[part][21]}}} : shifted_2[part][15:0];
  end

  assign result_overflow = |saturated;

endmodule
