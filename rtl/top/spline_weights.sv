// Cubic B-spline weights of one axis

module spline_weights (
  input  logic        clk,
  input  logic [13:0] fraction,
  output logic [63:0] weights
);

  // Every sum is formed modulo 2^43, as rows in carry-save form and one carry-propagate add at the end.
  // The trees and adders are written out as gates. Synthesis builds `+` and `*` only as fast as its own
  // estimate needs, and in placement those forms missed the clock by up to 90 ps more than that.
  typedef logic [42:0] word_t;
  typedef word_t rows_t [16];

  // Constant row of each sum. It holds the offset that turns the sum into the weight (rounding and, for the
  // inner weights, the threshold ceil(5 * 2^27 / 6) on the bits below the weight LSB) and the one of every
  // complemented row.
  localparam longint ROUND_UP_FROM = 111848107;
  localparam word_t OUTER_CONSTANT = word_t'((64'd3 << 26) + (64'd1 << 28) + (64'd1 << 29) + 64'd2);
  localparam word_t LOW_CONSTANT = word_t'((64'd43692 << 27) - ROUND_UP_FROM + (64'd1 << 15));
  localparam word_t HIGH_CONSTANT = word_t'((64'd10924 << 27) - ROUND_UP_FROM + 64'd2);
  localparam word_t CUBE_CONSTANT = word_t'(64'd3 << 26);

  logic [13:0] square_fraction;
  logic [27:2] square;
  logic [13:0] cube_fraction;
  logic [27:2] cube_square;
  logic [40:0] cube_sum;
  logic [41:8] cube_carry;
  logic [15:0] outer_high;
  logic [15:0] inner_low;
  logic [15:0] inner_high;
  logic [15:0] cube_high;

  // Add three rows into two
  function automatic void carry_save(input word_t first, input word_t second, input word_t third,
                                     output word_t sum, output word_t carry);
    logic [41:0] majority;
    majority = first[41:0] & second[41:0] | first[41:0] & third[41:0] | second[41:0] & third[41:0];
    sum = first ^ second ^ third;
    carry = {majority, 1'b0};
  endfunction

  // Reduce up to 16 rows to two, three rows into two at each level
  function automatic void reduce(input rows_t rows, input int count, output word_t sum, output word_t carry);
    rows_t level;
    rows_t next;
    int    size;
    int    groups;
    level = rows;
    size = count;
    for (int depth = 0; depth < 8; depth++) begin
      if (size > 2) begin
        groups = size / 3;
        next = '{default: '0};
        for (int group = 0; group < 5; group++) begin
          if (group < groups) begin
            carry_save(level[3*group], level[3*group+1], level[3*group+2], next[2*group], next[2*group+1]);
          end
        end
        for (int left = 0; left < 2; left++) begin
          if (3*groups + left < size) begin
            next[2*groups + left] = level[3*groups + left];
          end
        end
        level = next;
        size = 2*groups + size - 3*groups;
      end
    end
    sum = level[0];
    carry = level[1];
  endfunction

  // Add two words with a Sklansky prefix tree
  function automatic word_t add(input word_t first, input word_t second);
    word_t generate_bits;
    word_t propagate_bits;
    word_t group_generate;
    word_t group_propagate;
    logic [5:0] below;
    generate_bits = first & second;
    propagate_bits = first ^ second;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int step = 0; step < 6; step++) begin
      for (int bit_index = 0; bit_index < 43; bit_index++) begin
        if ((bit_index >> step) % 2 == 1) begin
          below = 6'(((bit_index >> step) << step) - 1);
          group_generate[bit_index] = group_generate[bit_index] | group_propagate[bit_index] & group_generate[below];
          group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[below];
        end
      end
    end
    add = propagate_bits ^ {group_generate[41:0], 1'b0};
  endfunction

  // Add two residues modulo 3
  function automatic logic [1:0] add_modulo_three(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    add_modulo_three = sum >= 3'd3 ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Divide by 3 in base 4. Since 4 = 1 modulo 3, the remainder ahead of each digit is the sum of the
  // digits above it, which a prefix tree forms from the top.
  function automatic logic [15:0] divide_three(input logic [15:0] value);
    logic [7:0][1:0] digit;
    logic [7:0][1:0] residue;
    logic [7:0][1:0] from_top;
    logic [1:0]      above;
    logic [3:0]      partial;
    logic [2:0]      below;
    for (int k = 0; k < 8; k++) begin
      digit[k] = value[2*k +: 2];
      residue[k] = digit[k] == 2'd3 ? 2'd0 : digit[k];
    end
    for (int k = 0; k < 8; k++) begin
      from_top[k] = residue[7-k];
    end
    for (int step = 0; step < 3; step++) begin
      for (int k = 0; k < 8; k++) begin
        if ((k >> step) % 2 == 1) begin
          below = 3'(((k >> step) << step) - 1);
          from_top[k] = add_modulo_three(from_top[k], from_top[below]);
        end
      end
    end
    for (int k = 0; k < 8; k++) begin
      above = k == 7 ? 2'd0 : from_top[6-k];
      partial = {above, digit[k]};
      divide_three[2*k +: 2] = 2'(partial / 4'd3);
    end
  endfunction

  // Square the fraction. Row k holds F[k] * 2^2k and the products F[k] F[j] * 2^(k+j+1) for j > k; rows
  // k and k + 7 cover disjoint bits from k = 1 on, so eight rows hold the square. Bit 0 of the square is
  // F[0] and bit 1 is zero.
  rows_t square_rows;
  word_t square_row_sum;
  word_t square_row_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  word_t square_value;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    square_rows = '{default: '0};
    for (int k = 0; k < 14; k++) begin
      square_rows[k % 7 + (k == 7 ? 7 : 0)][2*k] = fraction[k];
      for (int j = k + 1; j < 14; j++) begin
        square_rows[k % 7 + (k == 7 ? 7 : 0)][k+j+1] = fraction[k] & fraction[j];
      end
    end
    reduce(square_rows, 8, square_row_sum, square_row_carry);
    square_value = add(square_row_sum, square_row_carry);
  end

  always_ff @(posedge clk) begin
    square_fraction <= fraction;
    square <= square_value[27:2];
  end

  // Multiply the square by the fraction into carry-save form. Bits 42:41 of the sum and bits 42 and 7:0
  // of the carry are always zero in this tree, so they are not registered.
  logic [27:0] full_square;
  rows_t       cube_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  word_t       cube_row_sum;
  word_t       cube_row_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign full_square = {square, 1'b0, square_fraction[0]};

  always_comb begin
    cube_rows = '{default: '0};
    for (int k = 0; k < 14; k++) begin
      cube_rows[k] = {15'd0, full_square & {28{square_fraction[k]}}} << k;
    end
    reduce(cube_rows, 14, cube_row_sum, cube_row_carry);
  end

  always_ff @(posedge clk) begin
    cube_fraction <= square_fraction;
    cube_square <= square;
    cube_sum <= cube_row_sum[40:0];
    cube_carry <= cube_row_carry[41:8];
  end

  // Form the four sums, with Q = F^2 and K = F^3 in carry-save form. Bits 42:27 of the low and high sums
  // are w1 and w2; those of the outer and cube sums, divided by 3, are w0 and w3:
  //   outer  2^42 - 3 * 2^28 F + 3 * 2^14 Q - K + 3 * 2^26
  //   low    K - 2^15 Q + 43692 * 2^27 - 111848107
  //   high   2^28 F + 2^14 Q - K + 10924 * 2^27 - 111848107
  //   cube   K + 3 * 2^26
  // A negative row is complemented, and its one goes into the constant row.
  word_t       stage_sum;
  word_t       stage_carry;
  logic [27:0] stage_square;
  logic [27:0] stage_square_inverse;
  logic [13:0] stage_fraction_inverse;
  rows_t       outer_rows;
  rows_t       low_rows;
  rows_t       high_rows;
  rows_t       cube_sum_rows;
  word_t       outer_row_sum;
  word_t       outer_row_carry;
  word_t       low_row_sum;
  word_t       low_row_carry;
  word_t       high_row_sum;
  word_t       high_row_carry;
  word_t       cube_row_total;
  word_t       cube_row_spare;
  /* verilator lint_off UNUSEDSIGNAL */
  word_t       outer_value;
  word_t       low_value;
  word_t       high_value;
  word_t       cube_value;
  /* verilator lint_on UNUSEDSIGNAL */

  assign stage_sum = {2'd0, cube_sum};
  assign stage_carry = {1'b0, cube_carry, 8'd0};
  assign stage_square = {cube_square, 1'b0, cube_fraction[0]};
  assign stage_square_inverse = ~stage_square;
  assign stage_fraction_inverse = ~cube_fraction;

  always_comb begin
    outer_rows = '{default: '0};
    outer_rows[0] = ~stage_sum;
    outer_rows[1] = ~stage_carry;
    outer_rows[2] = word_t'(stage_square) << 14;
    outer_rows[3] = word_t'(stage_square) << 15;
    outer_rows[4] = word_t'(stage_fraction_inverse) << 28;
    outer_rows[5] = word_t'(stage_fraction_inverse) << 29;
    outer_rows[6] = OUTER_CONSTANT;
    reduce(outer_rows, 7, outer_row_sum, outer_row_carry);
    outer_value = add(outer_row_sum, outer_row_carry);

    low_rows = '{default: '0};
    low_rows[0] = stage_sum;
    low_rows[1] = stage_carry;
    low_rows[2] = word_t'(stage_square_inverse) << 15;
    low_rows[3] = LOW_CONSTANT;
    reduce(low_rows, 4, low_row_sum, low_row_carry);
    low_value = add(low_row_sum, low_row_carry);

    high_rows = '{default: '0};
    high_rows[0] = ~stage_sum;
    high_rows[1] = ~stage_carry;
    high_rows[2] = word_t'(stage_square) << 14;
    high_rows[3] = word_t'(cube_fraction) << 28;
    high_rows[4] = HIGH_CONSTANT;
    reduce(high_rows, 5, high_row_sum, high_row_carry);
    high_value = add(high_row_sum, high_row_carry);

    cube_sum_rows = '{default: '0};
    cube_sum_rows[0] = stage_sum;
    cube_sum_rows[1] = stage_carry;
    cube_sum_rows[2] = CUBE_CONSTANT;
    reduce(cube_sum_rows, 3, cube_row_total, cube_row_spare);
    cube_value = add(cube_row_total, cube_row_spare);
  end

  always_ff @(posedge clk) begin
    outer_high <= outer_value[42:27];
    inner_low <= low_value[42:27];
    inner_high <= high_value[42:27];
    cube_high <= cube_value[42:27];
  end

  // Divide the outer weights by 3. Neither cube falls on a tie, since the power of 2 in a cube is a
  // multiple of 3 and a tie needs 2^26, so the added 3 * 2^26 rounds them exactly.
  assign weights = {divide_three(cube_high), inner_high, inner_low, divide_three(outer_high)};

endmodule
