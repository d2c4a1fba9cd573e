// Spread lane

module spread_lane
  import ljpme_pkg::*;
#(
  parameter int UPDATE_BITS = 26
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [4:0]                        stage_load,
  input  logic [2:0][WEIGHT_BITS-1:0]       point_weight,
  input  logic [GRIDS-1:0][COEF_BITS-1:0]   low_coef,
  input  logic [GRIDS-1:0][COEF_BITS-1:0]   high_coef,
  output logic [GRIDS-1:0][UPDATE_BITS-1:0] result
);

  // split the point weight, round Q1.59 to Q7.25
  localparam int ACC_FRACTION = 25;
  localparam int HALF_BITS = 3 * WEIGHT_BITS / 2;
  localparam int PRODUCT_BITS = COEF_BITS + HALF_BITS + 1;
  localparam int SUM_BITS = PRODUCT_BITS - 1;
  localparam int TOP_BITS = PRODUCT_BITS - HALF_BITS;
  localparam int ROUND_SHIFT = 3 * WEIGHT_BITS + COEF_BITS - 1 - ACC_FRACTION;
  localparam int TIE_BITS = ROUND_SHIFT - HALF_BITS;
  localparam logic signed [PRODUCT_BITS-1:0] HALF_LSB = PRODUCT_BITS'(64'd1 << (ROUND_SHIFT - 1));

  logic [4:0]                     stage_clk;
  logic [2:0][WEIGHT_BITS-1:0]    stage1_weight;
  logic [2*WEIGHT_BITS-1:0]       stage2_weight_xy;
  logic [WEIGHT_BITS-1:0]         stage2_weight_z;
  logic [3*WEIGHT_BITS-1:0]       stage3_weight;
  logic [HALF_BITS-1:0]           stage4_weight;
  logic [GRIDS-1:0][TOP_BITS-1:0] stage4_top;
  logic [GRIDS-1:0]               stage4_sticky;

  // clock each stage only while a point enters it
  for (genvar stage = 0; stage < 5; stage++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // register the selected weights
  always_ff @(posedge stage_clk[0]) begin
    stage1_weight <= point_weight;
  end

  // multiply wx by wy
  always_ff @(posedge stage_clk[1]) begin
    stage2_weight_xy <= stage1_weight[0] * stage1_weight[1];
    stage2_weight_z <= stage1_weight[2];
  end

  // form the exact point weight
  always_ff @(posedge stage_clk[2]) begin
    stage3_weight <= stage2_weight_xy * stage2_weight_z;
  end

  // keep the high half of the point weight
  always_ff @(posedge stage_clk[3]) begin
    stage4_weight <= stage3_weight[3*WEIGHT_BITS-1:HALF_BITS];
  end

  // The low product leaves bits below the top when a coefficient bit at position p
  // meets a weight bit under HALF_BITS - p, so the sticky bit takes no sum of the product.
  logic [COEF_BITS-1:0] low_nonzero;

  for (genvar position = 0; position < COEF_BITS; position++) begin : g_nonzero
    assign low_nonzero[position] = |stage3_weight[HALF_BITS-1-position:0];
  end

  for (genvar grid = 0; grid < GRIDS; grid++) begin : g_grid
    logic signed [PRODUCT_BITS-1:0] low_product;
    logic signed [SUM_BITS-1:0]     high_product;
    logic signed [SUM_BITS-1:0]     total;
    logic                           tie;

    // Half an output LSB is added here, so the shift rounds half up. A tie, with
    // nothing left below the LSB, then has its LSB cleared: round to nearest even.
    assign low_product = $signed(low_coef[grid]) * $signed({1'b0, stage3_weight[HALF_BITS-1:0]}) + HALF_LSB;

    always_ff @(posedge stage_clk[3]) begin
      stage4_top[grid] <= low_product[PRODUCT_BITS-1:HALF_BITS];
      stage4_sticky[grid] <= |(low_coef[grid] & low_nonzero);
    end

    // add the high half product and round
    assign high_product = $signed(high_coef[grid]) * $signed({1'b0, stage4_weight});
    assign total = high_product + {{(SUM_BITS-TOP_BITS){stage4_top[grid][TOP_BITS-1]}}, stage4_top[grid]};
    assign tie = (total[TIE_BITS-1:0] == '0) & ~stage4_sticky[grid];

    always_ff @(posedge stage_clk[4]) begin
      result[grid] <= {total[SUM_BITS-1:TIE_BITS+1], total[TIE_BITS] & ~tie};
    end
  end

endmodule
