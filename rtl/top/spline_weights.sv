// Cubic B-spline weights of one axis

module spline_weights (
  input  logic        clk,
  input  logic [13:0] fraction,
  output logic [63:0] weights
);

  // rounding threshold of the 27 bits below the weight LSB, ceil(5 * 2^27 / 6)
  localparam logic [26:0] ROUND_UP_FROM = 27'd111848107;

  logic [13:0] square_fraction;
  logic [27:0] square;
  logic        square_sticky;
  logic [13:0] cube_fraction;
  logic [27:0] cube_square;
  logic [34:0] cube_upper;
  logic [34:0] cube_lower;
  logic        cube_sticky;
  logic [42:0] cube;
  logic [42:0] outer_numerator;
  logic [42:0] inner_low;
  logic [42:0] inner_high;
  logic [16:0] outer_high;
  logic [16:0] cube_high;
  logic        low_sticky;
  logic [15:0] low_integer;
  logic        low_round_up;
  logic [15:0] high_integer;
  logic        high_round_up;
  logic [15:0] weight_0;
  logic [15:0] weight_1;
  logic [15:0] weight_2;
  logic [15:0] weight_3;

  // Add two residues modulo 3
  function automatic logic [1:0] add_modulo_three(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    add_modulo_three = sum >= 3'd3 ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Divide by 3 in base 4. Since 4 = 1 modulo 3, the remainder ahead of each
  // digit is the sum of the digits above it, which a prefix tree forms quickly.
  function automatic logic [17:0] divide_three(input logic [17:0] value, output logic remainder);
    logic [8:0][1:0] digit;
    logic [8:0][1:0] residue;
    logic [8:0][1:0] above;
    logic [1:0]      top_pair;
    logic [1:0]      top_quad;
    logic [1:0]      middle_pair;
    logic [1:0]      low_pair;
    logic [3:0]      partial;
    for (int k = 0; k < 9; k++) begin
      digit[k] = value[2*k +: 2];
      residue[k] = digit[k] == 2'd3 ? 2'd0 : digit[k];
    end
    top_pair = add_modulo_three(residue[8], residue[7]);
    top_quad = add_modulo_three(top_pair, add_modulo_three(residue[6], residue[5]));
    middle_pair = add_modulo_three(residue[4], residue[3]);
    low_pair = add_modulo_three(residue[2], residue[1]);
    above[8] = 2'd0;
    above[7] = residue[8];
    above[6] = top_pair;
    above[5] = add_modulo_three(top_pair, residue[6]);
    above[4] = top_quad;
    above[3] = add_modulo_three(top_quad, residue[4]);
    above[2] = add_modulo_three(top_quad, middle_pair);
    above[1] = add_modulo_three(above[2], residue[2]);
    above[0] = add_modulo_three(top_quad, add_modulo_three(middle_pair, low_pair));
    for (int k = 0; k < 9; k++) begin
      partial = {above[k], digit[k]};
      divide_three[2*k +: 2] = 2'(partial / 4'd3);
    end
    remainder = add_modulo_three(above[0], residue[0]) != 2'd0;
  endfunction

  // Round P / (3 * 2^27) half to even, from H = P >> 26 and the OR of P[25:0]
  function automatic logic [15:0] round_third(input logic [16:0] high, input logic sticky);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] quotient;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        remainder;
    logic [15:0] truncated;
    quotient = divide_three({1'b0, high}, remainder);
    truncated = quotient[16:1];
    round_third = truncated + {15'd0, quotient[0] & (remainder | sticky | truncated[0])};
  endfunction

  // Square the fraction
  always_ff @(posedge clk) begin
    square_fraction <= fraction;
    square <= {14'd0, fraction} * {14'd0, fraction};
    square_sticky <= fraction[8:0] != 9'd0;
  end

  // Multiply the square by each half of the fraction
  always_ff @(posedge clk) begin
    cube_fraction <= square_fraction;
    cube_square <= square;
    cube_upper <= {7'd0, square} * {28'd0, square_fraction[13:7]};
    cube_lower <= {7'd0, square} * {28'd0, square_fraction[6:0]};
    cube_sticky <= square_sticky;
  end

  // Form the cube and the numerators modulo 2^43. Both cubes, F^3 and
  // (2^14 - F)^3, have nonzero bits below bit 26 exactly when F[8:0] is nonzero.
  assign cube = {1'b0, cube_upper, 7'd0} + {8'd0, cube_lower};
  assign outer_numerator = 43'h400_0000_0000 - {1'b0, cube_fraction, 28'd0} * 43'd3 + {1'b0, cube_square, 14'd0} * 43'd3 - {1'b0, cube_upper, 7'd0} - {8'd0, cube_lower};
  assign inner_low = {1'b0, cube_upper, 7'd0} + {8'd0, cube_lower} - {cube_square, 15'd0};
  assign inner_high = {1'b0, cube_fraction, 28'd0} + {1'b0, cube_square, 14'd0} - {1'b0, cube_upper, 7'd0} - {8'd0, cube_lower};

  always_ff @(posedge clk) begin
    outer_high <= 17'(outer_numerator >> 26);
    cube_high <= 17'(cube >> 26);
    low_sticky <= cube_sticky;
    low_integer <= inner_low[42:27];
    low_round_up <= inner_low[26:0] >= ROUND_UP_FROM;
    high_integer <= inner_high[42:27];
    high_round_up <= inner_high[26:0] >= ROUND_UP_FROM;
  end

  // Round the four weights. The inner ones never fall on a tie, so a fixed
  // threshold on the low bits replaces the division by 3.
  assign weight_0 = round_third(outer_high, low_sticky);
  assign weight_1 = low_integer + 16'd43691 + {15'd0, low_round_up};
  assign weight_2 = high_integer + 16'd10923 + {15'd0, high_round_up};
  assign weight_3 = round_third(cube_high, low_sticky);
  assign weights = {weight_3, weight_2, weight_1, weight_0};

endmodule
