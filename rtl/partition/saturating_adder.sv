// Saturating accumulator adder

module saturating_adder #(
  parameter int WIDTH = 32,
  parameter int ADDEND_BITS = 26
) (
  input  logic [WIDTH-1:0]       value,
  input  logic [ADDEND_BITS-1:0] addend,
  output logic [WIDTH-1:0]       sum,
  output logic                   overflow
);

  localparam logic [WIDTH-1:0] MAXIMUM = {1'b0, {(WIDTH-1){1'b1}}};
  localparam logic [WIDTH-1:0] MINIMUM = {1'b1, {(WIDTH-1){1'b0}}};

  logic [WIDTH:0] total;
  logic           above;
  logic           below;

  // add one bit wider
  assign total = {value[WIDTH-1], value} + {{(WIDTH+1-ADDEND_BITS){addend[ADDEND_BITS-1]}}, addend};

  // clamp at the rails
  assign above = ~total[WIDTH] & total[WIDTH-1];
  assign below = total[WIDTH] & ~total[WIDTH-1];
  assign overflow = above | below;

  always_comb begin
    if (above) begin
      sum = MAXIMUM;
    end else if (below) begin
      sum = MINIMUM;
    end else begin
      sum = total[WIDTH-1:0];
    end
  end

endmodule
