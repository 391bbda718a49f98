// ============================================================================
// ldl_lane_reciprocal.sv
// Reciprocal table lookup of a pivot
// ============================================================================

module ldl_lane_reciprocal (
  input  logic        clk,

  // The pivot, and its reciprocal one cycle later
  input  logic [14:0] value,
  output logic [3:0]  exponent,
  output logic [16:0] entry,
  output logic [9:0]  slope,
  output logic [7:0]  fraction
);

  // K(i) = 2^16 * 64 / (64 + i), rounded, for i = 0 to 64
  function automatic logic [65*17-1:0] entry_table();
    logic [65*17-1:0] table_bits;
    for (int i = 0; i < 65; i++) begin
      table_bits[17*i +: 17] = 17'(((1 << 22) + (64 + i) / 2) / (64 + i));
    end
    return table_bits;
  endfunction

  function automatic logic [64*10-1:0] slope_table();
    logic [65*17-1:0] entries;
    logic [64*10-1:0] table_bits;
    entries = entry_table();
    for (int i = 0; i < 64; i++) begin
      table_bits[10*i +: 10] = 10'(entries[17*i +: 17] - entries[17*(i+1) +: 17]);
    end
    return table_bits;
  endfunction

  localparam logic [65*17-1:0] ENTRIES = entry_table();
  localparam logic [64*10-1:0] SLOPES  = slope_table();

  // The leading zeros are counted before the register and shifted out
  // after it. The count narrows a window of 8 and 4 bits.
  logic [3:0]  zeros;
  logic [7:0]  window8;
  logic [3:0]  window4;
  logic [3:0]  zeros_1;
  logic [14:0] value_1;
  logic [14:0] normalized;
  logic [5:0]  index;

  assign zeros[3] = value[14:7] == 8'd0;
  assign window8 = zeros[3] ? {value[6:0], 1'b1} : value[14:7];
  assign zeros[2] = window8[7:4] == 4'd0;
  assign window4 = zeros[2] ? window8[3:0] : window8[7:4];
  assign zeros[1] = window4[3:2] == 2'd0;
  assign zeros[0] = zeros[1] ? !window4[1] : !window4[3];

  always_ff @(posedge clk) begin
    zeros_1 <= zeros;
    value_1 <= value;
  end

  // Normalize to 2^14 <= value << zeros < 2^15
  assign normalized = value_1 << zeros_1;
  assign exponent = 4'd14 - zeros_1;
  assign index = normalized[13:8];
  assign fraction = normalized[7:0];
  assign entry = ENTRIES[17*index +: 17];
  assign slope = SLOPES[10*index +: 10];

endmodule
