// ============================================================================
// ldl_regs.sv
// Main clock registers, counters and readback window
// ============================================================================

module ldl_regs (
  input  logic                  clk,
  input  logic                  rst_n,

  // Request from the APB side, fields held while request is up
  input  logic                  request,
  input  logic [4:0]            request_index,
  input  logic                  request_write,
  input  logic [1:0]            request_wdata,
  input  logic [10:0]           request_rb,
  input  logic [1:0]            request_store,
  output logic                  acknowledge,
  output logic                  refused,
  output logic [31:0]           read_data,

  // Control and events
  output logic                  hold,
  input  logic                  tone_event,
  input  logic                  dropped_event,
  input  logic [7:0]            stat_tone,
  input  logic [7:0]            stat_cov,
  input  logic [7:0]            stat_cov_fault,
  input  logic [7:0]            stat_unloaded,
  input  logic [7:0]            stat_faulty,
  input  logic [7:0]            stat_overflow,

  // Lane readback
  output logic [7:0]            dbg_req,
  output logic [7:0][1:0]       dbg_store,
  output logic [7:0][7:0]       dbg_rb,
  output logic [7:0][1:0]       dbg_word,
  input  logic [7:0]            dbg_ack,
  input  logic [7:0][31:0]      dbg_rdata,
  input  logic [7:0][1:0]       dbg_flags
);

  localparam logic [4:0] INDEX_CTRL     = 5'd2;
  localparam logic [4:0] INDEX_COUNTERS = 5'd4;
  localparam logic [4:0] INDEX_RBVALID  = 5'd20;

  // --------------------------------------------------------------------------
  // Event pipeline
  // --------------------------------------------------------------------------

  // Lane events take two register stages to cross the lane column, then
  // each counter adds up to eight events in one cycle.
  logic [5:0][7:0] stat_first;
  logic [5:0][7:0] stat_second;
  logic [3:0]      increment [8];
  logic            clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_first  <= '0;
      stat_second <= '0;
    end else begin
      stat_first  <= {stat_cov_fault, stat_overflow, stat_faulty, stat_unloaded, stat_cov, stat_tone};
      stat_second <= stat_first;
    end
  end

  function automatic logic [3:0] population (input logic [7:0] events);
    logic [3:0] total;
    total = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      total = total + {3'd0, events[lane]};
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        increment[index] <= 4'd0;
      end
    end else begin
      increment[0] <= {3'd0, tone_event};
      increment[1] <= population(stat_second[0]);
      increment[2] <= population(stat_second[1]);
      increment[3] <= {3'd0, dropped_event};
      increment[4] <= population(stat_second[2]);
      increment[5] <= population(stat_second[3]);
      increment[6] <= population(stat_second[4]);
      increment[7] <= population(stat_second[5]);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Order: TONES_IN, TONES_OUT, COVS, DROPPED, ERR_UNLOADED, ERR_FAULTY,
  // ERR_OVERFLOW, COV_FAULTS
  logic [31:0] counter [8];

  for (genvar index = 0; index < 8; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + {28'd0, increment[index]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    READBACK,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_dropped;
  logic [4:0]  access_index;
  logic        access_write;
  logic [1:0]  access_wdata;
  logic [10:0] access_rb;
  logic [1:0]  access_store;
  logic        window_read;
  logic [31:0] register_value;
  logic        return_valid;
  logic [33:0] return_data;

  ldl_sync u_request_sync (
    .clk        (clk),
    .level      (request),
    .level_sync (request_sync)
  );

  // Fields are stable while request is up, so they are taken once here
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      access_index <= request_index;
      access_write <= request_write;
      access_wdata <= request_wdata;
      access_rb    <= request_rb;
      access_store <= request_store;
    end
  end

  assign window_read = ~access_write & access_index[4];
  assign clear       = (state == EXECUTE) & access_write & (access_index == INDEX_CTRL) & access_wdata[1];

  always_comb begin
    register_value = '0;
    if (access_index == INDEX_CTRL) begin
      register_value = {31'd0, hold};
    end else if (access_index >= INDEX_COUNTERS && access_index < INDEX_COUNTERS + 5'd8) begin
      register_value = counter[3'(access_index - INDEX_COUNTERS)];
    end
  end

  // A request is carried out only if it was seen low since reset or since
  // the last request was taken. One that is already high as reset ends may
  // be the APB side's power-up value or an access from before the reset, so
  // it is refused, and the APB side starts a real access again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      acknowledge     <= 1'b0;
      refused         <= 1'b0;
      hold            <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      if (!request_sync) begin
        request_dropped <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (request_sync && request_dropped) begin
            state           <= EXECUTE;
            request_dropped <= 1'b0;
          end else if (request_sync) begin
            state   <= ACKNOWLEDGE;
            refused <= 1'b1;
          end
        end
        EXECUTE: begin
          if (window_read) begin
            state <= READBACK;
          end else begin
            state       <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
          if (access_write && access_index == INDEX_CTRL) begin
            hold <= access_wdata[0];
          end
        end
        // A read whose request fell meanwhile was abandoned by presetn. It
        // ends without an acknowledge, which the next access would take as
        // its own.
        READBACK: begin
          if (return_valid && request_dropped) begin
            state <= IDLE;
          end else if (return_valid) begin
            state       <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
            refused     <= 1'b0;
          end
        end
      endcase
    end
  end

  // A counter is read as it stands before this cycle's events
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      read_data <= register_value;
    end else if (state == READBACK && return_valid) begin
      if (access_index == INDEX_RBVALID) begin
        read_data <= {30'd0, return_data[33:32]};
      end else begin
        read_data <= return_data[31:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Readback command
  // --------------------------------------------------------------------------

  logic       command_valid;
  logic [2:0] command_lane;
  logic [1:0] command_store;
  logic [7:0] command_rb;
  logic [1:0] command_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= (state == EXECUTE) & window_read;
    end
  end

  // RBVALID reads word 0 of the selected store and keeps only the flags
  always_ff @(posedge clk) begin
    command_lane  <= access_rb[2:0];
    command_store <= access_store;
    command_rb    <= access_rb[10:3];
    command_word  <= access_index[1:0];
  end

  // The second stage has a copy for each group of four lanes, placed by its
  // group, so that no stage crosses the whole column. Each copy loads only
  // for its own group, which also keeps synthesis from merging the two.
  for (genvar group = 0; group < 2; group++) begin : g_command
    logic       pipe_valid;
    logic [1:0] pipe_lane;
    logic [1:0] pipe_store;
    logic [7:0] pipe_rb;
    logic [1:0] pipe_word;
    logic       selected;

    assign selected = command_lane[2] == 1'(group);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pipe_valid <= 1'b0;
      end else begin
        pipe_valid <= command_valid & selected;
      end
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        pipe_lane  <= command_lane[1:0];
        pipe_store <= command_store;
        pipe_rb    <= command_rb;
        pipe_word  <= command_word;
      end
    end

    // The request of each lane is dropped by its own acknowledge, so it sits
    // next to the lane and never stays up for a second read.
    for (genvar member = 0; member < 4; member++) begin : g_request
      localparam int LANE = 4 * group + member;
      logic start;

      assign start = pipe_valid & (pipe_lane == 2'(member));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          dbg_req[LANE] <= 1'b0;
        end else begin
          dbg_req[LANE] <= start | (dbg_req[LANE] & ~dbg_ack[LANE]);
        end
      end

      always_ff @(posedge clk) begin
        if (start) begin
          dbg_store[LANE] <= pipe_store;
          dbg_rb[LANE]    <= pipe_rb;
          dbg_word[LANE]  <= pipe_word;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Readback return
  // --------------------------------------------------------------------------

  logic [1:0]        group_valid;
  logic [1:0][33:0]  group_data;

  for (genvar group = 0; group < 2; group++) begin : g_return
    logic [33:0] gathered;

    always_comb begin
      gathered = '0;
      for (int lane = 4 * group; lane < 4 * group + 4; lane++) begin
        if (dbg_ack[lane]) begin
          gathered = gathered | {dbg_flags[lane], dbg_rdata[lane]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_valid[group] <= 1'b0;
      end else begin
        group_valid[group] <= |dbg_ack[4*group +: 4];
      end
    end

    always_ff @(posedge clk) begin
      group_data[group] <= gathered;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |group_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= group_data[0] | group_data[1];
  end

endmodule
