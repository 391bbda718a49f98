// ============================================================================
// ldl_lane_scheduler.sv
// Tone contexts, factoring sequencer and issue control
// ============================================================================

module ldl_lane_scheduler #(
  parameter int LANE_MULTS = 2,
  localparam int STEP_TAG  = 7,
  localparam int JOB_TAG   = 9
) (
  input  logic                clk,
  input  logic                rst_n,

  // Staging head and layer reads
  input  logic                head_valid,
  input  logic                head_pair,
  input  logic                head_kind,
  input  logic                head_last,
  input  logic [7:0]          head_rb,
  input  logic [15:0]         head_tag,
  input  logic [11:0]         head_position,
  output logic                take,
  output logic                take_keep,
  output logic                read_valid,
  output logic [11:0]         read_position,
  output logic                read_half,
  output logic                read_last,
  input  logic [127:0]        read_data,

  // Store
  output logic                covariance_write_low,
  output logic                covariance_write_high,
  output logic [7:0]          covariance_rb,
  output logic                factor_read,
  output logic                factor_write_low,
  output logic                factor_write_high,
  output logic [7:0]          factor_rb,
  output logic [1:0]          factor_tag,
  input  logic [3:0]          factor_valid_slot,
  input  logic [255:0]        factor_word,
  input  logic                query_valid,
  input  logic                query_loaded,
  input  logic                query_faulty,
  output logic                flag_set,
  output logic                flag_faulty,

  // Recurrence
  output logic                issue_valid,
  output logic [31:0]         issue_entry,
  output logic [14:0]         issue_pivot,
  output logic [STEP_TAG-1:0] issue_tag,
  input  logic [STEP_TAG-1:0] weight_request_tag,
  output logic [15:0]         weight,
  input  logic                ahead2_valid,
  input  logic [STEP_TAG-1:0] ahead2_tag,
  input  logic                ahead1_valid,
  input  logic [STEP_TAG-1:0] ahead1_tag,
  input  logic                product_valid,
  input  logic [STEP_TAG-1:0] product_tag,
  input  logic [31:0]         product_u,
  input  logic [31:0]         product_q,
  input  logic [14:0]         product_pivot,
  input  logic                product_overflow,
  input  logic                next_valid,
  input  logic [STEP_TAG-1:0] next_tag,
  input  logic [15:0]         next_weight,

  // Multiplier array
  output logic                op_valid,
  output logic                op_second,
  output logic                op_factoring,
  output logic                target_valid,
  output logic [31:0]         op_a0,
  output logic [31:0]         op_b0,
  output logic [31:0]         op_c0,
  output logic [JOB_TAG-1:0]  op_tag0,
  output logic [31:0]         op_a1,
  output logic [31:0]         op_b1,
  output logic [31:0]         op_c1,
  output logic [JOB_TAG-1:0]  op_tag1,
  input  logic                result0_ahead_valid,
  input  logic [JOB_TAG-1:0]  result0_ahead_tag,
  input  logic                result1_ahead_valid,
  input  logic [JOB_TAG-1:0]  result1_ahead_tag,
  input  logic                result0_valid,
  input  logic [31:0]         result0,
  input  logic                result0_overflow,
  input  logic [JOB_TAG-1:0]  result0_tag,
  input  logic                result1_valid,
  input  logic [31:0]         result1,
  input  logic                result1_overflow,
  input  logic [JOB_TAG-1:0]  result1_tag,

  // Factor words towards the output stage and the store
  output logic [127:0]        word_data,
  output logic                push,
  output logic [15:0]         push_tag,
  output logic                push_last,
  output logic                push_err,
  input  logic                push_ready,

  // Status
  output logic                stat_cov,
  output logic                stat_cov_fault,
  output logic                stat_unloaded,
  output logic                stat_faulty,
  output logic                stat_overflow
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  // Slot states
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] RUN  = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  // Job destinations. CARRY is the entry that the next column step reads.
  localparam logic [1:0] VECTOR = 2'd0;
  localparam logic [1:0] LOWER  = 2'd1;
  localparam logic [1:0] PIVOT  = 2'd2;
  localparam logic [1:0] CARRY  = 2'd3;

  // Factoring sequencer
  localparam logic [3:0] IDLE            = 4'd0;
  localparam logic [3:0] COVARIANCE_LOW  = 4'd1;
  localparam logic [3:0] COVARIANCE_HIGH = 4'd2;
  localparam logic [3:0] PIVOT_FIX       = 4'd3;
  localparam logic [3:0] QUOTIENTS       = 4'd4;
  localparam logic [3:0] QUOTIENT_WAIT   = 4'd5;
  localparam logic [3:0] PRODUCTS        = 4'd6;
  localparam logic [3:0] PRODUCT_WAIT    = 4'd7;
  localparam logic [3:0] STORE_LOW       = 4'd8;
  localparam logic [3:0] STORE_HIGH      = 4'd9;

  // Step tag {factoring, j, k or s, slot} and job tag {factoring, kind, index, slot}
  function automatic logic [STEP_TAG-1:0] step_tag(logic factoring, logic [1:0] column, logic [1:0] row, logic [1:0] slot);
    return {factoring, column, row, slot};
  endfunction

  function automatic logic [JOB_TAG-1:0] job_tag(logic factoring, logic [1:0] kind, logic [3:0] index, logic [1:0] slot);
    return {factoring, kind, index, slot};
  endfunction

  // Position of Lb[r][j] among Lb10, Lb20, Lb30, Lb21, Lb31, Lb32
  function automatic logic [2:0] lower_index(logic [1:0] row, logic [1:0] column);
    case (column)
      2'd0:    return 3'(row) - 3'd1;
      2'd1:    return 3'(row) + 3'd1;
      default: return 3'd5;
    endcase
  endfunction

  // Round-robin choice among requests, starting at the pointer, as a
  // one-hot grant
  function automatic logic [3:0] grant_of(logic [3:0] requests, logic [1:0] pointer);
    logic [3:0] grant;
    grant = '0;
    for (int i = 3; i >= 0; i--) begin
      if (requests[2'(pointer + 2'(i))]) begin
        grant = 4'd1 << 2'(pointer + 2'(i));
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] slot_of(logic [3:0] grant);
    return {grant[3] | grant[2], grant[3] | grant[1]};
  endfunction

  // ==========================================================================
  // Slot registers
  // ==========================================================================

  // slot_v is the update vector w. The layers of a tone stay in the staging
  // buffer until their update starts.
  logic [3:0][1:0]       slot_state;
  logic [3:0]            slot_factor_wait;
  logic [3:0]            slot_layer_request;
  logic [3:0][11:0]      slot_position;
  logic [3:0][1:0]       slot_k;
  logic [3:0][1:0]       slot_j;
  logic [3:0]            slot_last_issued;
  logic [3:0]            slot_leaf;
  logic [3:0][1:0]       slot_leaf_k;
  logic [3:0]            slot_critical;
  logic [3:0][1:0]       slot_remaining;
  logic [3:0][1:0]       slot_row;
  logic [3:0][1:0]       slot_step_k;
  logic [3:0][1:0]       slot_step_j;
  logic [3:0]            slot_held;
  logic [3:0]            slot_unloaded;
  logic [3:0]            slot_faulty;
  logic [3:0]            slot_overflow;

  logic [3:0][15:0]      slot_tag;
  logic [3:0][3:0][15:0] slot_d;
  logic [3:0][5:0][31:0] slot_l;
  logic [3:0][3:0][31:0] slot_v;
  logic [3:0][31:0]      slot_leaf_entry;
  logic [3:0][15:0]      slot_t;
  logic [3:0][15:0]      slot_leaf_t;
  logic [3:0][31:0]      slot_u;
  logic [3:0][31:0]      slot_q;

  logic [1:0]  allocate;
  logic [1:0]  deliver;
  logic [2:0]  occupied;
  logic        second;
  logic        beat_pending;
  logic [1:0]  beat_slot;
  logic [1:0]  step_pointer;
  logic [1:0]  op_pointer;

  logic [3:0]  sequencer;
  logic [1:0]  workspace;
  logic [7:0]  factor_address;
  logic [11:0] covariance_position;
  logic        fault;
  logic [1:0]  column;
  logic [1:0]  product_row;
  logic [1:0]  product_column;
  logic        product_phase;
  logic [1:0]  quotients_left;
  logic [2:0]  products_left;
  logic        pivot_invalid;

  // Flat views for the AND-OR loops, which index them by loop variables
  logic [255:0] pivots;
  logic [767:0] lowers;
  logic [511:0] vectors;

  assign pivots = slot_d;
  assign lowers = slot_l;
  assign vectors = slot_v;

  // Registered selects of the read ports, one bit for each source, in the
  // order of the flat views
  logic [15:0] entry_select;
  logic [3:0]  leaf_select;
  logic        quotient_entry;
  logic [15:0] pivot_select;
  logic [23:0] lower_select;
  logic [15:0] vector_select;
  logic [3:0]  operand_select;
  logic [7:0]  word_select;
  logic        word_store;

  // ==========================================================================
  // Staging head
  // ==========================================================================

  logic [3:0] computing;
  logic       start_tone;
  logic       start_covariance;
  logic       load_beat;
  logic       drop_beat;

  for (genvar s = 0; s < 4; s++) begin : busy
    assign computing[s] = slot_state[s] == LOAD || slot_state[s] == RUN;
  end

  assign start_tone = head_valid && head_kind && !head_last && head_pair && !beat_pending
                   && sequencer == IDLE && occupied != 3'd4 && query_valid;
  assign load_beat = head_valid && beat_pending;
  assign drop_beat = head_valid && head_kind && head_last && !beat_pending;
  assign start_covariance = head_valid && !head_kind && !beat_pending && sequencer == IDLE
                         && computing == 4'd0 && occupied != 3'd4;
  assign take = start_tone | load_beat | drop_beat | start_covariance;

  // A beat stays in the staging buffer while its layers or words are to be read
  assign take_keep = (start_tone && query_loaded) || (load_beat && !slot_unloaded[beat_slot]) || start_covariance;

  assign covariance_write_low = sequencer == COVARIANCE_LOW;
  assign covariance_write_high = sequencer == COVARIANCE_HIGH;
  assign covariance_rb = factor_address;
  assign factor_read = start_tone & query_loaded;
  assign factor_write_low = sequencer == STORE_LOW;
  assign factor_write_high = sequencer == STORE_HIGH;
  assign factor_rb = (factor_write_low || factor_write_high) ? factor_address : head_rb;
  assign factor_tag = allocate;
  assign flag_set = sequencer == STORE_HIGH;
  assign flag_faulty = fault;

  // ==========================================================================
  // Layer reads
  // ==========================================================================

  // The layer of the next update is read while the last result of the
  // update is in the array's last stage, so w is replaced in the cycle that
  // result is written. A tone start reads layer 0 in a cycle without that.
  logic [3:0]  layer_target;
  logic [3:0]  layer_target_next;
  logic        layer_advance;
  logic [1:0]  layer_advance_slot;
  logic [1:0]  layer_index;
  logic [11:0] advance_position;
  logic        layer_start;
  logic [1:0]  layer_start_slot;

  assign layer_advance_slot = result0_ahead_tag[1:0];
  assign layer_advance = result0_ahead_valid && !result0_ahead_tag[8] && result0_ahead_tag[7:6] == CARRY
                      && result0_ahead_tag[3:2] == 2'd3 && result0_ahead_tag[5:4] != 2'd3;
  assign layer_index = result0_ahead_tag[5:4] + 2'd1;
  assign advance_position = slot_position[layer_advance_slot];
  assign layer_start = !layer_advance && slot_layer_request != 4'd0;

  always_comb begin
    layer_start_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_layer_request[s]) begin
        layer_start_slot = 2'(s);
      end
    end
  end

  always_comb begin
    read_valid = 1'b1;
    read_half = 1'b0;
    read_last = 1'b0;
    if (layer_advance) begin
      read_position = layer_index[1] ? {advance_position[10:0], advance_position[11]} : advance_position;
      read_half = layer_index[0];
      read_last = layer_index[0];
    end else if (layer_start) begin
      read_position = slot_position[layer_start_slot];
    end else if (sequencer == COVARIANCE_LOW) begin
      read_position = covariance_position;
      read_half = 1'b1;
      read_last = 1'b1;
    end else begin
      read_valid = start_covariance;
      read_position = head_position;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : layer_slot
    assign layer_target_next[s] = (layer_advance && layer_advance_slot == 2'(s))
                               || (layer_start && layer_start_slot == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_target <= '0;
    end else begin
      layer_target <= layer_target_next;
    end
  end

  // ==========================================================================
  // Step grant
  // ==========================================================================

  // Steps are granted one cycle before they enter the recurrence, where the
  // entry and the pivot are read with the registered selects. The selects
  // are decoded for every slot and the one-hot grant picks one. A slot runs
  // the steps j = 0 to 2 of each update in order and leaves the step j = 3,
  // which feeds no row operation, for a free cycle before the step j = 1 of
  // the next update. With one multiplier a row operation holds the array
  // for two cycles, so two main steps are never granted back to back.
  logic [3:0]  carry;
  logic [3:0]  main_ready;
  logic [3:0]  leaf_ready;
  logic        main_issue;
  logic        leaf_issue;
  logic        quotient_issue;
  logic        short_step_last;
  logic [3:0]  main_grant;
  logic [3:0]  leaf_grant;

  for (genvar s = 0; s < 4; s++) begin : ready
    assign main_ready[s] = slot_state[s] == RUN && !slot_last_issued[s] && slot_remaining[s] == 2'd0
                        && (!slot_critical[s] || carry[s])
                        && !(slot_leaf[s] && slot_j[s] != 2'd0)
                        && !(LANE_MULTS == 1 && short_step_last);
    assign leaf_ready[s] = slot_state[s] == RUN && slot_leaf[s];
  end

  assign main_issue = main_ready != 4'd0;
  assign leaf_issue = !main_issue && leaf_ready != 4'd0;
  assign main_grant = grant_of(main_ready, step_pointer);
  assign leaf_grant = main_issue ? 4'd0 : grant_of(leaf_ready, step_pointer);
  assign quotient_issue = sequencer == QUOTIENTS;

  logic                step_valid_next;
  logic [STEP_TAG-1:0] step_tag_next;
  logic [15:0]         entry_select_next;
  logic [3:0]          leaf_select_next;
  logic [15:0]         step_pivot_next;

  always_comb begin
    step_valid_next = main_issue | leaf_issue | quotient_issue;
    step_tag_next = quotient_issue ? step_tag(1'b1, column, product_column, workspace) : '0;
    for (int s = 0; s < 4; s++) begin
      step_tag_next = step_tag_next
                    | (step_tag(1'b0, slot_j[s], slot_k[s], 2'(s)) & {STEP_TAG{main_grant[s]}})
                    | (step_tag(1'b0, 2'd3, slot_leaf_k[s], 2'(s)) & {STEP_TAG{leaf_grant[s]}});
      for (int i = 0; i < 4; i++) begin
        entry_select_next[4*s+i] = main_grant[s] && slot_j[s] == 2'(i);
        step_pivot_next[4*s+i] = (main_grant[s] && slot_j[s] == 2'(i)) || (leaf_grant[s] && i == 3)
                              || (quotient_issue && workspace == 2'(s) && column == 2'(i));
      end
    end
    leaf_select_next = leaf_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= step_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag <= step_tag_next;
    entry_select <= entry_select_next;
    leaf_select <= leaf_select_next;
    quotient_entry <= quotient_issue;
  end

  // ==========================================================================
  // Array grant
  // ==========================================================================

  // The row operation r = j + 1 carries the next column's entry. It is
  // granted while its step is one stage ahead of Q and U, and reads its
  // operands in the cycle Q and U leave the recurrence, taking them from
  // there. A factoring product reads S[r][c] in one cycle and its operands
  // in the next.
  logic        critical;
  logic        array_free;
  logic [3:0]  row_ready;
  logic        row_issue;
  logic        product_target;
  logic        product_issue;
  logic [3:0]  row_grant;

  assign critical = ahead1_valid && !ahead1_tag[6] && ahead1_tag[5:4] != 2'd3;

  // With one multiplier an operation also takes the next cycle
  if (LANE_MULTS == 1) begin : one_lane
    logic critical_next;

    assign critical_next = ahead2_valid && !ahead2_tag[6] && ahead2_tag[5:4] != 2'd3;
    assign array_free = !critical && !critical_next && !op_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        short_step_last <= 1'b0;
      end else begin
        short_step_last <= main_issue;
      end
    end
  end else begin : two_lanes
    assign array_free = !critical;
    assign short_step_last = 1'b0;
  end

  logic [3:0][2:0] row_position;

  for (genvar s = 0; s < 4; s++) begin : row_request
    assign row_ready[s] = slot_state[s] == RUN && slot_held[s] && slot_remaining[s] != 2'd0;
    assign row_position[s] = lower_index(slot_row[s], slot_step_j[s]);
  end

  assign row_issue = array_free && row_ready != 4'd0;
  assign row_grant = array_free ? grant_of(row_ready, op_pointer) : 4'd0;
  assign product_target = sequencer == PRODUCTS && !product_phase;
  assign product_issue = sequencer == PRODUCTS && product_phase;

  logic               op_valid_next;
  logic               op_factoring_next;
  logic [JOB_TAG-1:0] op_tag0_next;
  logic [JOB_TAG-1:0] op_tag1_next;
  logic [23:0]        lower_select_next;
  logic [15:0]        vector_select_next;
  logic [3:0]         operand_select_next;
  logic [15:0]        target_pivot_next;

  // Job 0 updates w (or S in factoring), job 1 updates Lb. The quotient
  // steps of factoring read Lb[s][j] through the lower port too. For tone
  // operations the selects and tags of every slot are decoded in parallel
  // with the arbitration.
  logic [1:0] critical_slot;
  logic [1:0] critical_k;
  logic [1:0] critical_column;
  logic [1:0] critical_row;

  assign critical_slot = ahead1_tag[1:0];
  assign critical_k = ahead1_tag[3:2];
  assign critical_column = ahead1_tag[5:4];
  assign critical_row = ahead1_tag[5:4] + 2'd1;

  always_comb begin
    op_valid_next = 1'b0;
    op_factoring_next = 1'b0;
    op_tag0_next = '0;
    op_tag1_next = '0;
    lower_select_next = '0;
    vector_select_next = '0;
    operand_select_next = '0;
    target_pivot_next = '0;
    if (quotient_issue) begin
      lower_select_next[6*workspace+lower_index(product_column, column)] = 1'b1;
    end else if (product_target) begin
      if (product_row == product_column) begin
        target_pivot_next[4*workspace+product_row] = 1'b1;
      end else begin
        lower_select_next[6*workspace+lower_index(product_row, product_column)] = 1'b1;
      end
    end else if (product_issue) begin
      op_valid_next = 1'b1;
      op_factoring_next = 1'b1;
      lower_select_next[6*workspace+lower_index(product_row, column)] = 1'b1;
      operand_select_next[product_column] = 1'b1;
      if (product_row == product_column) begin
        op_tag0_next = job_tag(1'b1, PIVOT, {2'd0, product_row}, workspace);
      end else begin
        op_tag0_next = job_tag(1'b1, LOWER, {1'b0, lower_index(product_row, product_column)}, workspace);
      end
    end else if (critical) begin
      op_valid_next = 1'b1;
      op_tag0_next = job_tag(1'b0, CARRY, {critical_k, critical_row}, critical_slot);
      op_tag1_next = job_tag(1'b0, LOWER, {1'b0, lower_index(critical_row, critical_column)}, critical_slot);
      lower_select_next[6*critical_slot+lower_index(critical_row, critical_column)] = 1'b1;
      vector_select_next[4*critical_slot+critical_row] = 1'b1;
    end else begin
      op_valid_next = row_issue;
      operand_select_next = row_grant;
      for (int s = 0; s < 4; s++) begin
        op_tag0_next = op_tag0_next | (job_tag(1'b0, VECTOR, {slot_step_k[s], slot_row[s]}, 2'(s)) & {JOB_TAG{row_grant[s]}});
        op_tag1_next = op_tag1_next | (job_tag(1'b0, LOWER, {1'b0, row_position[s]}, 2'(s)) & {JOB_TAG{row_grant[s]}});
        for (int i = 0; i < 6; i++) begin
          lower_select_next[6*s+i] = row_grant[s] && row_position[s] == 3'(i);
        end
        for (int i = 0; i < 4; i++) begin
          vector_select_next[4*s+i] = row_grant[s] && slot_row[s] == 2'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      target_valid <= 1'b0;
    end else begin
      op_valid <= op_valid_next;
      target_valid <= product_target;
    end
  end

  logic operand_direct;

  always_ff @(posedge clk) begin
    operand_direct <= critical;
    op_second <= !op_factoring_next;
    op_factoring <= op_factoring_next;
    op_tag0 <= op_tag0_next;
    op_tag1 <= op_tag1_next;
    lower_select <= lower_select_next;
    vector_select <= vector_select_next;
    operand_select <= operand_select_next;
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  logic [31:0] entry_read;
  logic [31:0] lower_read;
  logic [31:0] vector_read;
  logic [31:0] q_read;
  logic [31:0] u_read;
  logic [15:0] pivot_read;

  always_comb begin
    entry_read = '0;
    lower_read = '0;
    vector_read = '0;
    q_read = '0;
    u_read = '0;
    pivot_read = '0;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) begin
        entry_read = entry_read | (vectors[32*(4*s+i) +: 32] & {32{entry_select[4*s+i]}});
        vector_read = vector_read | (vectors[32*(4*s+i) +: 32] & {32{vector_select[4*s+i]}});
        pivot_read = pivot_read | (pivots[16*(4*s+i) +: 16] & {16{pivot_select[4*s+i]}});
      end
      for (int i = 0; i < 6; i++) begin
        lower_read = lower_read | (lowers[32*(6*s+i) +: 32] & {32{lower_select[6*s+i]}});
      end
      entry_read = entry_read | (slot_leaf_entry[s] & {32{leaf_select[s]}});
      q_read = q_read | (slot_q[s] & {32{operand_select[s]}});
      u_read = u_read | (slot_u[s] & {32{operand_select[s]}});
    end
  end

  assign issue_entry = entry_read | (lower_read & {32{quotient_entry}});
  assign issue_pivot = pivot_read[14:0];

  assign op_a0 = lower_read;
  assign op_b0 = q_read | (product_q & {32{operand_direct}});
  assign op_c0 = target_valid ? (lower_read | {16'd0, pivot_read}) : vector_read;
  assign op_a1 = vector_read;
  assign op_b1 = u_read | (product_u & {32{operand_direct}});
  assign op_c1 = lower_read;

  // The weight joins at the second stage. T' of the previous column has
  // been written back by then, so it is read from the slot.
  always_comb begin
    if (weight_request_tag[6]) begin
      weight = 16'd0;
    end else if (weight_request_tag[5:4] == 2'd0) begin
      weight = 16'h8000;
    end else if (weight_request_tag[5:4] == 2'd3) begin
      weight = slot_leaf_t[weight_request_tag[1:0]];
    end else begin
      weight = slot_t[weight_request_tag[1:0]];
    end
  end

  // ==========================================================================
  // Write enables
  // ==========================================================================

  // Decoded from the tags one stage ahead of the data and registered
  logic [3:0]  advance;
  logic [15:0] vector_write;
  logic [3:0]  quotient_write;
  logic [23:0] lower_write0;
  logic [23:0] lower_write1;
  logic [15:0] pivot_write0;
  logic [15:0] pivot_write_step;
  logic [3:0]  operand_write;
  logic [3:0]  covariance_load_low;
  logic [3:0]  covariance_load_high;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic tone0;
      logic factoring0;
      tone0 = result0_ahead_valid && !result0_ahead_tag[8] && result0_ahead_tag[1:0] == 2'(s);
      factoring0 = result0_ahead_valid && result0_ahead_tag[8] && result0_ahead_tag[1:0] == 2'(s);
      carry[s] <= tone0 && result0_ahead_tag[7:6] == CARRY;
      advance[s] <= tone0 && result0_ahead_tag[7:6] == CARRY && result0_ahead_tag[3:2] == 2'd3;
      for (int i = 0; i < 4; i++) begin
        vector_write[4*s+i] <= tone0 && result0_ahead_tag[3:2] == 2'(i)
                           && !(result0_ahead_tag[7:6] == CARRY && i == 3);
        pivot_write0[4*s+i] <= factoring0 && result0_ahead_tag[7:6] == PIVOT && result0_ahead_tag[3:2] == 2'(i);
        pivot_write_step[4*s+i] <= ahead1_valid && !ahead1_tag[6] && ahead1_tag[1:0] == 2'(s) && ahead1_tag[5:4] == 2'(i);
      end
      for (int i = 0; i < 6; i++) begin
        lower_write0[6*s+i] <= factoring0 && result0_ahead_tag[7:6] == LOWER && result0_ahead_tag[4:2] == 3'(i);
        lower_write1[6*s+i] <= result1_ahead_valid && result1_ahead_tag[1:0] == 2'(s) && result1_ahead_tag[4:2] == 3'(i);
      end
      // Q and U of a step j = 3 return after the next step has been granted.
      // In factoring the registers of Q hold q[s], as no tone is running.
      quotient_write[s] <= ahead1_valid && ahead1_tag[6] && ahead1_tag[3:2] == 2'(s);
      operand_write[s] <= ahead1_valid && !ahead1_tag[6] && ahead1_tag[1:0] == 2'(s)
                       && ahead1_tag[5:2] == {slot_step_j[s], slot_step_k[s]};
      covariance_load_low[s] <= start_covariance && allocate == 2'(s);
      covariance_load_high[s] <= sequencer == COVARIANCE_LOW && workspace == 2'(s);
    end
  end

  // A pivot of zero or below is replaced by 1 and marks the covariance faulty
  logic [15:0] pivot_fix;

  assign pivot_invalid = pivot_read[15] || pivot_read == 16'd0;

  for (genvar s = 0; s < 4; s++) begin : fixing
    for (genvar i = 0; i < 4; i++) begin : entry
      assign pivot_fix[4*s+i] = sequencer == PIVOT_FIX && pivot_invalid && pivot_select[4*s+i];
    end
  end

  // ==========================================================================
  // Slot data
  // ==========================================================================

  // The sources of each register never coincide. Each next value is an
  // AND-OR of the sources and the held value.
  logic [511:0] vector_next;
  logic [767:0] lower_next;
  logic [255:0] pivot_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) begin
        vector_next[32*(4*s+i) +: 32] = (read_data[32*i +: 32] & {32{layer_target[s]}})
                                      | (result0 & {32{vector_write[4*s+i]}})
                                      | (vectors[32*(4*s+i) +: 32] & {32{!(layer_target[s] || vector_write[4*s+i])}});
      end
      for (int i = 0; i < 6; i++) begin
        logic covariance;
        logic [31:0] covariance_entry;
        covariance = (i < 2) ? covariance_load_low[s] : covariance_load_high[s];
        covariance_entry = read_data[32*((i+2)%4) +: 32];
        lower_next[32*(6*s+i) +: 32] = (factor_word[64+32*i +: 32] & {32{factor_valid_slot[s]}})
                                     | (covariance_entry & {32{covariance}})
                                     | (result0 & {32{lower_write0[6*s+i]}})
                                     | (result1 & {32{lower_write1[6*s+i]}})
                                     | (lowers[32*(6*s+i) +: 32] & {32{!(factor_valid_slot[s] || covariance || lower_write0[6*s+i]
                                                                        || lower_write1[6*s+i])}});
      end
      for (int i = 0; i < 4; i++) begin
        pivot_next[16*(4*s+i) +: 16] = (factor_word[16*i +: 16] & {16{factor_valid_slot[s]}})
                                     | (read_data[16*i +: 16] & {16{covariance_load_low[s]}})
                                     | (result0[15:0] & {16{pivot_write0[4*s+i]}})
                                     | ({1'b0, product_pivot} & {16{pivot_write_step[4*s+i]}})
                                     | {15'd0, pivot_fix[4*s+i]}
                                     | (pivots[16*(4*s+i) +: 16] & {16{!(factor_valid_slot[s] || covariance_load_low[s]
                                                                        || pivot_write0[4*s+i] || pivot_write_step[4*s+i]
                                                                        || pivot_fix[4*s+i])}});
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_v <= vector_next;
    slot_l <= lower_next;
    slot_d <= pivot_next;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      // The entry of the deferred step j = 3 is the last result of its update
      if (advance[s]) begin
        slot_leaf_entry[s] <= result0;
      end

      if (operand_write[s]) begin
        slot_u[s] <= product_u;
      end
      if (operand_write[s] || quotient_write[s]) begin
        slot_q[s] <= product_q;
      end

      // T' of column 2 belongs to the deferred step j = 3
      if (next_valid && !next_tag[6] && next_tag[1:0] == 2'(s)) begin
        if (next_tag[5:4] == 2'd2) begin
          slot_leaf_t[s] <= next_weight;
        end else if (next_tag[5:4] != 2'd3) begin
          slot_t[s] <= next_weight;
        end
      end
    end
  end

  // ==========================================================================
  // Slot control
  // ==========================================================================

  logic [3:0] finish;
  logic       finish_overflow;
  logic       release_tone;

  for (genvar s = 0; s < 4; s++) begin : finishing
    assign finish[s] = product_valid && !product_tag[6] && product_tag[1:0] == 2'(s)
                    && product_tag[5:2] == 4'hF;
  end

  assign finish_overflow = product_overflow | slot_overflow[product_tag[1:0]];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        slot_state[s] <= FREE;
        slot_layer_request[s] <= 1'b0;
      end else begin
        case (slot_state[s])
          FREE: begin
            if (start_tone && allocate == 2'(s)) begin
              slot_state[s] <= LOAD;
            end
          end
          LOAD: begin
            if (!slot_factor_wait[s] && !(beat_pending && beat_slot == 2'(s))
                && !slot_layer_request[s] && !layer_target[s]) begin
              slot_state[s] <= slot_unloaded[s] ? DONE : RUN;
            end
          end
          RUN: begin
            if (finish[s]) begin
              slot_state[s] <= DONE;
            end
          end
          default: begin
            if (release_tone && deliver == 2'(s)) begin
              slot_state[s] <= FREE;
            end
          end
        endcase
        if (start_tone && allocate == 2'(s)) begin
          slot_layer_request[s] <= query_loaded;
        end else if (layer_start && layer_start_slot == 2'(s)) begin
          slot_layer_request[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (start_tone && allocate == 2'(s)) begin
        slot_tag[s] <= head_tag;
        slot_position[s] <= head_position;
        slot_factor_wait[s] <= query_loaded;
        slot_unloaded[s] <= !query_loaded;
        slot_faulty[s] <= query_faulty;
        slot_overflow[s] <= 1'b0;
        slot_k[s] <= 2'd0;
        slot_j[s] <= 2'd0;
        slot_last_issued[s] <= 1'b0;
        slot_leaf[s] <= 1'b0;
        slot_critical[s] <= 1'b0;
        slot_remaining[s] <= 2'd0;
        slot_held[s] <= 1'b0;
      end

      if (factor_valid_slot[s]) begin
        slot_factor_wait[s] <= 1'b0;
      end

      // Step grant: row operations r = j+1 to 3, of which r >= j+2 wait for
      // the array. The next step needs only the result of r = j+1 and the
      // grant of the others, which then return before the next step's own
      // row operations read them.
      if (main_grant[s]) begin
        if (slot_j[s] == 2'd2) begin
          slot_k[s] <= slot_k[s] + 2'd1;
          slot_j[s] <= 2'd0;
          slot_last_issued[s] <= slot_k[s] == 2'd3;
        end else begin
          slot_j[s] <= slot_j[s] + 2'd1;
        end
        slot_step_k[s] <= slot_k[s];
        slot_step_j[s] <= slot_j[s];
        slot_remaining[s] <= (slot_j[s] < 2'd2) ? 2'd2 - slot_j[s] : 2'd0;
        slot_row[s] <= slot_j[s] + 2'd2;
        slot_held[s] <= 1'b0;
      end

      if (main_grant[s]) begin
        slot_critical[s] <= 1'b1;
      end else if (carry[s]) begin
        slot_critical[s] <= 1'b0;
      end

      // The row operation r = 3 of step j = 2 completes the entry of step j = 3
      if (advance[s]) begin
        slot_leaf[s] <= 1'b1;
        slot_leaf_k[s] <= result0_tag[5:4];
      end else if (leaf_grant[s]) begin
        slot_leaf[s] <= 1'b0;
      end

      if (operand_write[s]) begin
        slot_held[s] <= 1'b1;
      end

      if (product_valid && !product_tag[6] && product_tag[1:0] == 2'(s) && product_overflow) begin
        slot_overflow[s] <= 1'b1;
      end

      if (row_grant[s]) begin
        slot_remaining[s] <= slot_remaining[s] - 2'd1;
        slot_row[s] <= slot_row[s] + 2'd1;
      end

      if (result0_valid && !result0_tag[8] && result0_tag[1:0] == 2'(s) && result0_overflow) begin
        slot_overflow[s] <= 1'b1;
      end

      if (result1_valid && result1_tag[1:0] == 2'(s) && result1_overflow) begin
        slot_overflow[s] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Tone order and arbitration state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate <= '0;
      deliver <= '0;
      occupied <= '0;
      second <= 1'b0;
      beat_pending <= 1'b0;
      beat_slot <= '0;
      step_pointer <= '0;
      op_pointer <= '0;
    end else begin
      if (start_tone) begin
        allocate <= allocate + 2'd1;
        beat_slot <= allocate;
      end
      if (push) begin
        second <= !second;
      end
      if (release_tone) begin
        deliver <= deliver + 2'd1;
      end
      occupied <= occupied + 3'(start_tone) - 3'(release_tone);
      if (start_tone) begin
        beat_pending <= 1'b1;
      end else if (load_beat) begin
        beat_pending <= 1'b0;
      end
      if (main_issue || leaf_issue) begin
        step_pointer <= slot_of(main_grant | leaf_grant) + 2'd1;
      end
      if (row_issue) begin
        op_pointer <= slot_of(row_grant) + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Factoring sequencer
  // ==========================================================================

  logic [2:0]      column_products;
  logic [15:0]     fix_pivot_next;

  always_comb begin
    case (column)
      2'd0:    column_products = 3'd6;
      2'd1:    column_products = 3'd3;
      default: column_products = 3'd1;
    endcase
  end

  // The pivot of the next column is selected one cycle ahead of its check
  always_comb begin
    fix_pivot_next = '0;
    if (sequencer == COVARIANCE_HIGH) begin
      fix_pivot_next[4*workspace] = 1'b1;
    end else if (sequencer == PRODUCT_WAIT && products_left == 3'd0) begin
      fix_pivot_next[4*workspace+column+1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    pivot_select <= step_pivot_next | target_pivot_next | fix_pivot_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencer <= IDLE;
    end else begin
      case (sequencer)
        IDLE: begin
          if (start_covariance) begin
            sequencer <= COVARIANCE_LOW;
          end
        end
        COVARIANCE_LOW: begin
          sequencer <= COVARIANCE_HIGH;
        end
        COVARIANCE_HIGH: begin
          sequencer <= PIVOT_FIX;
        end
        PIVOT_FIX: begin
          sequencer <= (column == 2'd3) ? STORE_LOW : QUOTIENTS;
        end
        QUOTIENTS: begin
          if (product_column == 2'd3) begin
            sequencer <= QUOTIENT_WAIT;
          end
        end
        QUOTIENT_WAIT: begin
          if (quotients_left == 2'd0) begin
            sequencer <= PRODUCTS;
          end
        end
        PRODUCTS: begin
          if (product_issue && product_row == 2'd3 && product_column == 2'd3) begin
            sequencer <= PRODUCT_WAIT;
          end
        end
        PRODUCT_WAIT: begin
          if (products_left == 3'd0) begin
            sequencer <= PIVOT_FIX;
          end
        end
        STORE_LOW: begin
          sequencer <= STORE_HIGH;
        end
        default: begin
          sequencer <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (sequencer)
      IDLE: begin
        workspace <= allocate;
        factor_address <= head_rb;
        covariance_position <= head_position;
        fault <= 1'b0;
        column <= 2'd0;
      end
      PIVOT_FIX: begin
        if (pivot_invalid) begin
          fault <= 1'b1;
        end
        product_column <= column + 2'd1;
        quotients_left <= 2'd3 - column;
      end
      QUOTIENTS: begin
        product_column <= product_column + 2'd1;
      end
      QUOTIENT_WAIT: begin
        product_row <= column + 2'd1;
        product_column <= column + 2'd1;
        product_phase <= 1'b0;
        products_left <= column_products;
      end
      PRODUCTS: begin
        product_phase <= !product_phase;
        if (product_issue) begin
          if (product_column == product_row) begin
            product_row <= product_row + 2'd1;
            product_column <= column + 2'd1;
          end else begin
            product_column <= product_column + 2'd1;
          end
        end
      end
      PRODUCT_WAIT: begin
        if (products_left == 3'd0) begin
          column <= column + 2'd1;
        end
      end
      default: begin
      end
    endcase

    if (product_valid && product_tag[6]) begin
      quotients_left <= quotients_left - 2'd1;
      if (product_overflow) begin
        fault <= 1'b1;
      end
    end

    if (result0_valid && result0_tag[8]) begin
      products_left <= products_left - 3'd1;
      if (result0_overflow) begin
        fault <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output and status
  // ==========================================================================

  // One 128-bit word port serves the output beats and the two factor
  // writes of factoring. Its select is registered, and it selects nothing
  // for an unloaded tone, whose factor is sent as zero.
  logic [7:0]      word_select_next;
  logic            word_store_next;
  logic            tone_ready;
  logic [1:0]      deliver_next;
  logic            second_next;

  assign tone_ready = slot_state[deliver] == DONE && !word_store;
  assign push = tone_ready && push_ready;
  assign release_tone = push && second;
  assign deliver_next = deliver + 2'(release_tone);
  assign second_next = second ^ push;

  always_comb begin
    word_select_next = '0;
    word_store_next = 1'b1;
    if (sequencer == PIVOT_FIX && column == 2'd3) begin
      word_select_next[2*workspace] = 1'b1;
    end else if (sequencer == STORE_LOW) begin
      word_select_next[2*workspace+1] = 1'b1;
    end else begin
      word_store_next = 1'b0;
      word_select_next[2*deliver_next+second_next] = !slot_unloaded[deliver_next];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_store <= 1'b0;
    end else begin
      word_store <= word_store_next;
    end
  end

  always_ff @(posedge clk) begin
    word_select <= word_select_next;
  end

  always_comb begin
    word_data = '0;
    for (int s = 0; s < 4; s++) begin
      word_data = word_data | ({lowers[192*s +: 64], pivots[64*s +: 64]} & {128{word_select[2*s]}})
                            | (lowers[192*s+64 +: 128] & {128{word_select[2*s+1]}});
    end
  end

  assign push_tag = slot_tag[deliver];
  assign push_last = second;
  assign push_err = slot_unloaded[deliver] | slot_faulty[deliver] | slot_overflow[deliver];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_cov <= 1'b0;
      stat_cov_fault <= 1'b0;
      stat_unloaded <= 1'b0;
      stat_faulty <= 1'b0;
      stat_overflow <= 1'b0;
    end else begin
      stat_cov <= sequencer == STORE_HIGH;
      stat_cov_fault <= sequencer == STORE_HIGH && fault;
      stat_unloaded <= start_tone && !query_loaded;
      stat_faulty <= start_tone && query_faulty;
      stat_overflow <= finish != 4'd0 && finish_overflow;
    end
  end

endmodule
