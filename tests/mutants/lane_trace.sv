// ============================================================================
// lane_trace.sv
// Prints every change of a lane's outputs
// ============================================================================

`timescale 1ns/1ps

// Outputs are sampled at the falling edge, half a cycle after they change
module lane_trace (
  input logic         clk,
  input logic         in_credit,
  input logic         dbg_ack,
  input logic [31:0]  dbg_rdata,
  input logic [1:0]   dbg_flags,
  input logic         stat_tone,
  input logic         stat_cov,
  input logic         stat_cov_fault,
  input logic         stat_unloaded,
  input logic         stat_faulty,
  input logic         stat_overflow,
  input logic         out_valid,
  input logic         out_last,
  input logic [15:0]  out_tag,
  input logic         out_err,
  input logic [127:0] out_data
);

  string line;
  string last;

  always @(negedge clk) begin
    line = $sformatf("%b %b %h %b %b%b%b%b%b%b %b %b %h %b %h", in_credit, dbg_ack, dbg_rdata, dbg_flags,
                     stat_tone, stat_cov, stat_cov_fault, stat_unloaded, stat_faulty, stat_overflow,
                     out_valid, out_last, out_tag, out_err, out_data);
    if (line != last) begin
      $display("TRACE %0t %m %s", $time, line);
    end
    last = line;
  end

endmodule

bind ldl_lane lane_trace u_trace (.*);
