// ============================================================================
// ldl_lane_adder.sv
// Parallel prefix adder of two rows
// ============================================================================

module ldl_lane_adder #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] propagate;

  assign propagate = a ^ b;

  // Sklansky carry tree: at level l every bit with bit l of its position set
  // takes the group of the bits below its block
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;

    if (l == 0) begin : start
      assign generate_bits = a & b;
      assign propagate_bits = propagate;
    end else begin : combine
      localparam int SPAN = 1 << (l - 1);

      for (genvar i = 0; i < WIDTH; i++) begin : bit_position
        if ((i / SPAN) % 2 == 1) begin : merge
          localparam int BELOW = (i / SPAN) * SPAN - 1;

          assign generate_bits[i] = level[l-1].generate_bits[i] | (level[l-1].propagate_bits[i] & level[l-1].generate_bits[BELOW]);
          assign propagate_bits[i] = level[l-1].propagate_bits[i] & level[l-1].propagate_bits[BELOW];
        end else begin : keep
          assign generate_bits[i] = level[l-1].generate_bits[i];
          assign propagate_bits[i] = level[l-1].propagate_bits[i];
        end
      end
    end
  end

  assign sum = propagate ^ {level[LEVELS].generate_bits[WIDTH-2:0], 1'b0};

endmodule
