// ============================================================================
// ldl_order_fifo.sv
// Lane numbers of the tones in flight
// ============================================================================

module ldl_order_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [2:0] push_lane,
  output logic       full,
  input  logic       pop,
  output logic       head_valid,
  output logic [2:0] head_lane
);

  localparam int DEPTH = 128;

  logic [2:0] lane [DEPTH];
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] count;

  always_ff @(posedge clk) begin
    if (push) begin
      lane[write_pointer] <= push_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 7'(push);
      read_pointer  <= read_pointer + 7'(pop);
      count         <= count + 8'(push) - 8'(pop);
    end
  end

  assign full       = count[7];
  assign head_valid = count != 8'd0;
  assign head_lane  = lane[read_pointer];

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
      assert (!(push && full));
      assert (!(pop && !head_valid));
    end
  end

endmodule
