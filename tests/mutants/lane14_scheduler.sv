// ============================================================================
// lane14_scheduler.sv
// Properties of the scheduler against mutant 14
// ============================================================================

// own slot_d

  localparam logic [3:0] IDLE            = 4'd0;
  localparam logic [3:0] COVARIANCE_LOW  = 4'd1;
  localparam logic [3:0] PIVOT_FIX       = 4'd3;
  localparam logic [3:0] QUOTIENTS       = 4'd4;
  localparam logic [3:0] QUOTIENT_WAIT   = 4'd5;
  localparam logic [3:0] PRODUCTS        = 4'd6;
  localparam logic [1:0] FREE            = 2'd0;
  localparam logic [1:0] LOAD            = 2'd1;
  localparam logic [1:0] RUN             = 2'd2;
  localparam logic [1:0] DONE            = 2'd3;

  // Job tag of the factoring product that writes D2 of slot 0
  localparam logic [8:0] FIX_TAG = {1'b1, 2'd2, 4'd2, 2'd0};

  // ==========================================================================
  // Array and output stages as connected in the lane
  // ==========================================================================

  // The multiplier datapath drives nothing below, so only its valid and
  // tag pipeline stays in the model and the result values remain free
  ldl_lane_array #(.LANE_MULTS(1), .TAG(9)) u_array (
    .clk                 (clk),
    .rst_n               (rst_n),
    .op_valid            (gold_op_valid),
    .op_second           (gold_op_second),
    .op_factoring        (gold_op_factoring),
    .target_valid        (gold_target_valid),
    .op_a0               (gold_op_a0),
    .op_b0               (gold_op_b0),
    .op_c0               (gold_op_c0),
    .op_tag0             (gold_op_tag0),
    .op_a1               (gold_op_a1),
    .op_b1               (gold_op_b1),
    .op_c1               (gold_op_c1),
    .op_tag1             (gold_op_tag1),
    .result0_ahead_valid (),
    .result0_ahead_tag   (),
    .result1_ahead_valid (),
    .result1_ahead_tag   (),
    .result0_valid       (),
    .result0             (),
    .result0_overflow    (),
    .result0_tag         (),
    .result1_valid       (),
    .result1             (),
    .result1_overflow    (),
    .result1_tag         ()
  );

  // Only the factor read return of the store stays in the model. The
  // script removes its RAM macros, which have no model here.
  ldl_lane_store u_store (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .covariance_write_low  (gold_covariance_write_low),
    .covariance_write_high (gold_covariance_write_high),
    .covariance_rb         (gold_covariance_rb),
    .covariance_word       (read_data),
    .factor_read           (gold_factor_read),
    .factor_write_low      (gold_factor_write_low),
    .factor_write_high     (gold_factor_write_high),
    .factor_rb             (gold_factor_rb),
    .factor_tag            (gold_factor_tag),
    .factor_write_word     (gold_word_data),
    .factor_valid_slot     (),
    .factor_word           (),
    .query_rb              (head_rb),
    .query_valid           (),
    .query_loaded          (),
    .query_faulty          (),
    .flag_set              (gold_flag_set),
    .flag_rb               (gold_covariance_rb),
    .flag_faulty           (gold_flag_faulty),
    .dbg_req               (1'b0),
    .dbg_store             (2'd0),
    .dbg_rb                (8'd0),
    .dbg_word              (2'd0),
    .dbg_ack               (),
    .dbg_rdata             (),
    .dbg_flags             ()
  );

  // out_ready is made a free input by the script
  logic         out_ready;
  logic         gold_push_ready;
  logic         gate_push_ready;
  logic         gold_out_valid;
  logic         gate_out_valid;
  logic         gold_out_last;
  logic         gate_out_last;
  logic [15:0]  gold_out_tag;
  logic [15:0]  gate_out_tag;
  logic         gold_out_err;
  logic         gate_out_err;
  logic [127:0] gold_out_data;
  logic [127:0] gate_out_data;
  logic         gold_stat_tone;
  logic         gate_stat_tone;

  ldl_lane_output u_gold_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (gold_push),
    .push_data  (gold_word_data),
    .push_tag   (gold_push_tag),
    .push_last  (gold_push_last),
    .push_err   (gold_push_err),
    .push_ready (gold_push_ready),
    .out_valid  (gold_out_valid),
    .out_ready  (out_ready),
    .out_last   (gold_out_last),
    .out_tag    (gold_out_tag),
    .out_err    (gold_out_err),
    .out_data   (gold_out_data),
    .stat_tone  (gold_stat_tone)
  );

  mutant_ldl_lane_output u_gate_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (gate_push),
    .push_data  (gate_word_data),
    .push_tag   (gate_push_tag),
    .push_last  (gate_push_last),
    .push_err   (gate_push_err),
    .push_ready (gate_push_ready),
    .out_valid  (gate_out_valid),
    .out_ready  (out_ready),
    .out_last   (gate_out_last),
    .out_tag    (gate_out_tag),
    .out_err    (gate_out_err),
    .out_data   (gate_out_data),
    .stat_tone  (gate_stat_tone)
  );

  always_comb begin
    assume (result0_ahead_valid == u_array.result0_ahead_valid);
    assume (result0_ahead_tag == u_array.result0_ahead_tag);
    assume (result1_ahead_valid == u_array.result1_ahead_valid);
    assume (result1_ahead_tag == u_array.result1_ahead_tag);
    assume (result0_valid == u_array.result0_valid);
    assume (result0_tag == u_array.result0_tag);
    assume (result1_valid == u_array.result1_valid);
    assume (result1_tag == u_array.result1_tag);
    assume (factor_valid_slot == u_store.factor_valid_slot);
    assume (push_ready == gold_push_ready);
  end

  // ==========================================================================
  // Pivot of every step
  // ==========================================================================

  // A step enters the recurrence with a pivot of 1 to 32767
  always_comb begin
`ifndef BARE
    if (gold_issue_valid) assume (u_gold.pivot_read != 16'd0 && !u_gold.pivot_read[15]);
`endif
  end

  // ==========================================================================
  // Slots and sequencer
  // ==========================================================================

  always_comb begin
    assert (u_gold.occupied <= 3'd4);
    assert (u_gold.allocate == u_gold.deliver + u_gold.occupied[1:0]);
    for (int i = 0; i < 4; i++) begin
      assert ((u_gold.slot_state[2'(u_gold.deliver + 2'(i))] != FREE) == (3'(i) < u_gold.occupied));
    end
    if (u_gold.sequencer != IDLE) begin
      assert (u_gold.slot_state[u_gold.workspace] == FREE);
      for (int s = 0; s < 4; s++) begin
        assert (u_gold.slot_state[s] != LOAD && u_gold.slot_state[s] != RUN);
      end
    end

    // Factor loads in flight, each for its own slot
    for (int s = 0; s < 4; s++) begin
      if (factor_valid_slot[s]) assert (u_gold.slot_state[s] == LOAD && u_gold.slot_factor_wait[s]);
    end
    for (int i = 0; i < 2; i++) begin
      if (u_store.factor_stage[i]) begin
        assert (u_gold.slot_state[u_store.factor_stage_tag[i]] == LOAD && u_gold.slot_factor_wait[u_store.factor_stage_tag[i]]);
        assert (!factor_valid_slot[u_store.factor_stage_tag[i]]);
      end
    end
    if (u_store.factor_stage == 2'b11) assert (u_store.factor_stage_tag[0] != u_store.factor_stage_tag[1]);

    if (u_gold.sequencer == COVARIANCE_LOW) assert (u_gold.covariance_load_low[u_gold.workspace]);
    if (u_gold.sequencer == QUOTIENTS || u_gold.sequencer == QUOTIENT_WAIT) assert (u_gold.column != 2'd3);
    if (u_gold.sequencer == PRODUCTS) begin
      assert (u_gold.column < u_gold.product_column && u_gold.product_column <= u_gold.product_row);
      if (u_gold.product_phase) assert (!u_gold.op_valid);
    end
  end

  // ==========================================================================
  // D2 of slot 0
  // ==========================================================================

  // The mutant sets D2 to 1 in the cycle that the product of S[2][2] reads
  // it, and the product writes D2 four cycles later, before the next read.
  // A difference left by a reset is overwritten by a factor load or a
  // covariance before D2 is read.
  logic differ;
  logic target_read;
  logic stale;
  logic [3:0] flight;

  assign differ = u_gold.slot_d[0][2] != u_gate.slot_d[0][2];
  assign target_read = u_gold.target_valid && u_gold.sequencer == PRODUCTS && u_gold.product_phase
                    && u_gold.product_row == 2'd2 && u_gold.product_column == 2'd2 && u_gold.workspace == 2'd0;
  assign stale = (u_gold.slot_state[0] == FREE
                  || (u_gold.slot_state[0] == LOAD && (u_gold.slot_factor_wait[0] || u_gold.slot_unloaded[0]))
                  || (u_gold.slot_state[0] == DONE && u_gold.slot_unloaded[0]))
              && (u_gold.sequencer == IDLE || u_gold.sequencer == COVARIANCE_LOW || u_gold.workspace != 2'd0);

  assign flight[0] = u_gold.op_valid && u_gold.op_tag0 == FIX_TAG;
  assign flight[1] = u_array.first_valid && u_array.first_tag == FIX_TAG;
  assign flight[2] = u_array.result0_ahead_valid && u_array.result0_ahead_tag == FIX_TAG;
  assign flight[3] = u_gold.pivot_write0[2];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) begin
        if (s != 0 || i != 2) assert (u_gold.slot_d[s][i] == u_gate.slot_d[s][i]);
      end
    end

    if (u_gold.pivot_select[2] && u_gold.sequencer != PIVOT_FIX) begin
      assert (gold_issue_valid || target_read || (u_gold.sequencer == IDLE && u_gold.slot_state[0] == FREE));
    end

    if (differ) begin
      assert (!u_gold.pivot_select[2]);
      difference_in_flight: assert (flight != 4'd0 || stale);
    end

    // Products that follow S[2][2] in its column
    if (flight[0] || flight[1] || flight[2]) begin
      assert (u_gold.sequencer == PRODUCTS && u_gold.workspace == 2'd0 && u_gold.product_row == 2'd3
              && u_gold.column <= 2'd1);
    end
    if (flight[0]) begin
      assert (!u_gold.product_phase && u_gold.product_column == u_gold.column + 2'd1 && !u_array.second_valid);
    end
    if (flight[1]) begin
      assert (u_gold.product_phase && u_gold.product_column == u_gold.column + 2'd1 && !u_array.one_lane.phase);
    end
    if (flight[2]) begin
      assert (!u_gold.product_phase && u_gold.product_column == u_gold.column + 2'd2);
    end
  end

  // ==========================================================================
  // Lane outputs
  // ==========================================================================

  always_comb begin
    if (gold_push || gold_factor_write_low || gold_factor_write_high) assert (gold_word_data == gate_word_data);
    assert (gold_push_ready == gate_push_ready);
    assert (gold_out_valid == gate_out_valid);
    assert (gold_out_last == gate_out_last);
    assert (gold_out_tag == gate_out_tag);
    assert (gold_out_err == gate_out_err);
    assert (gold_stat_tone == gate_stat_tone);
    if (gold_out_valid) assert (gold_out_data == gate_out_data);
    assert (u_gold_output.skid_valid == u_gate_output.skid_valid);
    assert (u_gold_output.skid_last == u_gate_output.skid_last);
    assert (u_gold_output.skid_tag == u_gate_output.skid_tag);
    assert (u_gold_output.skid_err == u_gate_output.skid_err);
    if (u_gold_output.skid_valid) assert (u_gold_output.skid_data == u_gate_output.skid_data);
  end
