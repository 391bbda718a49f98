// ============================================================================
// ldl_sync.sv
// Two-flop synchronizer for a level
// ============================================================================

module ldl_sync (
  input  logic clk,
  input  logic level,
  output logic level_sync
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    sync_first  <= level;
    sync_second <= sync_first;
  end

  assign level_sync = sync_second;

endmodule
