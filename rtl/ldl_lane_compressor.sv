// ============================================================================
// ldl_lane_compressor.sv
// Carry-save reduction of rows by 3:2 counters
// ============================================================================

module ldl_lane_compressor #(
  parameter int WIDTH   = 34,
  parameter int INPUTS  = 3,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] sums
);

  function automatic int after(int count);
    return count - count / 3;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = INPUTS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = after(count);
      levels++;
    end
    return levels;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = INPUTS;
    for (int l = 0; l < level; l++) begin
      count = after(count);
    end
    return count;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_at(l);

    logic [COUNT-1:0][WIDTH-1:0] data;

    if (l == 0) begin : load
      assign data = rows;
    end else begin : reduce
      localparam int PREVIOUS = rows_at(l - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : counter
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = level[l-1].data[3*g];
        assign b = level[l-1].data[3*g+1];
        assign c = level[l-1].data[3*g+2];
        assign data[2*g] = a ^ b ^ c;
        assign data[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign data[r-GROUPS] = level[l-1].data[r];
      end
    end
  end

  for (genvar r = 0; r < OUTPUTS; r++) begin : result
    if (r < rows_at(LEVELS)) begin : used
      assign sums[r] = level[LEVELS].data[r];
    end else begin : unused
      assign sums[r] = '0;
    end
  end

endmodule
