// ============================================================================
// ldl_lane_array.sv
// Operand registers and complex multiplier array
// ============================================================================

module ldl_lane_array #(
  parameter int LANE_MULTS = 2,
  parameter int TAG        = 8
) (
  input  logic           clk,
  input  logic           rst_n,

  // Job 0 subtracts from c. A factoring product conjugates b and takes the
  // c loaded before it.
  input  logic           op_valid,
  input  logic           op_factoring,
  input  logic           target_valid,
  input  logic [31:0]    op_a0,
  input  logic [31:0]    op_b0,
  input  logic [31:0]    op_c0,
  input  logic [TAG-1:0] op_tag0,

  // Job 1 adds to c. With two lanes it follows a job 0 by two cycles and
  // takes that job's c as a and its a as c, so only b and the tag are read.
  input  logic           op_valid1,
  input  logic [31:0]    op_a1,
  input  logic [31:0]    op_b1,
  input  logic [31:0]    op_c1,
  input  logic [TAG-1:0] op_tag1,

  // Tags of the results one cycle ahead
  output logic           result0_ahead_valid,
  output logic [TAG-1:0] result0_ahead_tag,
  output logic           result1_ahead_valid,
  output logic [TAG-1:0] result1_ahead_tag,

  // Results of job 0 and job 1
  output logic           result0_valid,
  output logic [31:0]    result0,
  output logic           result0_overflow,
  output logic [TAG-1:0] result0_tag,
  output logic           result1_valid,
  output logic [31:0]    result1,
  output logic           result1_overflow,
  output logic [TAG-1:0] result1_tag
);

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  logic           first_valid;
  logic [31:0]    first_a;
  logic [31:0]    first_b;
  logic [31:0]    first_c;
  logic           first_factoring;
  logic [TAG-1:0] first_tag;
  logic           second_valid;
  logic [31:0]    second_a;
  logic [31:0]    second_b;
  logic [31:0]    second_c;
  logic [TAG-1:0] second_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= op_valid;
      second_valid <= op_valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      first_a <= op_a0;
      first_b <= op_b0;
      first_factoring <= op_factoring;
      first_tag <= op_tag0;
    end
    if (target_valid || (op_valid && !op_factoring)) begin
      first_c <= op_c0;
    end
  end

  if (LANE_MULTS == 2) begin : two_lanes

    logic [31:0] delay_a;
    logic [31:0] delay_c;

    always_ff @(posedge clk) begin
      delay_a <= first_a;
      delay_c <= first_c;
      if (op_valid1) begin
        second_a <= delay_c;
        second_b <= op_b1;
        second_c <= delay_a;
        second_tag <= op_tag1;
      end
    end

    ldl_lane_multiplier #(.TAG(TAG)) u_lane0 (
      .clk             (clk),
      .rst_n           (rst_n),
      .valid           (first_valid),
      .a               (first_a),
      .b               (first_b),
      .c               (first_c),
      .subtract        (1'b1),
      .conjugate       (first_factoring),
      .tag             (first_tag),
      .ahead_valid     (result0_ahead_valid),
      .ahead_tag       (result0_ahead_tag),
      .result_valid    (result0_valid),
      .result          (result0),
      .result_overflow (result0_overflow),
      .result_tag      (result0_tag)
    );

    ldl_lane_multiplier #(.TAG(TAG)) u_lane1 (
      .clk             (clk),
      .rst_n           (rst_n),
      .valid           (second_valid),
      .a               (second_a),
      .b               (second_b),
      .c               (second_c),
      .subtract        (1'b0),
      .conjugate       (1'b0),
      .tag             (second_tag),
      .ahead_valid     (result1_ahead_valid),
      .ahead_tag       (result1_ahead_tag),
      .result_valid    (result1_valid),
      .result          (result1),
      .result_overflow (result1_overflow),
      .result_tag      (result1_tag)
    );

  end else if (LANE_MULTS == 1) begin : one_lane

    // One job in a cycle
    logic           lane_valid;
    logic           ahead_valid;
    logic [TAG:0]   ahead_tag;
    logic           result_valid;
    logic [31:0]    result;
    logic           result_overflow;
    logic [TAG:0]   result_tag;

    always_ff @(posedge clk) begin
      if (op_valid1) begin
        second_a <= op_a1;
        second_b <= op_b1;
        second_c <= op_c1;
        second_tag <= op_tag1;
      end
    end

    assign lane_valid = first_valid | second_valid;

    ldl_lane_multiplier #(.TAG(TAG + 1)) u_lane0 (
      .clk             (clk),
      .rst_n           (rst_n),
      .valid           (lane_valid),
      .a               (second_valid ? second_a : first_a),
      .b               (second_valid ? second_b : first_b),
      .c               (second_valid ? second_c : first_c),
      .subtract        (!second_valid),
      .conjugate       (!second_valid && first_factoring),
      .tag             (second_valid ? {1'b1, second_tag} : {1'b0, first_tag}),
      .ahead_valid     (ahead_valid),
      .ahead_tag       (ahead_tag),
      .result_valid    (result_valid),
      .result          (result),
      .result_overflow (result_overflow),
      .result_tag      (result_tag)
    );

    assign result0_ahead_valid = ahead_valid & ~ahead_tag[TAG];
    assign result0_ahead_tag = ahead_tag[TAG-1:0];
    assign result1_ahead_valid = ahead_valid & ahead_tag[TAG];
    assign result1_ahead_tag = ahead_tag[TAG-1:0];
    assign result0_valid = result_valid & ~result_tag[TAG];
    assign result0 = result;
    assign result0_overflow = result_overflow;
    assign result0_tag = result_tag[TAG-1:0];
    assign result1_valid = result_valid & result_tag[TAG];
    assign result1 = result;
    assign result1_overflow = result_overflow;
    assign result1_tag = result_tag[TAG-1:0];

  end

endmodule
