// ============================================================================
// macro_model.sv
// RAM macro of the proofs: any word read, unknown when idle
// ============================================================================

// A read returns the word at the write port, which the store registers
// from a free input in every cycle. Without ce_in the output turns
// unknown, as in the kit's model, so a word used in any other cycle than
// the one after its read shows as unknown.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic         unknown;

  always_ff @(posedge clk) begin
    unknown <= unknown;
    rd_out <= ce_in ? wd_in : {128{unknown}};
  end

endmodule
