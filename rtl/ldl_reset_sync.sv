// ============================================================================
// ldl_reset_sync.sv
// Reset synchronizer with scan release
// ============================================================================

module ldl_reset_sync (
  input  logic clk,
  input  logic reset_raw_n,
  input  logic scan_en,
  output logic reset_n
);

  // Both edges of the raw reset are sampled, so assertion is synchronous too
  // and no flop in the design needs an asynchronous clear.
  logic sync_first_n;
  logic sync_second_n;

  always_ff @(posedge clk) begin
    sync_first_n  <= reset_raw_n;
    sync_second_n <= sync_first_n;
  end

  // Held released during shift so that shifted data never resets the design
  assign reset_n = sync_second_n | scan_en;

endmodule
