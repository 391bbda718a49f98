// ============================================================================
// ldl_lane_output.sv
// Factor beats towards the merge, with a skid register
// ============================================================================

module ldl_lane_output (
  input  logic         clk,
  input  logic         rst_n,

  // Beats of the oldest tone
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [15:0]  push_tag,
  input  logic         push_last,
  input  logic         push_err,
  output logic         push_ready,

  // Merge
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [15:0]  out_tag,
  output logic         out_err,
  output logic [127:0] out_data,
  output logic         stat_tone
);

  // out_ready arrives late, so it only enables the output register and sets
  // the valid bits. A beat pushed while the output is held waits in the skid
  // register, and no beat is pushed while the skid register is full.
  logic         skid_valid;
  logic         skid_last;
  logic [15:0]  skid_tag;
  logic         skid_err;
  logic [127:0] skid_data;
  logic         load;

  assign load = out_ready || !out_valid;
  assign push_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      stat_tone <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= skid_valid | push;
      end
      skid_valid <= !load && (skid_valid || push);
      stat_tone <= out_valid && out_ready && out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_last <= push_last;
      skid_tag <= push_tag;
      skid_err <= push_err;
      skid_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_last <= skid_valid ? skid_last : push_last;
      out_tag <= skid_valid ? skid_tag : push_tag;
      out_err <= skid_valid ? skid_err : push_err;
      out_data <= skid_valid ? skid_data : push_data;
    end
  end

endmodule
