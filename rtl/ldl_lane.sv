// ============================================================================
// ldl_lane.sv
// Lane partition of the LDL engine
// ============================================================================

module ldl_lane #(
  parameter int LANE_MULTS = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // Input
  input  logic         in_valid,
  input  logic         in_kind,
  input  logic         in_last,
  input  logic [7:0]   in_rb,
  input  logic [15:0]  in_tag,
  input  logic [255:0] in_data,
  output logic         in_credit,

  // Readback
  input  logic         dbg_req,
  input  logic [1:0]   dbg_store,
  input  logic [7:0]   dbg_rb,
  input  logic [1:0]   dbg_word,
  output logic         dbg_ack,
  output logic [31:0]  dbg_rdata,
  output logic [1:0]   dbg_flags,

  // Status
  output logic         stat_tone,
  output logic         stat_cov,
  output logic         stat_cov_fault,
  output logic         stat_unloaded,
  output logic         stat_faulty,
  output logic         stat_overflow,

  // Output
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [15:0]  out_tag,
  output logic         out_err,
  output logic [127:0] out_data,

  // Scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int STEP_TAG = 8;
  localparam int JOB_TAG  = 9;

  // Chains are stitched by the flow
  assign scan_out = 4'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // rst_n is registered at the pin and copied once for each unit, so the
  // wide reset fanout starts from registers inside the lane. The lane leaves
  // reset two cycles after rst_n rises.
  localparam int STAGING    = 0;
  localparam int STORE      = 1;
  localparam int SCHEDULER  = 2;
  localparam int ARRAY      = 3;
  localparam int RECURRENCE = 4;
  localparam int OUTPUT     = 5;

  logic       reset_pin_n;
  logic [5:0] reset_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
  end

  for (genvar unit = 0; unit < 6; unit++) begin : reset_copy
    (* keep *)
    always_ff @(posedge clk) begin
      reset_n[unit] <= reset_pin_n;
    end
  end

  // ==========================================================================
  // Staging buffer
  // ==========================================================================

  logic         head_valid;
  logic         head_pair;
  logic         head_kind;
  logic         head_last;
  logic [7:0]   head_rb;
  logic [15:0]  head_tag;
  logic [11:0]  head_position;
  logic         take;
  logic         take_keep;
  logic         read_valid;
  logic [11:0]  read_position;
  logic         read_half;
  logic         read_last;
  logic [127:0] read_data;

  ldl_lane_staging u_staging (
    .clk           (clk),
    .rst_n         (reset_n[STAGING]),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_kind       (in_kind),
    .in_last       (in_last),
    .in_rb         (in_rb),
    .in_tag        (in_tag),
    .in_data       (in_data),
    .in_credit     (in_credit),
    .head_valid    (head_valid),
    .head_pair     (head_pair),
    .head_kind     (head_kind),
    .head_last     (head_last),
    .head_rb       (head_rb),
    .head_tag      (head_tag),
    .head_position (head_position),
    .take          (take),
    .take_keep     (take_keep),
    .read_valid    (read_valid),
    .read_position (read_position),
    .read_half     (read_half),
    .read_last     (read_last),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Store
  // ==========================================================================

  logic         covariance_write_low;
  logic         covariance_write_high;
  logic [7:0]   covariance_rb;
  logic         factor_read;
  logic         factor_write_low;
  logic         factor_write_high;
  logic [7:0]   factor_rb;
  logic [1:0]   factor_tag;
  logic [3:0]   factor_valid_slot;
  logic [255:0] factor_word;
  logic [127:0] word_data;
  logic         query_valid;
  logic         query_loaded;
  logic         query_faulty;
  logic         flag_set;
  logic         flag_faulty;

  ldl_lane_store u_store (
    .clk                   (clk),
    .rst_n                 (reset_n[STORE]),
    .covariance_write_low  (covariance_write_low),
    .covariance_write_high (covariance_write_high),
    .covariance_rb         (covariance_rb),
    .covariance_word       (read_data),
    .factor_read           (factor_read),
    .factor_write_low      (factor_write_low),
    .factor_write_high     (factor_write_high),
    .factor_rb             (factor_rb),
    .factor_tag            (factor_tag),
    .factor_write_word     (word_data),
    .factor_valid_slot     (factor_valid_slot),
    .factor_word           (factor_word),
    .query_rb              (head_rb),
    .query_valid           (query_valid),
    .query_loaded          (query_loaded),
    .query_faulty          (query_faulty),
    .flag_set              (flag_set),
    .flag_rb               (covariance_rb),
    .flag_faulty           (flag_faulty),
    .dbg_req               (dbg_req),
    .dbg_store             (dbg_store),
    .dbg_rb                (dbg_rb),
    .dbg_word              (dbg_word),
    .dbg_ack               (dbg_ack),
    .dbg_rdata             (dbg_rdata),
    .dbg_flags             (dbg_flags)
  );

  // ==========================================================================
  // Weight recurrence
  // ==========================================================================

  logic                issue_valid;
  logic [31:0]         issue_entry;
  logic [14:0]         issue_pivot;
  logic [16:0]         issue_inverse;
  logic [3:0]          issue_exponent;
  logic [STEP_TAG-1:0] issue_tag;
  logic [STEP_TAG-1:0] weight_request_tag;
  logic [15:0]         weight;
  logic                quotient_ahead_valid;
  logic [STEP_TAG-1:0] quotient_ahead_tag;
  logic                quotient_valid;
  logic [STEP_TAG-1:0] quotient_tag;
  logic                product_ahead_valid;
  logic [STEP_TAG-1:0] product_ahead_tag;
  logic                product_valid;
  logic [STEP_TAG-1:0] product_tag;
  logic [31:0]         product_u;
  logic [31:0]         product_q;
  logic [14:0]         product_pivot;
  logic                product_overflow;
  logic                inverse_valid;
  logic [STEP_TAG-1:0] inverse_tag;
  logic [16:0]         next_inverse;
  logic [3:0]          next_exponent;
  logic                next_valid;
  logic [STEP_TAG-1:0] next_tag;
  logic [15:0]         next_weight;

  ldl_lane_recurrence #(.TAG(STEP_TAG)) u_recurrence (
    .clk                  (clk),
    .rst_n                (reset_n[RECURRENCE]),
    .issue_valid          (issue_valid),
    .issue_entry          (issue_entry),
    .issue_pivot          (issue_pivot),
    .issue_inverse        (issue_inverse),
    .issue_exponent       (issue_exponent),
    .issue_tag            (issue_tag),
    .weight_request_tag   (weight_request_tag),
    .weight               (weight),
    .quotient_ahead_valid (quotient_ahead_valid),
    .quotient_ahead_tag   (quotient_ahead_tag),
    .quotient_valid       (quotient_valid),
    .quotient_tag         (quotient_tag),
    .product_q            (product_q),
    .product_ahead_valid  (product_ahead_valid),
    .product_ahead_tag    (product_ahead_tag),
    .product_valid        (product_valid),
    .product_tag          (product_tag),
    .product_u            (product_u),
    .product_pivot        (product_pivot),
    .product_overflow     (product_overflow),
    .inverse_valid        (inverse_valid),
    .inverse_tag          (inverse_tag),
    .next_inverse         (next_inverse),
    .next_exponent        (next_exponent),
    .next_valid           (next_valid),
    .next_tag             (next_tag),
    .next_weight          (next_weight)
  );

  // ==========================================================================
  // Multiplier array
  // ==========================================================================

  logic               op_valid;
  logic               op_factoring;
  logic               target_valid;
  logic [31:0]        op_a0;
  logic [31:0]        op_b0;
  logic [31:0]        op_c0;
  logic [JOB_TAG-1:0] op_tag0;
  logic               op_valid1;
  logic [31:0]        op_a1;
  logic [31:0]        op_b1;
  logic [31:0]        op_c1;
  logic [JOB_TAG-1:0] op_tag1;
  logic               result0_ahead_valid;
  logic [JOB_TAG-1:0] result0_ahead_tag;
  logic               result1_ahead_valid;
  logic [JOB_TAG-1:0] result1_ahead_tag;
  logic               result0_valid;
  logic [31:0]        result0;
  logic               result0_overflow;
  logic [JOB_TAG-1:0] result0_tag;
  logic               result1_valid;
  logic [31:0]        result1;
  logic               result1_overflow;
  logic [JOB_TAG-1:0] result1_tag;

  ldl_lane_array #(.LANE_MULTS(LANE_MULTS), .TAG(JOB_TAG)) u_array (
    .clk                 (clk),
    .rst_n               (reset_n[ARRAY]),
    .op_valid            (op_valid),
    .op_factoring        (op_factoring),
    .target_valid        (target_valid),
    .op_a0               (op_a0),
    .op_b0               (op_b0),
    .op_c0               (op_c0),
    .op_tag0             (op_tag0),
    .op_valid1           (op_valid1),
    .op_a1               (op_a1),
    .op_b1               (op_b1),
    .op_c1               (op_c1),
    .op_tag1             (op_tag1),
    .result0_ahead_valid (result0_ahead_valid),
    .result0_ahead_tag   (result0_ahead_tag),
    .result1_ahead_valid (result1_ahead_valid),
    .result1_ahead_tag   (result1_ahead_tag),
    .result0_valid       (result0_valid),
    .result0             (result0),
    .result0_overflow    (result0_overflow),
    .result0_tag         (result0_tag),
    .result1_valid       (result1_valid),
    .result1             (result1),
    .result1_overflow    (result1_overflow),
    .result1_tag         (result1_tag)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  logic         push;
  logic [15:0]  push_tag;
  logic         push_last;
  logic         push_err;
  logic         push_ready;

  ldl_lane_scheduler #(.LANE_MULTS(LANE_MULTS)) u_scheduler (
    .clk                   (clk),
    .rst_n                 (reset_n[SCHEDULER]),
    .head_valid            (head_valid),
    .head_pair             (head_pair),
    .head_kind             (head_kind),
    .head_last             (head_last),
    .head_rb               (head_rb),
    .head_tag              (head_tag),
    .head_position         (head_position),
    .take                  (take),
    .take_keep             (take_keep),
    .read_valid            (read_valid),
    .read_position         (read_position),
    .read_half             (read_half),
    .read_last             (read_last),
    .read_data             (read_data),
    .covariance_write_low  (covariance_write_low),
    .covariance_write_high (covariance_write_high),
    .covariance_rb         (covariance_rb),
    .factor_read           (factor_read),
    .factor_write_low      (factor_write_low),
    .factor_write_high     (factor_write_high),
    .factor_rb             (factor_rb),
    .factor_tag            (factor_tag),
    .factor_valid_slot     (factor_valid_slot),
    .factor_word           (factor_word),
    .query_valid           (query_valid),
    .query_loaded          (query_loaded),
    .query_faulty          (query_faulty),
    .flag_set              (flag_set),
    .flag_faulty           (flag_faulty),
    .issue_valid           (issue_valid),
    .issue_entry           (issue_entry),
    .issue_pivot           (issue_pivot),
    .issue_inverse         (issue_inverse),
    .issue_exponent        (issue_exponent),
    .issue_tag             (issue_tag),
    .weight_request_tag    (weight_request_tag),
    .weight                (weight),
    .quotient_ahead_valid  (quotient_ahead_valid),
    .quotient_ahead_tag    (quotient_ahead_tag),
    .quotient_valid        (quotient_valid),
    .quotient_tag          (quotient_tag),
    .product_q             (product_q),
    .product_ahead_valid   (product_ahead_valid),
    .product_ahead_tag     (product_ahead_tag),
    .product_valid         (product_valid),
    .product_tag           (product_tag),
    .product_u             (product_u),
    .product_pivot         (product_pivot),
    .product_overflow      (product_overflow),
    .inverse_valid         (inverse_valid),
    .inverse_tag           (inverse_tag),
    .next_inverse          (next_inverse),
    .next_exponent         (next_exponent),
    .next_valid            (next_valid),
    .next_tag              (next_tag),
    .next_weight           (next_weight),
    .op_valid              (op_valid),
    .op_factoring          (op_factoring),
    .target_valid          (target_valid),
    .op_a0                 (op_a0),
    .op_b0                 (op_b0),
    .op_c0                 (op_c0),
    .op_tag0               (op_tag0),
    .op_valid1             (op_valid1),
    .op_a1                 (op_a1),
    .op_b1                 (op_b1),
    .op_c1                 (op_c1),
    .op_tag1               (op_tag1),
    .result0_ahead_valid   (result0_ahead_valid),
    .result0_ahead_tag     (result0_ahead_tag),
    .result1_ahead_valid   (result1_ahead_valid),
    .result1_ahead_tag     (result1_ahead_tag),
    .result0_valid         (result0_valid),
    .result0               (result0),
    .result0_overflow      (result0_overflow),
    .result0_tag           (result0_tag),
    .result1_valid         (result1_valid),
    .result1               (result1),
    .result1_overflow      (result1_overflow),
    .result1_tag           (result1_tag),
    .word_data             (word_data),
    .push                  (push),
    .push_tag              (push_tag),
    .push_last             (push_last),
    .push_err              (push_err),
    .push_ready            (push_ready),
    .stat_cov              (stat_cov),
    .stat_cov_fault        (stat_cov_fault),
    .stat_unloaded         (stat_unloaded),
    .stat_faulty           (stat_faulty),
    .stat_overflow         (stat_overflow)
  );

  // ==========================================================================
  // Output stage
  // ==========================================================================

  ldl_lane_output u_output (
    .clk        (clk),
    .rst_n      (reset_n[OUTPUT]),
    .push       (push),
    .push_data  (word_data),
    .push_tag   (push_tag),
    .push_last  (push_last),
    .push_err   (push_err),
    .push_ready (push_ready),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_last   (out_last),
    .out_tag    (out_tag),
    .out_err    (out_err),
    .out_data   (out_data),
    .stat_tone  (stat_tone)
  );

endmodule
