// ============================================================================
// ldl_lane_booth.sv
// Radix-4 Booth partial product rows
// ============================================================================

module ldl_lane_booth #(
  parameter int MULTIPLICAND = 16,
  parameter int MULTIPLIER   = 16,
  parameter int WIDTH        = 34,
  parameter int ROUND        = -1,
  parameter bit REGISTERED   = 1'b0,
  localparam int ROWS        = MULTIPLIER / 2 + 1
) (
  input  logic                       clk,
  input  logic [MULTIPLICAND-1:0]    multiplicand,
  input  logic [MULTIPLIER-1:0]      multiplier,
  input  logic                       negate,
  output logic [ROWS-1:0][WIDTH-1:0] rows
);

  localparam int DIGITS = MULTIPLIER / 2;

  // ROUND is the position of a one added to the sum of the rows, or -1.
  // It joins the last row, in the constant or, at the position of a
  // digit's correction bit, as that bit plus one.
  localparam bit ROUND_DIGIT = ROUND >= 0 && ROUND % 2 == 0 && ROUND / 2 < DIGITS;

  // The sign bit of every row is inverted and the rows' weights of -2^sign
  // are collected in one constant. The constant starts above the last
  // correction bit as long as MULTIPLIER <= MULTIPLICAND + 1, so both share
  // the last row.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] constant;
    constant = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (2 * i + MULTIPLICAND < WIDTH) begin
        constant = constant - (WIDTH'(1) << (2 * i + MULTIPLICAND));
      end
    end
    if (ROUND >= 0 && !ROUND_DIGIT) begin
      constant = constant + (WIDTH'(1) << ROUND);
    end
    return constant;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = sign_constant();

  // Digits of the multiplier, registered when the multiplier belongs to
  // the previous stage
  logic [MULTIPLIER:0] window;
  logic [DIGITS-1:0]   one;
  logic [DIGITS-1:0]   two;
  logic [DIGITS-1:0]   negative;
  logic [DIGITS-1:0]   one_next;
  logic [DIGITS-1:0]   two_next;
  logic [DIGITS-1:0]   negative_next;
  logic [WIDTH-1:0]    correction;

  assign window = {multiplier, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : encode
    assign one_next[i] = window[2*i+1] ^ window[2*i];
    assign two_next[i] = (window[2*i+2] & ~window[2*i+1] & ~window[2*i])
                       | (~window[2*i+2] & window[2*i+1] & window[2*i]);
    assign negative_next[i] = window[2*i+2] ^ negate;
  end

  if (REGISTERED) begin : digit_register
    always_ff @(posedge clk) begin
      one <= one_next;
      two <= two_next;
      negative <= negative_next;
    end
  end else begin : digit_wires
    assign one = one_next;
    assign two = two_next;
    assign negative = negative_next;
  end

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [MULTIPLICAND:0] multiple;
    logic [MULTIPLICAND:0] signed_multiple;
    logic [WIDTH-1:0]      row;

    assign multiple = ({(MULTIPLICAND + 1){one[i]}} & {multiplicand[MULTIPLICAND-1], multiplicand})
                    | ({(MULTIPLICAND + 1){two[i]}} & {multiplicand, 1'b0});

    assign signed_multiple = multiple ^ {(MULTIPLICAND + 1){negative[i]}};
    assign row = WIDTH'({~signed_multiple[MULTIPLICAND], signed_multiple[MULTIPLICAND-1:0]}) << (2 * i);
    assign rows[i] = row;
  end

  always_comb begin
    correction = CONSTANT;
    for (int i = 0; i < DIGITS; i++) begin
      if (2 * i < WIDTH) begin
        if (ROUND_DIGIT && 2 * i == ROUND) begin
          correction[2*i] = ~negative[i];
          correction[2*i+1] = negative[i];
        end else begin
          correction[2*i] = negative[i];
        end
      end
    end
  end

  assign rows[ROWS-1] = correction;

endmodule
