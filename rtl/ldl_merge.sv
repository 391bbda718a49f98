// ============================================================================
// ldl_merge.sv
// In-order merge of lane factors to the detector
// ============================================================================

module ldl_merge (
  input  logic                  clk,
  input  logic                  rst_n,

  // Order FIFO
  input  logic                  order_valid,
  input  logic [2:0]            order_lane,
  output logic                  order_pop,

  // Lanes
  input  logic [7:0]            out_valid,
  output logic [7:0]            out_ready,
  input  logic [7:0]            out_last,
  input  logic [7:0][15:0]      out_tag,
  input  logic [7:0]            out_err,
  input  logic [7:0][127:0]     out_data,

  // Detector stream
  output logic                  det_valid,
  input  logic                  det_ready,
  output logic [127:0]          det_data,
  output logic                  det_last,
  output logic [15:0]           det_tag,
  output logic                  det_err
);

  localparam int OUTPUT_DEPTH = 4;
  localparam int BEAT_WIDTH   = 146;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  tag;
    logic         err;
    logic         last;
  } beat_t;

  // --------------------------------------------------------------------------
  // Tone sequencing
  // --------------------------------------------------------------------------

  logic       next_valid;
  logic [2:0] next_lane;
  logic       tone_active;
  logic [2:0] tone_lane;
  logic [7:0] lane_transfer;
  logic [7:0] lane_done;
  logic [7:0] transfer_seen;
  logic [7:0] done_seen;
  logic       transfer;
  logic       tone_done;
  logic       tone_load;
  logic       next_taken;

  // Only the lane of the current tone has out_ready, so at most one beat
  // moves in a cycle.
  assign lane_transfer = out_valid & out_ready;
  assign lane_done     = out_valid & out_ready & out_last;

  // A lane's beats reach the tone sequencer one cycle after they move, so
  // that no path runs from one lane's outputs to another lane's ready. Each
  // lane drops its own ready at its last beat (see below), and the next tone
  // starts one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_seen <= '0;
      done_seen     <= '0;
    end else begin
      transfer_seen <= lane_transfer;
      done_seen     <= lane_done;
    end
  end

  assign transfer   = |transfer_seen;
  assign tone_done  = |done_seen;
  assign tone_load  = ~tone_active | tone_done;
  assign next_taken = next_valid & tone_load;

  // The next lane is refilled only when empty, which keeps the lane outputs
  // off the order FIFO pointers and still follows a tone of two beats.
  assign order_pop  = order_valid & ~next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid  <= 1'b0;
      tone_active <= 1'b0;
    end else begin
      next_valid  <= next_valid ? ~next_taken : order_valid;
      tone_active <= tone_load ? next_valid : 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      next_lane <= order_lane;
    end
    if (tone_load) begin
      tone_lane <= next_lane;
    end
  end

  // --------------------------------------------------------------------------
  // Lane ready
  // --------------------------------------------------------------------------

  logic [OUTPUT_DEPTH-1:0] output_valid;
  logic                    stage_valid;
  logic                    capture_valid;
  logic                    asked;
  logic [1:0]              in_flight;
  logic                    space;
  logic                    active_after;
  logic [2:0]              lane_after;

  // out_ready is a register, so a beat asked for now moves at the edge after
  // next and lands in the output slice two edges later, through the lane
  // stage and capture. The check leaves room for the beats in the lane stage
  // and in capture, a beat that may move at this edge and the one asked for,
  // and ignores det_ready to keep the path from the detector short. A beat
  // may move wherever a ready was asked for in the last cycle (asked), since
  // the beats of this cycle are seen only in the next. A tone moves at most
  // two beats in three cycles, and four entries keep that rate.
  assign in_flight = 2'(stage_valid) + 2'(capture_valid) + 2'(asked);
  assign space     = ~output_valid[3'(OUTPUT_DEPTH - 1) - 3'(in_flight)];

  assign active_after = tone_load ? next_valid : 1'b1;
  assign lane_after   = tone_load ? next_lane : tone_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asked     <= 1'b0;
      out_ready <= '0;
    end else begin
      asked     <= space && active_after;
      out_ready <= ((space && active_after) ? 8'(1) << lane_after : 8'd0) & ~lane_done;
    end
  end

  // --------------------------------------------------------------------------
  // Lane stage
  // --------------------------------------------------------------------------

  // Each lane stage is placed beside the out_* pins of its lane and loads in
  // every cycle. Only the stage of the lane that moved a beat is captured.
  beat_t [7:0] stage;
  logic [2:0]  stage_lane;

  assign stage_valid = transfer;

  for (genvar lane = 0; lane < 8; lane++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[lane].data <= out_data[lane];
      stage[lane].tag  <= out_tag[lane];
      stage[lane].err  <= out_err[lane];
      stage[lane].last <= out_last[lane];
    end
  end

  always_ff @(posedge clk) begin
    stage_lane <= tone_lane;
  end

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // Split in two groups of four lanes, so no path spans the lane column
  beat_t [1:0] capture;
  logic        capture_group;

  for (genvar group = 0; group < 2; group++) begin : g_capture
    logic [2:0] lane;

    assign lane = 3'(4 * group) | {1'b0, stage_lane[1:0]};

    always_ff @(posedge clk) begin
      capture[group] <= stage[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_group <= stage_lane[2];
  end

  // --------------------------------------------------------------------------
  // Output slice
  // --------------------------------------------------------------------------

  beat_t output_head;

  ldl_shift_fifo #(
    .WIDTH      (BEAT_WIDTH),
    .DEPTH      (OUTPUT_DEPTH),
    .RESET_BITS (2)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (capture_valid),
    .push_data  (capture[capture_group]),
    .pop        (det_valid & det_ready),
    .valid      (output_valid),
    .head       (output_head),
    .second     ()
  );

  assign det_valid = output_valid[0];
  assign det_data  = output_head.data;
  assign det_tag   = output_head.tag;
  assign det_err   = output_head.err;
  assign det_last  = output_head.last;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A random start state is not held to the checks. The reset stages can
  // start low for a cycle or two while the lanes run on, so the checks start
  // only after four cycles in reset.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (!rst_n && reset_cycles == 3'd3) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ((out_ready & (out_ready - 8'd1)) == 8'd0);
      assert (!(capture_valid && output_valid[OUTPUT_DEPTH-1] && !(det_valid && det_ready)));
    end
  end

endmodule
