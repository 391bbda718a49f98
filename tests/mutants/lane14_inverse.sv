// ============================================================================
// lane14_inverse.sv
// 1/D written by quotient steps is never read
// ============================================================================

  localparam logic [1:0] TONE_KIND     = 2'd0;
  localparam logic [1:0] QUOTIENT_KIND = 2'd1;

  `include "recurrence_model.svh"

  // ==========================================================================
  // Entries of slot_y that differ in the mutant
  // ==========================================================================

  // The mutant also writes 1/D of a quotient step. Any write of the
  // original rewrites the entry in both.
  logic [15:0] differ = '0;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (inverse_valid && inverse_tag[1:0] == 2'(n / 4) && inverse_tag[5:4] == 2'(n % 4)) begin
`ifdef PLANTED
        // A mutant that writes 1/D of tone steps only
        if (inverse_tag[7:6] != QUOTIENT_KIND) differ[n] <= inverse_tag[7:6] != TONE_KIND;
`else
        differ[n] <= inverse_tag[7:6] == QUOTIENT_KIND;
`endif
      end
    end
  end

  // 1/D goes only to the recurrence, which takes it with issue_valid
  always_comb begin
    assert (!issue_valid || ((u_design.inverse_select | u_design.columns_taken) & differ) == 16'd0);
  end

  // ==========================================================================
  // Tone slots
  // ==========================================================================

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] RUN  = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  // Layers requested and retired against the banks that hold them
  always_comb begin
    assert (u_design.occupied <= 3'd4);
    assert (u_design.allocate == u_design.deliver + u_design.occupied[1:0]);
    for (int i = 0; i < 4; i++) begin
      assert ((u_design.slot_state[2'(u_design.deliver + 2'(i))] != FREE) == (3'(i) < u_design.occupied));
    end
    for (int s = 0; s < 4; s++) begin
      logic [2:0] held;
      held = 3'(u_design.slot_bank_ready[s][0]) + 3'(u_design.slot_bank_ready[s][1])
           + 3'(u_design.layer_target[s][0]) + 3'(u_design.layer_target[s][1]);
      assert (u_design.slot_requested[s] <= 3'd4);
      if (u_design.slot_unloaded[s]) assert (u_design.slot_requested[s] == 3'd0);
      if (u_design.slot_state[s] == LOAD) assert (u_design.slot_requested[s] <= 3'd1);
      assert (u_design.slot_retired[s] <= u_design.slot_requested[s]);
      assert (u_design.slot_requested[s] <= u_design.slot_retired[s] + 3'd2);
      assert (held == u_design.slot_requested[s] - u_design.slot_retired[s]);
      for (int b = 0; b < 2; b++) begin
        assert (!(u_design.layer_target[s][b] && u_design.slot_bank_ready[s][b]));
        if (u_design.slot_bank_ready[s][b]) begin
          assert (u_design.slot_cursor_k[s][b][0] == 1'(b));
          assert (3'(u_design.slot_cursor_k[s][b]) >= u_design.slot_retired[s]);
          assert (3'(u_design.slot_cursor_k[s][b]) < u_design.slot_requested[s]);
        end
        if (u_design.layer_target[s][b]) begin
          assert (3'(b) == ((u_design.slot_requested[s] - 3'd1) & 3'd1));
        end
      end
      if (u_design.slot_state[s] == FREE || u_design.slot_state[s] == DONE) begin
        assert (u_design.slot_bank_ready[s] == 2'd0 && u_design.layer_target[s] == 2'd0);
      end
    end
  end

  // The last step of a tone retires its bank a cycle after its grant, so
  // the tone is finished with no layer held
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (position_valid[0] && position_tag[0] == {TONE_KIND, 2'd3, 2'd3, 2'(s)}) begin
        assert (u_design.granted_last[s][1] && u_design.slot_cursor_j[s][1] == 2'd3 && u_design.slot_cursor_k[s][1] == 2'd3);
        assert (u_design.slot_bank_ready[s][1] && u_design.slot_retired[s] == 3'd3 && u_design.slot_state[s] == RUN);
      end
      for (int p = 1; p < 6; p++) begin
        if (position_valid[p] && position_tag[p] == {TONE_KIND, 2'd3, 2'd3, 2'(s)}) begin
          assert (u_design.slot_retired[s] == 3'd4 && u_design.slot_state[s] == RUN);
          for (int q = 0; q < p; q++) begin
            assert (!(position_valid[q] && position_tag[q] == {TONE_KIND, 2'd3, 2'd3, 2'(s)}));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Factoring
  // ==========================================================================

  localparam logic [3:0] IDLE            = 4'd0;
  localparam logic [3:0] COVARIANCE_LOW  = 4'd1;
  localparam logic [3:0] COVARIANCE_HIGH = 4'd2;
  localparam logic [3:0] QUOTIENTS       = 4'd4;
  localparam logic [3:0] QUOTIENT_WAIT   = 4'd5;
  localparam logic [3:0] PRODUCTS        = 4'd6;
  localparam logic [3:0] PRODUCT_WAIT    = 4'd7;
  localparam logic [3:0] INVERSE         = 4'd10;
  localparam logic [3:0] INVERSE_WAIT    = 4'd11;

  // Quotient steps in flight. Those up to the product_valid stage are the
  // ones that quotients_left still counts.
  logic [7:0] quotient_at;
  logic [2:0] quotients_flying;

  always_comb begin
    quotients_flying = '0;
    for (int p = 0; p < 8; p++) begin
      quotient_at[p] = position_valid[p] && position_tag[p][7:6] == QUOTIENT_KIND;
      if (p < 6) begin
        quotients_flying = quotients_flying + 3'(quotient_at[p]);
      end
    end
  end

  always_comb begin
    if (u_design.sequencer != IDLE) begin
      assert (u_design.workspace == u_design.allocate);
      assert (u_design.slot_state[u_design.workspace] == FREE);
      for (int s = 0; s < 4; s++) begin
        assert (u_design.slot_state[s] != LOAD && u_design.slot_state[s] != RUN);
      end
    end

    for (int p = 0; p < 8; p++) begin
      if (quotient_at[p]) begin
        assert (position_tag[p][1:0] == u_design.workspace && position_tag[p][5:4] == u_design.column);
        assert (u_design.sequencer == QUOTIENTS || u_design.sequencer == QUOTIENT_WAIT || u_design.sequencer == PRODUCTS);
      end
    end
    if (u_design.sequencer == COVARIANCE_LOW || u_design.sequencer == COVARIANCE_HIGH) begin
      assert (u_design.column == 2'd0);
    end
    if (u_design.sequencer >= QUOTIENTS && u_design.sequencer <= PRODUCT_WAIT) begin
      assert (u_design.column != 2'd3);
    end
    if (u_design.sequencer == INVERSE || u_design.sequencer == INVERSE_WAIT) begin
      assert (u_design.column != 2'd3 && u_design.product_column == u_design.column + 2'd1);
      assert (u_design.quotients_left == 2'd3 - u_design.column);
    end
    if (u_design.sequencer == QUOTIENTS) begin
      assert (u_design.product_column > u_design.column);
      assert (3'(u_design.quotients_left) == 3'd4 - 3'(u_design.product_column) + quotients_flying);
    end else if (u_design.sequencer == QUOTIENT_WAIT) begin
      assert (3'(u_design.quotients_left) == quotients_flying);
    end else begin
      assert (quotients_flying == 3'd0);
    end
    if (u_design.sequencer == PRODUCTS && quotient_at[6]) begin
      assert (!u_design.product_phase && u_design.product_row == u_design.column + 2'd1
              && u_design.product_column == u_design.column + 2'd1);
    end
  end

  // An entry that differs and is marked ready belongs to the free slot of
  // the factoring, in a column that its quotient steps have passed
  always_comb begin
`ifndef PLANTED
    for (int n = 0; n < 16; n++) begin
      if (differ[n] && u_design.inverse_flags[n]) begin
        assert (u_design.allocate == 2'(n / 4) && u_design.slot_state[n / 4] == FREE);
        assert (u_design.sequencer == IDLE || u_design.column > 2'(n % 4)
                || (u_design.column == 2'(n % 4) && (u_design.sequencer == QUOTIENT_WAIT
                    || u_design.sequencer == PRODUCTS || u_design.sequencer == PRODUCT_WAIT)));
      end
    end
`endif
  end
