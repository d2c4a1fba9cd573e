// Readout register and merge

module readout_register
  import ljpme_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic [3:0]                          data_select,
  input  logic [3:0][POINT_BITS-1:0]          bank_value,
  input  logic [3:0][GRIDS-1:0]               bank_saturated,
  input  logic                                done,
  input  logic                                rdo_in_valid,
  input  logic                                rdo_in_done,
  input  logic [GRIDS-1:0]                    rdo_in_sat,
  input  logic [POINT_BITS-1:0]               rdo_in_data,
  output logic                                rdo_out_valid,
  output logic                                rdo_out_done,
  output logic [GRIDS-1:0]                    rdo_out_sat,
  output logic [2*POINT_BITS-1:0]             rdo_out_data
);

  logic                  own_load;
  logic                  own_clk;
  logic                  own_valid;
  logic [POINT_BITS-1:0] own_next;
  logic [POINT_BITS-1:0] own_data;
  logic [GRIDS-1:0]      own_next_sat;
  logic [GRIDS-1:0]      own_sat;
  logic                  forward_clk;
  logic                  forward_done;
  logic [GRIDS-1:0]      forward_sat;
  logic [POINT_BITS-1:0] forward_data;

  // pick the bank that served the read
  assign own_load = |data_select;

  always_comb begin
    own_next = '0;
    own_next_sat = '0;
    for (int bank = 0; bank < 4; bank++) begin
      own_next = own_next | ({POINT_BITS{data_select[bank]}} & bank_value[bank]);
      own_next_sat = own_next_sat | bank_saturated[bank];
    end
  end

  clock_gate u_own_gate (
    .clk         (clk),
    .enable      (own_load),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_data <= own_next;
  end

  // register own flags and the neighbour's flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      own_valid <= 1'b0;
      own_sat <= '0;
      forward_done <= 1'b0;
      forward_sat <= '0;
    end else begin
      own_valid <= own_load;
      own_sat <= own_next_sat;
      forward_done <= rdo_in_done;
      forward_sat <= rdo_in_sat;
    end
  end

  // load the neighbour's point only with a beat
  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (rdo_in_valid),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= rdo_in_data;
  end

  // Drive the merged beat straight from the two registers, which hold the same
  // beat; a further register would pair it with the neighbour's next point.
  assign rdo_out_valid = own_valid;
  assign rdo_out_done = done | forward_done;
  assign rdo_out_sat = own_sat | forward_sat;
  assign rdo_out_data = {own_data, forward_data};

endmodule
