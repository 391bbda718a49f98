// ============================================================================
// ldl_distributor.sv
// Input framing, lane routing and staging credits
// ============================================================================

module ldl_distributor (
  input  logic                  clk,
  input  logic                  rst_n,

  // Estimator stream
  input  logic                  est_valid,
  output logic                  est_ready,
  input  logic [255:0]          est_data,
  input  logic                  est_kind,
  input  logic                  est_last,
  input  logic [10:0]           est_rb,
  input  logic [15:0]           est_tag,

  // Control and events
  input  logic                  hold,
  output logic                  tone_event,
  output logic                  dropped_event,

  // Order FIFO
  output logic                  order_push,
  output logic [2:0]            order_lane,
  input  logic                  order_full,

  // Lanes
  output logic [7:0]            lane_valid,
  output logic [7:0]            lane_kind,
  output logic [7:0]            lane_last,
  output logic [7:0][7:0]       lane_rb,
  output logic [7:0][15:0]      lane_tag,
  output logic [7:0][255:0]     lane_data,
  input  logic [7:0]            lane_credit
);

  localparam int SKID_DEPTH = 5;
  localparam int CREDITS    = 12;
  localparam int BEAT_WIDTH = 285;

  typedef struct packed {
    logic         kind;
    logic         last;
    logic [10:0]  rb;
    logic [15:0]  tag;
    logic [255:0] data;
  } beat_t;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  beat_t pin_beat;
  logic  pin_valid;

  always_ff @(posedge clk) begin
    pin_beat.kind <= est_kind;
    pin_beat.last <= est_last;
    pin_beat.rb   <= est_rb;
    pin_beat.tag  <= est_tag;
    pin_beat.data <= est_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= est_valid & est_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // Each entry carries a flag that its beat is the second beat of a tone
  // whose first beat was pushed just before it. Entries leave in push order,
  // so the flag of the second entry tells whether it pairs with the head,
  // without a compare of the two RB numbers on the path to pop.
  logic [SKID_DEPTH-1:0] skid_valid;
  beat_t                 head;
  beat_t                 second;
  logic                  head_pairs;
  logic                  second_pairs;
  logic                  pop;
  beat_t                 pushed;
  logic                  pushed_valid;
  logic                  pin_pairs;

  assign pin_pairs = pushed_valid & pushed.kind & ~pushed.last
                   & pin_beat.kind & pin_beat.last & (pin_beat.rb == pushed.rb);

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      pushed <= pin_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed_valid <= 1'b0;
    end else if (pin_valid) begin
      pushed_valid <= 1'b1;
    end
  end

  ldl_shift_fifo #(
    .WIDTH      (BEAT_WIDTH + 1),
    .DEPTH      (SKID_DEPTH),
    .RESET_BITS (0)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (pin_valid),
    .push_data  ({pin_pairs, pin_beat}),
    .pop        (pop),
    .valid      (skid_valid),
    .head       ({head_pairs, head}),
    .second     ({second_pairs, second})
  );

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // est_ready is decided a cycle ahead without looking at est_valid, so the
  // space check reserves room for the pin beat, a beat taken at this edge and
  // one more at the next.
  logic space;
  logic within_tone;
  logic within_tone_next;

  always_comb begin
    if (pin_valid && est_ready) begin
      space = ~skid_valid[SKID_DEPTH-3];
    end else if (pin_valid || est_ready) begin
      space = ~skid_valid[SKID_DEPTH-2];
    end else begin
      space = ~skid_valid[SKID_DEPTH-1];
    end
  end

  assign within_tone_next = pin_valid ? (pin_beat.kind & ~pin_beat.last) : within_tone;

  // Under HOLD ready is only raised to finish a tone, and never for two
  // cycles in a row, because a beat taken in the cycle before is not yet seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      within_tone <= 1'b0;
      est_ready   <= 1'b0;
    end else begin
      within_tone <= within_tone_next;
      est_ready   <= space & (~hold | (~est_ready & within_tone_next));
    end
  end

  // --------------------------------------------------------------------------
  // Framing and lane selection
  // --------------------------------------------------------------------------

  logic [3:0] credit [8];
  logic [7:0] lane_has_one;
  logic [7:0] lane_has_two;
  logic [2:0] head_lane;
  logic       head_present;
  logic       second_present;
  logic       credit_one;
  logic       credit_two;
  logic       pair_matches;
  logic       second_forward;
  logic       forward;
  logic       drop;
  logic       start_tone;
  logic       start_covariance;

  assign head_lane      = head.rb[2:0];
  assign head_present   = skid_valid[0];
  assign second_present = skid_valid[1];
  assign credit_one     = lane_has_one[head_lane];
  assign credit_two     = lane_has_two[head_lane];
  assign pair_matches   = second_pairs;

  always_comb begin
    forward          = 1'b0;
    drop             = 1'b0;
    start_tone       = 1'b0;
    start_covariance = 1'b0;
    if (second_forward) begin
      forward = 1'b1;
    end else if (head_present) begin
      if (!head.kind) begin
        start_covariance = credit_one;
        forward          = credit_one;
      end else if (head.last) begin
        drop = 1'b1;
      end else if (second_present) begin
        if (pair_matches) begin
          start_tone = credit_two & ~order_full;
          forward    = credit_two & ~order_full;
        end else begin
          drop = 1'b1;
        end
      end
    end
  end

  assign pop        = forward | drop;
  assign order_push = start_tone;
  assign order_lane = head_lane;

  // A tone's second beat follows its first in the next cycle on credits
  // taken for both. The second beat of a broken pair is dropped in the next
  // cycle as a lone second beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_forward <= 1'b0;
      tone_event     <= 1'b0;
      dropped_event  <= 1'b0;
    end else begin
      second_forward <= start_tone;
      tone_event     <= start_tone;
      dropped_event  <= drop;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic [7:0] credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= lane_credit;
    end
  end

  // A credit is taken as its beat leaves the skid buffer, ahead of the
  // dispatch, group and lane stages, so a beat in those stages always has a
  // free staging slot. The credit flags are registered with the counters,
  // so that the head's decision reads one bit of one lane.
  for (genvar lane = 0; lane < 8; lane++) begin : g_credit
    logic [3:0] taken;
    logic [3:0] credit_next;

    always_comb begin
      taken = 4'd0;
      if (head_lane == 3'(lane)) begin
        if (start_tone) begin
          taken = 4'd2;
        end else if (start_covariance) begin
          taken = 4'd1;
        end
      end
    end

    assign credit_next = credit[lane] - taken + {3'd0, credit_return[lane]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[lane]       <= 4'(CREDITS);
        lane_has_one[lane] <= 1'b1;
        lane_has_two[lane] <= 1'b1;
      end else begin
        credit[lane]       <= credit_next;
        lane_has_one[lane] <= credit_next != 4'd0;
        lane_has_two[lane] <= credit_next > 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch stage
  // --------------------------------------------------------------------------

  logic [7:0]   dispatch_valid;
  logic         dispatch_kind;
  logic         dispatch_last;
  logic [7:0]   dispatch_rb;
  logic [15:0]  dispatch_tag;
  logic [255:0] dispatch_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= '0;
    end else begin
      dispatch_valid <= forward ? 8'(1) << head_lane : 8'd0;
    end
  end

  // The second beat carries the tag of the first, which names the tone
  always_ff @(posedge clk) begin
    dispatch_kind <= head.kind;
    dispatch_last <= head.kind & head.last;
    dispatch_rb   <= head.rb[10:3];
    dispatch_data <= head.data;
    if (!second_forward) begin
      dispatch_tag <= head.tag;
    end
  end

  // --------------------------------------------------------------------------
  // Group stage
  // --------------------------------------------------------------------------

  // Lanes 0 to 3 form group 0 and lanes 4 to 7 group 1
  logic [7:0]        group_valid;
  logic [1:0]        group_kind;
  logic [1:0]        group_last;
  logic [1:0][7:0]   group_rb;
  logic [1:0][15:0]  group_tag;
  logic [1:0][255:0] group_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else begin
      group_valid <= dispatch_valid;
    end
  end

  for (genvar group = 0; group < 2; group++) begin : g_group
    always_ff @(posedge clk) begin
      if (|dispatch_valid[4*group +: 4]) begin
        group_kind[group] <= dispatch_kind;
        group_last[group] <= dispatch_last;
        group_rb[group]   <= dispatch_rb;
        group_tag[group]  <= dispatch_tag;
        group_data[group] <= dispatch_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane stage
  // --------------------------------------------------------------------------

  // Each lane stage is placed beside the in_* pins of its lane, so the wire
  // from the group register has a full cycle. The four copies of a group
  // must not be merged, because each is placed at its own lane. The data
  // registers load in every cycle, because a lane reads them only with
  // lane_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= group_valid;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk) begin
      lane_kind[lane] <= group_kind[lane / 4];
      lane_last[lane] <= group_last[lane / 4];
      lane_rb[lane]   <= group_rb[lane / 4];
      lane_tag[lane]  <= group_tag[lane / 4];
      lane_data[lane] <= group_data[lane / 4];
    end
  end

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
      assert (!(pin_valid && skid_valid[SKID_DEPTH-1] && !pop));
      assert (!(order_push && order_full));
      for (int lane = 0; lane < 8; lane++) begin
        assert (credit[lane] <= 4'(CREDITS));
      end
    end
  end

endmodule
