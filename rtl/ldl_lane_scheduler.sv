// ============================================================================
// ldl_lane_scheduler.sv
// Tone contexts, factoring sequencer and issue control
// ============================================================================

module ldl_lane_scheduler #(
  parameter int LANE_MULTS = 2,
  localparam int STEP_TAG  = 8,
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
  output logic [16:0]         issue_inverse,
  output logic [3:0]          issue_exponent,
  output logic [STEP_TAG-1:0] issue_tag,
  input  logic [STEP_TAG-1:0] weight_request_tag,
  output logic [15:0]         weight,
  input  logic                quotient_ahead_valid,
  input  logic [STEP_TAG-1:0] quotient_ahead_tag,
  input  logic                quotient_valid,
  input  logic [STEP_TAG-1:0] quotient_tag,
  input  logic [31:0]         product_q,
  input  logic                product_ahead_valid,
  input  logic [STEP_TAG-1:0] product_ahead_tag,
  input  logic                product_valid,
  input  logic [STEP_TAG-1:0] product_tag,
  input  logic [31:0]         product_u,
  input  logic [14:0]         product_pivot,
  input  logic                product_overflow,
  input  logic                inverse_valid,
  input  logic [STEP_TAG-1:0] inverse_tag,
  input  logic [16:0]         next_inverse,
  input  logic [3:0]          next_exponent,
  input  logic                next_valid,
  input  logic [STEP_TAG-1:0] next_tag,
  input  logic [15:0]         next_weight,

  // Multiplier array
  output logic                op_valid,
  output logic                op_factoring,
  output logic                target_valid,
  output logic [31:0]         op_a0,
  output logic [31:0]         op_b0,
  output logic [31:0]         op_c0,
  output logic [JOB_TAG-1:0]  op_tag0,
  output logic                op_valid1,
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

  // Step kinds. A reciprocal step carries a zero entry and weight, so that
  // the recurrence returns 1/D of its pivot.
  localparam logic [1:0] TONE       = 2'd0;
  localparam logic [1:0] QUOTIENT   = 2'd1;
  localparam logic [1:0] RECIPROCAL = 2'd2;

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
  localparam logic [3:0] INVERSE         = 4'd10;
  localparam logic [3:0] INVERSE_WAIT    = 4'd11;

  // Step tag {kind, j, k or s, slot} and job tag {factoring, kind, index, slot}
  function automatic logic [STEP_TAG-1:0] step_tag(logic [1:0] kind, logic [1:0] column, logic [1:0] row, logic [1:0] slot);
    return {kind, column, row, slot};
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

  // slot_v holds the update vectors w of two updates, in the bank of the
  // parity of k. The layers of a tone stay in the staging buffer until their
  // bank is free. slot_y holds 1/D of each pivot as the table value and
  // exponent.
  logic [3:0][1:0]       slot_state;
  logic [3:0]            slot_factor_wait;
  logic [3:0][11:0]      slot_position;
  logic [3:0][2:0]       slot_requested;
  logic [3:0][2:0]       slot_retired;
  logic [3:0][1:0]       slot_bank_ready;
  logic [3:0][1:0][1:0]  slot_cursor_k;
  logic [3:0][1:0][1:0]  slot_cursor_j;
  logic [3:0][1:0]       slot_carried;
  logic [3:0][2:0]       slot_prepared;
  logic [3:0][3:0]       slot_inverse_ready;
  logic [15:0]           inverse_flags;
  logic [3:0]            slot_unloaded;
  logic [3:0]            slot_faulty;
  logic [3:0]            slot_overflow;

  logic [3:0][15:0]      slot_tag;
  logic [3:0][3:0][15:0] slot_d;
  logic [3:0][3:0][20:0] slot_y;
  logic [3:0][5:0][31:0]      slot_l;
  logic [3:0][1:0][3:0][31:0] slot_v;
  logic [3:0][1:0][15:0]      slot_t;
  logic [3:0][1:0][31:0]      slot_u;
  logic [3:0][1:0][31:0]      slot_q;

  logic [1:0]  allocate;
  logic [1:0]  deliver;
  logic [2:0]  occupied;
  logic        second;
  logic        beat_pending;
  logic [1:0]  beat_slot;
  logic [1:0]  prepare_pointer;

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
  logic [335:0] inverses;
  logic [767:0] lowers;
  logic [1023:0] vectors;

  logic [255:0] quotients;
  logic [255:0] conjugates;
  logic [127:0] weights;

  assign pivots = slot_d;
  assign inverses = slot_y;
  assign lowers = slot_l;
  assign vectors = slot_v;
  assign quotients = slot_q;
  assign conjugates = slot_u;
  assign weights = slot_t;
  assign inverse_flags = slot_inverse_ready;

  // Registered selects of the read ports, one bit for each source, in the
  // order of the flat views
  logic [31:0] entry_select;
  logic        carry_select;
  logic        quotient_entry;
  logic [15:0] pivot_select;
  logic [15:0] inverse_select;
  logic [23:0] lower_select;
  logic [31:0] vector_select;
  logic [7:0]  operand_select;
  logic [7:0]  operand1_select;
  logic        operand_direct;
  logic        operand1_direct;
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

  // Layers are read in order, each into the bank of its parity. Layer 0 is
  // read while the tone loads and layer 1 once it runs. Layer k + 2 is read
  // no earlier than the cycle after step j = 3 of update k is granted, as
  // that step reads its entry from the bank in that cycle and the carry
  // before it is written there at its end.
  logic [3:0]      layer_request;
  logic [3:0]      layer_grant;
  logic            layer_read;
  logic [1:0]      layer_slot;
  logic [2:0]      layer_count;
  logic [1:0]      layer_index;
  logic [11:0]     layer_position;
  logic [3:0][1:0] layer_target;
  logic [7:0]      layer_targets;
  logic [3:0][1:0] layer_target_next;
  logic [1:0]      layer_number;

  for (genvar s = 0; s < 4; s++) begin : layer_slot_request
    assign layer_request[s] = !slot_unloaded[s]
                           && ((slot_state[s] == LOAD && slot_requested[s] == 3'd0)
                               || (slot_state[s] == RUN && slot_requested[s] != 3'd4
                                   && slot_requested[s] < slot_retired[s] + 3'd2));
  end

  always_comb begin
    layer_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (layer_request[s]) begin
        layer_slot = 2'(s);
      end
    end
  end

  assign layer_read = layer_request != 4'd0;
  assign layer_grant = layer_read ? 4'd1 << layer_slot : 4'd0;
  assign layer_count = slot_requested[layer_slot];
  assign layer_index = layer_count[1:0];
  assign layer_position = slot_position[layer_slot];

  always_comb begin
    read_valid = 1'b1;
    read_half = 1'b0;
    read_last = 1'b0;
    if (layer_read) begin
      read_position = layer_index[1] ? {layer_position[10:0], layer_position[11]} : layer_position;
      read_half = layer_index[0];
      read_last = layer_index[0];
    end else if (sequencer == COVARIANCE_LOW) begin
      read_position = covariance_position;
      read_half = 1'b1;
      read_last = 1'b1;
    end else begin
      read_valid = start_covariance;
      read_position = head_position;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : layer_slot_target
    assign layer_target_next[s][0] = layer_grant[s] && !layer_index[0];
    assign layer_target_next[s][1] = layer_grant[s] && layer_index[0];
  end

  assign layer_targets = layer_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_target <= '0;
    end else begin
      layer_target <= layer_target_next;
    end
    layer_number <= layer_index;
  end

  // ==========================================================================
  // Step grant
  // ==========================================================================

  // Steps are granted one cycle before they enter the recurrence, where the
  // entry, the pivot and its reciprocal are read with registered selects. A
  // slot runs the steps j = 0 to 3 of each update in order, and two updates
  // at once, the younger one column behind the older at least. A step j > 0
  // waits for its entry, the critical result of the step before, and is
  // granted in the cycle that result is one stage from the array's output,
  // which then goes straight to the recurrence. Its T' leaves the
  // recurrence in the cycle the step needs it. A step reserves the array
  // for all its row operations when it is granted, and waits while any of
  // those cycles is taken.
  //
  // Step (k, j) also waits until 1/D' of step (k - 1, j) is written, nine
  // cycles after that step's grant. By then the last row operation of that
  // step has read Lb(r, j), and the first row operation of step (k, j)
  // reads it after the write.
  logic [3:0][1:0] carry_now;
  logic [3:0]      candidate_bank;
  logic [3:0][1:0] candidate_j;
  logic [3:0][1:0] candidate_k;
  logic [3:0]      candidate_carry;
  logic [3:0] main_ready;
  logic [3:0] bypass_ready;
  logic [3:0] prepare_ready;
  logic       main_issue;
  logic       prepare_issue;
  logic       quotient_issue;
  logic       inverse_issue;
  logic [3:0] main_grant;
  logic [3:0] prepare_grant;

  // Jobs planned for the next cycles, index d for the operation in d + 1
  // cycles. With two lanes only the jobs 0 are planned, and each job 1
  // follows its job 0 two cycles later. With two lanes a step also claims
  // the critical cycle of the next step of its slot, which is granted on
  // the carry six cycles later, so that other slots do not push it back.
  // With one lane the claims starve steps j = 0 and are left out.
  typedef struct packed {
    logic       valid;
    logic       claim;
    logic       second;
    logic       critical;
    logic [1:0] slot;
    logic [1:0] row;
    logic [1:0] column;
    logic [1:0] k;
  } job_t;

  localparam int PLAN = 10;
  localparam bit CLAIM = LANE_MULTS == 2;
  localparam bit ONE_LANE = LANE_MULTS == 1;

  job_t [PLAN-1:0]      plan;
  logic [PLAN-1:0]      reserved;
  logic [3:0][PLAN-1:0] claimed;

  for (genvar d = 0; d < PLAN; d++) begin : reserve
    assign reserved[d] = plan[d].valid;
    for (genvar s = 0; s < 4; s++) begin : owner
      assign claimed[s][d] = plan[d].claim && plan[d].slot == 2'(s);
    end
  end

  // Layouts of the row operations of a step j, as the job at each plan
  // index 3 to 8: {second, row - j} with row - j = 0 for no job. Job 0 of
  // row j+1 is planned when Q leaves the recurrence and, with one lane, its
  // job 1 when U does or one cycle later. The other rows take the free
  // cycles in which w(r) is written before the next step reads it, and each
  // job 1 within three cycles of its job 0, as both read what the other
  // writes. With two lanes a step j = 1 reads w(3) from index 5, so that a
  // step j = 0 can write it from index 7. The first layout that fits is taken.
  typedef logic [8:3][2:0] layout_t;

  function automatic layout_t layout(logic [1:0] step, int option);
    if (LANE_MULTS == 1) begin
      case ({step, 3'(option)})
        5'b00_000: return {3'd7, 3'd6, 3'd3, 3'd5, 3'd2, 3'd1};
        5'b00_001: return {3'd7, 3'd6, 3'd5, 3'd3, 3'd2, 3'd1};
        5'b01_000: return {3'd0, 3'd0, 3'd6, 3'd5, 3'd2, 3'd1};
        5'b01_001: return {3'd0, 3'd6, 3'd5, 3'd0, 3'd2, 3'd1};
        5'b01_010: return {3'd0, 3'd6, 3'd5, 3'd2, 3'd0, 3'd1};
        5'b01_011: return {3'd0, 3'd6, 3'd0, 3'd5, 3'd2, 3'd1};
        5'b01_100: return {3'd6, 3'd0, 3'd5, 3'd2, 3'd0, 3'd1};
        5'b10_000: return {3'd0, 3'd0, 3'd0, 3'd5, 3'd0, 3'd1};
        5'b10_001: return {3'd0, 3'd0, 3'd5, 3'd0, 3'd0, 3'd1};
        default:   return '0;
      endcase
    end else begin
      case ({step, 2'(option)})
        4'b00_00: return {3'd0, 3'd0, 3'd3, 3'd0, 3'd2, 3'd1};
        4'b00_01: return {3'd0, 3'd3, 3'd0, 3'd2, 3'd0, 3'd1};
        4'b00_10: return {3'd0, 3'd0, 3'd0, 3'd3, 3'd2, 3'd1};
        4'b01_00: return {3'd0, 3'd0, 3'd0, 3'd2, 3'd0, 3'd1};
        4'b10_00: return {3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1};
        default:  return '0;
      endcase
    end
  endfunction

  function automatic logic [PLAN-1:0] cycles_of(layout_t jobs);
    logic [PLAN-1:0] cycles;
    cycles = '0;
    for (int d = 3; d < 9; d++) begin
      logic [2:0] code;
      code = jobs[d];
      cycles[d] = code[1:0] != 2'd0;
    end
    return cycles;
  endfunction

  // Every term of a request but the carry comes from registers, and the
  // carry has a register of its own, to keep the grant to plan path short
  logic [3:0][1:0] usable;
  logic [3:0][1:0] carry_usable;
  logic [3:0][1:0] first_usable;
  logic [3:0][1:0] working_usable;
  logic [3:0][1:0] picked;
  logic [3:0][3:0] column_picked;
  logic [3:0][3:0] column_taken;
  logic [15:0]     columns_taken;
  logic [3:0][1:0] granted;
  logic [3:0][1:0] granted_last;
  layout_t [3:0][1:0] layouts;

  for (genvar s = 0; s < 4; s++) begin : ready
    logic            older;
    logic [1:0]      waiting;
    logic [PLAN-1:0] taken;
    logic [1:0][4:0] fits;

    assign taken = reserved & ~claimed[s];
    assign older = slot_retired[s][0];

    for (genvar bank = 0; bank < 2; bank++) begin : cursor
      logic [1:0] position;

      assign position = slot_cursor_j[s][bank];

      for (genvar option = 0; option < 5; option++) begin : fit
        assign fits[bank][option] = (position == 2'd3) ? option == 0
                                  : layout(position, option) != '0 && (taken & cycles_of(layout(position, option))) == '0;
      end

      always_comb begin
        layouts[s][bank] = '0;
        for (int option = 4; option >= 0; option--) begin
          if (fits[bank][option]) begin
            layouts[s][bank] = layout(position, option);
          end
        end
      end

      // The younger update stays a column behind the older
      assign waiting[bank] = slot_bank_ready[s][bank] && !granted_last[s][bank]
                          && slot_inverse_ready[s][position] && !column_taken[s][position]
                          && fits[bank] != '0
                          && (older == 1'(bank) || !slot_bank_ready[s][older] || slot_cursor_j[s][older] > position);
      assign usable[s][bank] = waiting[bank] && (position == 2'd0 || slot_carried[s][bank] || carry_now[s][bank]);
      assign carry_usable[s][bank] = waiting[bank] && carry_now[s][bank];
      assign first_usable[s][bank] = waiting[bank] && position == 2'd0;
      assign working_usable[s][bank] = usable[s][bank] && position != 2'd3;
    end

    // Bank of the slot's step. With one lane the younger update goes first,
    // as its step has more row operations. With two the step on its carry
    // goes first, then the older update.
    if (ONE_LANE) begin : younger_first
      assign candidate_bank[s] = usable[s][!older] ? !older : older;
    end else begin : carry_first
      assign candidate_bank[s] = carry_usable[s][0] ? 1'b0 : carry_usable[s][1] ? 1'b1
                               : usable[s][older] ? older : !older;
    end

    assign picked[s][0] = !candidate_bank[s];
    assign picked[s][1] = candidate_bank[s];

    for (genvar i = 0; i < 4; i++) begin : column_pick
      assign column_picked[s][i] = (picked[s][0] && slot_cursor_j[s][0] == 2'(i))
                                || (picked[s][1] && slot_cursor_j[s][1] == 2'(i));
    end
    assign candidate_j[s] = slot_cursor_j[s][candidate_bank[s]];
    assign candidate_k[s] = slot_cursor_k[s][candidate_bank[s]];
    assign candidate_carry[s] = carry_now[s][candidate_bank[s]];

    assign main_ready[s] = usable[s] != 2'd0;
    assign bypass_ready[s] = carry_usable[s] != 2'd0;
    assign prepare_ready[s] = (slot_state[s] == RUN || (slot_state[s] == LOAD && !slot_factor_wait[s] && !slot_unloaded[s]))
                           && !slot_prepared[s][2];
  end

  assign quotient_issue = sequencer == QUOTIENTS;
  assign inverse_issue = sequencer == INVERSE;

  // With one lane a step j = 0 goes first, then a step with row operations,
  // and reciprocals of a tone start before a step j = 3, so that every
  // free cycle of the array is offered to a step that can take it
  logic [3:0] working_ready;
  logic [3:0] first_ready;
  logic [3:0] step_ready;

  for (genvar s = 0; s < 4; s++) begin : working_slot
    assign working_ready[s] = working_usable[s] != 2'd0;
    assign first_ready[s] = first_usable[s] != 2'd0;
  end

  if (ONE_LANE) begin : one_lane_grant
    assign step_ready = (prepare_ready != 4'd0) ? working_ready : main_ready;
    assign main_grant = (quotient_issue || inverse_issue) ? 4'd0
                      : (first_ready != 4'd0) ? grant_of(first_ready, deliver)
                      : (working_ready != 4'd0) ? grant_of(working_ready, deliver)
                      : grant_of(step_ready, deliver);
  end else begin : two_lane_grant
    assign step_ready = main_ready;
    assign main_grant = (quotient_issue || inverse_issue) ? 4'd0
                      : (bypass_ready != 4'd0) ? bypass_ready : grant_of(main_ready, deliver);
  end

  assign main_issue = !quotient_issue && !inverse_issue && step_ready != 4'd0;
  assign prepare_issue = !quotient_issue && !inverse_issue && !main_issue && prepare_ready != 4'd0;
  assign prepare_grant = prepare_issue ? grant_of(prepare_ready, prepare_pointer) : 4'd0;

  logic                step_valid_next;
  logic [STEP_TAG-1:0] step_tag_next;
  logic [31:0]         entry_select_next;
  logic                carry_select_next;
  logic [15:0]         step_pivot_next;
  logic [15:0]         inverse_select_next;

  always_comb begin
    step_valid_next = main_issue | prepare_issue | quotient_issue | inverse_issue;
    step_tag_next = quotient_issue ? step_tag(QUOTIENT, column, product_column, workspace)
                  : inverse_issue ? step_tag(RECIPROCAL, column, 2'd0, workspace) : '0;
    carry_select_next = (main_grant & candidate_carry) != 4'd0;
    for (int s = 0; s < 4; s++) begin
      logic [2:0] prepared;
      prepared = slot_prepared[s];
      step_tag_next = step_tag_next
                    | (step_tag(TONE, candidate_j[s], candidate_k[s], 2'(s)) & {STEP_TAG{main_grant[s]}})
                    | (step_tag(RECIPROCAL, prepared[1:0], 2'd0, 2'(s)) & {STEP_TAG{prepare_grant[s]}});
      for (int i = 0; i < 4; i++) begin
        step_pivot_next[4*s+i] = (prepare_grant[s] && prepared[1:0] == 2'(i))
                              || ((quotient_issue || inverse_issue) && workspace == 2'(s) && column == 2'(i));
        inverse_select_next[4*s+i] = quotient_issue && workspace == 2'(s) && column == 2'(i);
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : entry_slot
    for (genvar bank = 0; bank < 2; bank++) begin : entry_bank
      for (genvar i = 0; i < 4; i++) begin : entry
        assign entry_select_next[8*s+4*bank+i] = granted[s][bank] && !carry_now[s][bank] && slot_cursor_j[s][bank] == 2'(i);
      end
    end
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
    carry_select <= carry_select_next;
    inverse_select <= inverse_select_next;
    quotient_entry <= quotient_issue;
  end

  // ==========================================================================
  // Array grant
  // ==========================================================================

  // A granted step adds its jobs to the plan, which moves one place a cycle.
  // The jobs of each bank are formed ahead of the grant, which only selects
  // them. A new job lands on a free cycle or on its own slot's claim, taken
  // by an OR. A claim is dropped on reaching index 3, where its step goes first.
  job_t [PLAN-1:0] offered [8];
  job_t [PLAN-1:0] plan_new;
  job_t [PLAN-2:0] plan_next;

  for (genvar s = 0; s < 4; s++) begin : offer
    for (genvar bank = 0; bank < 2; bank++) begin : cursor
      job_t [PLAN-1:0] jobs;
      layout_t         chosen;

      assign granted[s][bank] = main_grant[s] && picked[s][bank];
      assign chosen = layouts[s][bank];

      always_comb begin
        jobs = '0;
        if (CLAIM && slot_cursor_j[s][bank] < 2'd2) begin
          jobs[9].valid = 1'b1;
          jobs[9].claim = 1'b1;
          jobs[9].slot = 2'(s);
        end
        for (int d = 3; d < 9; d++) begin
          logic [2:0] code;
          job_t       job_of;
          code = chosen[d];
          job_of = '0;
          if (code[1:0] != 2'd0) begin
            job_of.valid = 1'b1;
            job_of.second = code[2];
            job_of.critical = code[1:0] == 2'd1 && (!code[2] || d == 5);
            job_of.slot = 2'(s);
            job_of.row = slot_cursor_j[s][bank] + code[1:0];
            job_of.column = slot_cursor_j[s][bank];
            job_of.k = slot_cursor_k[s][bank];
          end
          jobs[d] = job_of;
        end
      end

      assign offered[2*s+bank] = granted[s][bank] ? jobs : '0;
    end
  end

  always_comb begin
    plan_new = '0;
    for (int n = 0; n < 8; n++) begin
      plan_new = plan_new | offered[n];
    end
    for (int d = 0; d < PLAN - 1; d++) begin
      job_t planned;
      job_t added;
      job_t merged;
      planned = plan[d+1];
      added = plan_new[d+1];
      merged = (CLAIM && d == 3 && planned.claim && !added.valid) ? job_t'('0) : added | planned;
      merged.claim = added.claim || (planned.claim && !added.valid);
      plan_next[d] = merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan <= '0;
    end else begin
      plan <= {job_t'('0), plan_next};
    end
  end

  // A factoring product reads S[r][c] in one cycle and its operands in the
  // next. The quotient steps of factoring read Lb[s][j] through the lower
  // port.
  logic product_target;
  logic product_issue;

  assign product_target = sequencer == PRODUCTS && !product_phase;
  assign product_issue = sequencer == PRODUCTS && product_phase;

  job_t               job;
  job_t               presented;
  job_t               presented_last;
  job_t               second_job;
  logic               op_valid_next;
  logic               op_valid1_next;
  logic               op_factoring_next;
  logic [JOB_TAG-1:0] op_tag0_next;
  logic [JOB_TAG-1:0] op_tag1_next;
  logic [23:0]        lower_select_next;
  logic [31:0]        vector_select_next;
  logic [7:0]         operand_select_next;
  logic [7:0]         operand1_select_next;
  logic               operand_direct_next;
  logic               operand1_direct_next;
  logic [15:0]        target_pivot_next;

  assign job = plan[0].claim ? job_t'('0) : plan[0];
  assign second_job = (LANE_MULTS == 1) ? job : presented_last;

  // Job 0 updates w (or S in factoring), job 1 updates Lb. Q and U of the
  // critical row come straight from the recurrence.
  always_comb begin
    op_valid_next = 1'b0;
    op_valid1_next = 1'b0;
    op_factoring_next = 1'b0;
    op_tag0_next = '0;
    op_tag1_next = '0;
    lower_select_next = '0;
    vector_select_next = '0;
    operand_select_next = '0;
    operand1_select_next = '0;
    operand_direct_next = 1'b0;
    operand1_direct_next = 1'b0;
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
      operand_select_next[2*product_column] = 1'b1;
      if (product_row == product_column) begin
        op_tag0_next = job_tag(1'b1, PIVOT, {2'd0, product_row}, workspace);
      end else begin
        op_tag0_next = job_tag(1'b1, LOWER, {1'b0, lower_index(product_row, product_column)}, workspace);
      end
    end else if (job.valid) begin
      lower_select_next[6*job.slot+lower_index(job.row, job.column)] = 1'b1;
      vector_select_next[{job.slot, job.k[0], job.row}] = 1'b1;
      if (!job.second) begin
        op_valid_next = 1'b1;
        op_tag0_next = job_tag(1'b0, job.critical ? CARRY : VECTOR, {job.k, job.row}, job.slot);
        operand_select_next[2*job.slot+job.k[0]] = !job.critical;
        operand_direct_next = job.critical;
      end
    end
    if (second_job.valid && (LANE_MULTS == 2 || second_job.second)) begin
      op_valid1_next = 1'b1;
      op_tag1_next = job_tag(1'b0, LOWER, {1'b0, lower_index(second_job.row, second_job.column)}, second_job.slot);
      operand1_select_next[2*second_job.slot+second_job.k[0]] = !second_job.critical;
      operand1_direct_next = second_job.critical;
    end
  end

  // The critical result is one stage from the array's output three cycles
  // after its operation is sent, which marks its slot and bank as carried
  logic [7:0] carry_mark;
  logic [7:0] carry_sent;
  logic [7:0] carry_array;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      carry_mark[n] = op_valid_next && !op_factoring_next && op_tag0_next[7:6] == CARRY
                   && op_tag0_next[1:0] == 2'(n / 2) && op_tag0_next[4] == 1'(n % 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_sent <= '0;
      carry_array <= '0;
      carry_now <= '0;
    end else begin
      carry_sent <= carry_mark;
      carry_array <= carry_sent;
      carry_now <= carry_array;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_valid1 <= 1'b0;
      target_valid <= 1'b0;
      presented <= '0;
      presented_last <= '0;
    end else begin
      op_valid <= op_valid_next;
      op_valid1 <= op_valid1_next;
      target_valid <= product_target;
      presented <= (job.valid && !job.second) ? job : '0;
      presented_last <= presented;
    end
  end

  always_ff @(posedge clk) begin
    op_factoring <= op_factoring_next;
    op_tag0 <= op_tag0_next;
    op_tag1 <= op_tag1_next;
    lower_select <= lower_select_next;
    vector_select <= vector_select_next;
    operand_select <= operand_select_next;
    operand1_select <= operand1_select_next;
    operand_direct <= operand_direct_next;
    operand1_direct <= operand1_direct_next;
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
  logic [20:0] inverse_read;

  always_comb begin
    entry_read = '0;
    lower_read = '0;
    vector_read = '0;
    q_read = '0;
    u_read = '0;
    pivot_read = '0;
    inverse_read = '0;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 8; i++) begin
        entry_read = entry_read | (vectors[32*(8*s+i) +: 32] & {32{entry_select[8*s+i]}});
        vector_read = vector_read | (vectors[32*(8*s+i) +: 32] & {32{vector_select[8*s+i]}});
      end
      for (int i = 0; i < 4; i++) begin
        pivot_read = pivot_read | (pivots[16*(4*s+i) +: 16] & {16{pivot_select[4*s+i] || columns_taken[4*s+i]}});
        inverse_read = inverse_read | (inverses[21*(4*s+i) +: 21] & {21{inverse_select[4*s+i] || columns_taken[4*s+i]}});
      end
      for (int i = 0; i < 6; i++) begin
        lower_read = lower_read | (lowers[32*(6*s+i) +: 32] & {32{lower_select[6*s+i]}});
      end
      for (int bank = 0; bank < 2; bank++) begin
        q_read = q_read | (quotients[32*(2*s+bank) +: 32] & {32{operand_select[2*s+bank]}});
        u_read = u_read | (conjugates[32*(2*s+bank) +: 32] & {32{operand1_select[2*s+bank]}});
      end
    end
  end

  // The entry of a step granted on its carry is the array's result
  assign issue_entry = entry_read | (lower_read & {32{quotient_entry}}) | (result0 & {32{carry_select}});
  assign issue_pivot = pivot_read[14:0];
  assign issue_inverse = inverse_read[16:0];
  assign issue_exponent = inverse_read[20:17];

  assign op_a0 = lower_read;
  assign op_b0 = q_read | (product_q & {32{operand_direct}});
  assign op_c0 = target_valid ? (lower_read | {16'd0, pivot_read}) : vector_read;
  assign op_a1 = vector_read;
  assign op_b1 = u_read | (product_u & {32{operand1_direct}});
  assign op_c1 = lower_read;

  // The weight joins at the second stage. T' of the step before comes from
  // the recurrence in that cycle, or from the slot if the step was granted
  // later.
  logic       weight_bypass;
  logic [1:0] request_slot;

  assign request_slot = weight_request_tag[1:0];
  assign weight_bypass = next_valid && next_tag[7:6] == TONE && next_tag[1:0] == request_slot
                      && next_tag[3:2] == weight_request_tag[3:2] && next_tag[5:4] + 2'd1 == weight_request_tag[5:4];

  always_comb begin
    if (weight_request_tag[7:6] != TONE) begin
      weight = 16'd0;
    end else if (weight_request_tag[5:4] == 2'd0) begin
      weight = 16'h8000;
    end else begin
      weight = (next_weight & {16{weight_bypass}}) | (weights[16*{request_slot, weight_request_tag[2]} +: 16] & {16{!weight_bypass}});
    end
  end

  // ==========================================================================
  // Write enables
  // ==========================================================================

  // Decoded from the tags one stage ahead of the data and registered
  logic [31:0] vector_write;
  logic [3:0]  quotient_write;
  logic [23:0] lower_write0;
  logic [23:0] lower_write1;
  logic [15:0] pivot_write0;
  logic [15:0] pivot_write_step;
  logic [7:0]  operand_write;
  logic [7:0]  conjugate_write;
  logic [3:0]  covariance_load_low;
  logic [3:0]  covariance_load_high;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic tone0;
      logic factoring0;
      tone0 = result0_ahead_valid && !result0_ahead_tag[8] && result0_ahead_tag[1:0] == 2'(s);
      factoring0 = result0_ahead_valid && result0_ahead_tag[8] && result0_ahead_tag[1:0] == 2'(s);
      for (int i = 0; i < 4; i++) begin
        for (int bank = 0; bank < 2; bank++) begin
          vector_write[8*s+4*bank+i] <= tone0 && result0_ahead_tag[4] == 1'(bank) && result0_ahead_tag[3:2] == 2'(i);
        end
        pivot_write0[4*s+i] <= factoring0 && result0_ahead_tag[7:6] == PIVOT && result0_ahead_tag[3:2] == 2'(i);
        pivot_write_step[4*s+i] <= product_ahead_valid && product_ahead_tag[7:6] == TONE && product_ahead_tag[1:0] == 2'(s)
                                && product_ahead_tag[5:4] == 2'(i);
      end
      for (int i = 0; i < 6; i++) begin
        lower_write0[6*s+i] <= factoring0 && result0_ahead_tag[7:6] == LOWER && result0_ahead_tag[4:2] == 3'(i);
        lower_write1[6*s+i] <= result1_ahead_valid && result1_ahead_tag[1:0] == 2'(s) && result1_ahead_tag[4:2] == 3'(i);
      end
      // In factoring the registers of Q hold q[s], as no tone is running
      quotient_write[s] <= quotient_ahead_valid && quotient_ahead_tag[7:6] == QUOTIENT && quotient_ahead_tag[3:2] == 2'(s);
      for (int bank = 0; bank < 2; bank++) begin
        operand_write[2*s+bank] <= quotient_ahead_valid && quotient_ahead_tag[7:6] == TONE && quotient_ahead_tag[1:0] == 2'(s)
                                && quotient_ahead_tag[2] == 1'(bank);
        conjugate_write[2*s+bank] <= product_ahead_valid && product_ahead_tag[7:6] == TONE && product_ahead_tag[1:0] == 2'(s)
                                  && product_ahead_tag[2] == 1'(bank);
      end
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

  // ==========================================================================
  // Slot data
  // ==========================================================================

  // The sources of each register never coincide. Each next value is an
  // AND-OR of the sources and the held value.
  logic [1023:0] vector_next;
  logic [767:0] lower_next;
  logic [255:0] pivot_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 8; i++) begin
        vector_next[32*(8*s+i) +: 32] = (read_data[32*(i%4) +: 32] & {32{layer_targets[2*s+i/4]}})
                                      | (result0 & {32{vector_write[8*s+i]}})
                                      | (vectors[32*(8*s+i) +: 32] & {32{!(layer_targets[2*s+i/4] || vector_write[8*s+i])}});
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

  // In factoring bank 0 of Q holds q[s]
  for (genvar s = 0; s < 4; s++) begin : operand_slot
    for (genvar bank = 0; bank < 2; bank++) begin : operand_bank
      always_ff @(posedge clk) begin
        if (operand_write[2*s+bank] || (quotient_write[s] && bank == 0)) begin
          slot_q[s][bank] <= product_q;
        end
        if (conjugate_write[2*s+bank]) begin
          slot_u[s][bank] <= product_u;
        end
        if (next_valid && next_tag[7:6] == TONE && next_tag[1:0] == 2'(s) && next_tag[5:4] != 2'd3
            && next_tag[2] == 1'(bank)) begin
          slot_t[s][bank] <= next_weight;
        end
      end
    end

    for (genvar i = 0; i < 4; i++) begin : inverse_column
      always_ff @(posedge clk) begin
        if (inverse_valid && inverse_tag[7:6] != QUOTIENT && inverse_tag[1:0] == 2'(s) && inverse_tag[5:4] == 2'(i)) begin
          slot_y[s][i] <= {next_exponent, next_inverse};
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
    assign finish[s] = product_valid && product_tag[7:6] == TONE && product_tag[1:0] == 2'(s)
                    && product_tag[5:2] == 4'hF;
  end

  assign finish_overflow = product_overflow | slot_overflow[product_tag[1:0]];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        slot_state[s] <= FREE;
      end else begin
        case (slot_state[s])
          FREE: begin
            if (start_tone && allocate == 2'(s)) begin
              slot_state[s] <= LOAD;
            end
          end
          LOAD: begin
            if (!slot_factor_wait[s] && !(beat_pending && beat_slot == 2'(s))
                && (slot_unloaded[s] || slot_requested[s] != 3'd0) && layer_target[s] == 2'd0) begin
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
        slot_prepared[s] <= 3'd0;
      end

      if (factor_valid_slot[s]) begin
        slot_factor_wait[s] <= 1'b0;
      end

      if (prepare_grant[s]) begin
        slot_prepared[s] <= slot_prepared[s] + 3'd1;
      end

      if (product_valid && product_tag[7:6] == TONE && product_tag[1:0] == 2'(s) && product_overflow) begin
        slot_overflow[s] <= 1'b1;
      end

      if (result0_valid && !result0_tag[8] && result0_tag[1:0] == 2'(s) && result0_overflow) begin
        slot_overflow[s] <= 1'b1;
      end

      if (result1_valid && result1_tag[1:0] == 2'(s) && result1_overflow) begin
        slot_overflow[s] <= 1'b1;
      end
    end
  end

  // Update cursors, one for each bank. A grant moves its cursor a cycle
  // later through a register, and its bank is not offered in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_last <= '0;
    end else begin
      granted_last <= granted;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : cursor_slot
    logic [1:0] retire;

    always_ff @(posedge clk) begin
      if (!rst_n || (start_tone && allocate == 2'(s))) begin
        slot_requested[s] <= '0;
        slot_retired[s] <= '0;
      end else begin
        if (layer_grant[s]) begin
          slot_requested[s] <= slot_requested[s] + 3'd1;
        end
        if (retire != 2'd0) begin
          slot_retired[s] <= slot_retired[s] + 3'd1;
        end
      end
    end

    for (genvar bank = 0; bank < 2; bank++) begin : cursor_bank
      assign retire[bank] = granted_last[s][bank] && slot_cursor_j[s][bank] == 2'd3;

      always_ff @(posedge clk) begin
        if (!rst_n || (start_tone && allocate == 2'(s))) begin
          slot_bank_ready[s][bank] <= 1'b0;
          slot_carried[s][bank] <= 1'b0;
        end else begin
          if (layer_target[s][bank]) begin
            slot_bank_ready[s][bank] <= 1'b1;
          end else if (retire[bank]) begin
            slot_bank_ready[s][bank] <= 1'b0;
          end
          if (layer_target[s][bank] || granted_last[s][bank]) begin
            slot_carried[s][bank] <= 1'b0;
          end else if (carry_now[s][bank]) begin
            slot_carried[s][bank] <= 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (layer_target[s][bank]) begin
          slot_cursor_k[s][bank] <= layer_number;
          slot_cursor_j[s][bank] <= 2'd0;
        end else if (granted_last[s][bank]) begin
          slot_cursor_j[s][bank] <= slot_cursor_j[s][bank] + 2'd1;
        end
      end
    end
  end

  // 1/D of each pivot, taken by a step and returned with D'. The grant
  // clears it through a register, which also masks it for that one cycle
  // and selects the step's pivot and 1/D, to keep the grant off the paths
  // into the flags and the selects.
  assign columns_taken = column_taken;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        column_taken[s] <= '0;
      end else begin
        column_taken[s] <= column_picked[s] & {4{main_grant[s]}};
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : inverse_slot
    for (genvar i = 0; i < 4; i++) begin : inverse_flag
      always_ff @(posedge clk) begin
        if (!rst_n || ((start_tone || start_covariance) && allocate == 2'(s)) || column_taken[s][i]) begin
          slot_inverse_ready[s][i] <= 1'b0;
        end else if (inverse_valid && inverse_tag[7:6] != QUOTIENT && inverse_tag[1:0] == 2'(s)
                     && inverse_tag[5:4] == 2'(i)) begin
          slot_inverse_ready[s][i] <= 1'b1;
        end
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
      prepare_pointer <= '0;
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
      if (prepare_issue) begin
        prepare_pointer <= slot_of(prepare_grant) + 2'd1;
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
          sequencer <= (column == 2'd3) ? STORE_LOW : INVERSE;
        end
        INVERSE: begin
          sequencer <= INVERSE_WAIT;
        end
        INVERSE_WAIT: begin
          if (inverse_flags[4*workspace+column]) begin
            sequencer <= QUOTIENTS;
          end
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

    if (product_valid && product_tag[7:6] == QUOTIENT) begin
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
