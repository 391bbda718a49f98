// ============================================================================
// scan_shift_tb.sv
// Shift patterns through every scan chain of a gate netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  logic test_clock = 1'b0;
  logic reset_level = 1'b1;
  logic scan_enable = 1'b1;

  `include "scan_setup.svh"

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  localparam int PATTERN = 96;
  localparam int LEAD    = 24;

  // Differs by chain and by reset level, so that bits left over from the
  // previous pass or from a neighbouring chain never match by chance
  function automatic bit pattern_bit(int level, int chain, int index);
    int unsigned mix;
    mix = 32'h9e3779b9 * (index + 1) ^ 32'h85ebca6b * (chain + 1) ^ 32'hc2b2ae35 * (level + 7);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  int checks [CHAINS][2];
  int wrong [CHAINS][2];
  int unknown [CHAINS][2];

  task automatic clock_pulse();
    #4 test_clock = 1'b1;
    #5 test_clock = 1'b0;
    #1;
  endtask

  task automatic shift_pass(int level);
    bit expected;
    reset_level = level[0];

    // Reset synchronizers settle at the new level while the chains shift
    chain_in = '0;
    repeat (LEAD) clock_pulse();

    for (int cycle = 0; cycle < MAX_LENGTH + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = cycle < PATTERN ? pattern_bit(level, chain, cycle) : 1'b0;
      end
      #2;

      // scan_out shows the bit shifted in chain_length edges earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain) && cycle < chain_length(chain) + PATTERN) begin
          expected = pattern_bit(level, chain, cycle - chain_length(chain)) ^ chain_parity(chain);
          checks[chain][level]++;
          if ($isunknown(chain_out[chain])) begin
            if (unknown[chain][level] < 3) begin
              $display("chain %0d reset %0d: scan_out is %b at bit %0d", chain, level,
                       chain_out[chain], cycle - chain_length(chain));
            end
            unknown[chain][level]++;
          end else if (chain_out[chain] !== expected) begin
            if (wrong[chain][level] < 3) begin
              $display("chain %0d reset %0d: scan_out is %b at bit %0d, expected %b", chain, level,
                       chain_out[chain], cycle - chain_length(chain), expected);
            end
            wrong[chain][level]++;
          end
        end
      end
      clock_pulse();
    end
  endtask

  initial begin
    int passed;
    int failed;
    chain_in = '0;
    #1;

    // Reset ports high first, then low for the whole second pass
    shift_pass(1);
    shift_pass(0);

    passed = 0;
    failed = 0;
    for (int level = 1; level >= 0; level--) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (checks[chain][level] == PATTERN && wrong[chain][level] == 0 && unknown[chain][level] == 0) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL chain %0d reset %0d: %0d checks, %0d wrong, %0d unknown", chain, level,
                   checks[chain][level], wrong[chain][level], unknown[chain][level]);
        end
      end
    end
    $display("shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
