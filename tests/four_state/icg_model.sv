// ============================================================================
// icg_model.sv
// Behavioural clock gate with test enable
// ============================================================================

`timescale 1ns/1ps

// Same function as the kit's ICGx1: the enable or the test enable is latched
// while CLK is low, and GCLK is CLK gated by the latch.
module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic open_q;

  always @(*) begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
