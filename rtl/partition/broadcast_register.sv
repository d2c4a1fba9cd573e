// Broadcast input register

module broadcast_register
  import ljpme_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,
  input  logic                              accept,
  input  logic                              in_valid,
  input  logic [1:0]                        in_op,
  input  logic                              in_last,
  input  logic [11:0]                       in_index,
  input  logic [12*WEIGHT_BITS-1:0]         in_weight,
  input  logic [GRIDS*COEF_BITS-1:0]        in_coef,
  output logic                              valid,
  output logic [1:0]                        op,
  output logic                              last,
  output logic [11:0]                       index,
  output logic [12*WEIGHT_BITS-1:0]         weight,
  output logic [GRIDS*COEF_BITS-1:0]        coef
);

  logic field_clk;

  // take a packet unless the banks are clearing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid & accept;
    end
  end

  // hold the fields until the next packet
  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    op <= in_op;
    last <= in_last;
    index <= in_index;
    weight <= in_weight;
    coef <= in_coef;
  end

endmodule
