// ============================================================================
// ldl_shift_fifo.sv
// Shift-register FIFO with the head in flops
// ============================================================================

module ldl_shift_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 4,
  parameter int RESET_BITS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [DEPTH-1:0] valid,
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] second
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] load;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // Entries stay packed from entry 0, so valid is a thermometer code
  assign shifted = pop ? (valid >> 1) : valid;

  assign load[0] = push & ~shifted[0];

  for (genvar i = 1; i < DEPTH; i++) begin : g_load
    assign load[i] = push & ~shifted[i] & shifted[i-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= shifted | load;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // The reset clears only the low RESET_BITS of an entry
  localparam logic [WIDTH-1:0] KEEP_MASK = ~((WIDTH'(1) << RESET_BITS) - WIDTH'(1));

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] following;
    logic [WIDTH-1:0] entry_next;

    if (i == DEPTH - 1) begin : g_last
      assign following = entry[i];
    end else begin : g_inner
      assign following = entry[i+1];
    end

    assign entry_next = load[i] ? push_data : (pop ? following : entry[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry[i] <= entry_next & KEEP_MASK;
      end else begin
        entry[i] <= entry_next;
      end
    end
  end

  assign head   = entry[0];
  assign second = entry[1];

endmodule
