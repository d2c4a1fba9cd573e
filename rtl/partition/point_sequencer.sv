// Point sequencer

module point_sequencer
  import ljpme_pkg::*;
#(
  parameter int SELECT_BITS = 1
) (
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic                                   pos_x,
  input  logic                                   pos_y,
  input  logic                                   packet_valid,
  input  logic [1:0]                             packet_op,
  input  logic                                   packet_last,
  input  logic [11:0]                            packet_index,
  input  logic [2:0][3:0][WEIGHT_BITS-1:0]       packet_weight,
  input  logic [GRIDS-1:0][COEF_BITS-1:0]        packet_coef,
  output logic [4:0]                             stage_load,
  output logic [LANES-1:0][2:0][WEIGHT_BITS-1:0] point_weight,
  output logic [3:0]                             bank_read,
  output logic [3:0][7:0]                        bank_address,
  output logic [GRIDS-1:0][COEF_BITS-1:0]        low_coef,
  output logic [GRIDS-1:0][COEF_BITS-1:0]        high_coef,
  output logic                                   done
);

  localparam int STEP_BITS = SELECT_BITS + 2;
  localparam logic [STEP_BITS-1:0] LAST_STEP = '1;
  localparam int COUNT_BITS = $clog2(PART_DONE_LATENCY);
  localparam logic [COUNT_BITS-1:0] DONE_START = COUNT_BITS'(PART_DONE_LATENCY - 2);

  logic                        start;
  logic                        issue;
  logic                        running;
  logic [STEP_BITS-1:0]        step;
  logic                        step_y;
  logic                        step_x;
  logic [3:0]                  index_x;
  logic [3:0]                  index_y;
  logic [3:0]                  index_z;
  logic                        first_x;
  logic                        first_y;
  logic [2:0]                  origin_x;
  logic [2:0]                  origin_y;
  logic                        low_load;
  logic                        high_load;
  logic                        low_clk;
  logic                        high_clk;
  logic                        frame_end;
  logic [COUNT_BITS-1:0]       countdown;
  logic [3:0]                  stage_valid;
  logic [3:0][SELECT_BITS-1:0] stage_select;
  logic [3:0][2:0]             stage_x;
  logic [3:0][2:0]             stage_y;
  logic [3:0][3:0]             stage_z;

  // step through the points of an atom
  assign start = packet_valid & (packet_op == OP_SPREAD);
  assign issue = start | running;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      step <= '0;
    end else if (issue) begin
      running <= (step != LAST_STEP);
      step <= step + 1'b1;
    end
  end

  // walk x outer and y inner within a bank
  assign step_y = step[SELECT_BITS];
  assign step_x = step[SELECT_BITS+1];

  // find the stencil points of this parity class
  assign index_x = packet_index[3:0];
  assign index_y = packet_index[7:4];
  assign index_z = packet_index[11:8];
  assign first_x = pos_x ^ index_x[0];
  assign first_y = pos_y ^ index_y[0];
  assign origin_x = index_x[3:1] + {2'b00, index_x[0] & ~pos_x};
  assign origin_y = index_y[3:1] + {2'b00, index_y[0] & ~pos_y};

  // select the weights for each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] bank;
    logic [1:0] order_z;

    assign bank = 2'(lane << SELECT_BITS) | 2'(step[SELECT_BITS-1:0]);
    assign order_z = bank - index_z[1:0];

    assign point_weight[lane][0] = packet_weight[0][{step_x, first_x}];
    assign point_weight[lane][1] = packet_weight[1][{step_y, first_y}];
    assign point_weight[lane][2] = packet_weight[2][order_z];
  end

  // carry the point along the lane stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_select[0] <= step[SELECT_BITS-1:0];
    stage_x[0] <= origin_x + {2'b00, step_x};
    stage_y[0] <= origin_y + {2'b00, step_y};
    stage_z[0] <= index_z;
    for (int stage = 1; stage < 4; stage++) begin
      stage_select[stage] <= stage_select[stage-1];
      stage_x[stage] <= stage_x[stage-1];
      stage_y[stage] <= stage_y[stage-1];
      stage_z[stage] <= stage_z[stage-1];
    end
  end

  assign stage_load = {stage_valid, issue};

  // The bank is read while the last lane stage computes, so the read data
  // meets the registered result in the next cycle.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_read[bank] = stage_valid[3] & (stage_select[3] == SELECT_BITS'(bank));
    assign bank_address[bank] = {stage_x[3], stage_y[3], 2'((stage_z[3] + 4'(3 - bank)) >> 2)};
  end

  // hold the coefficients for lane stages 3 and 4
  assign low_load = running & (step == STEP_BITS'(2));
  assign high_load = running & (step == STEP_BITS'(3));

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_coef <= packet_coef;
  end

  always_ff @(posedge high_clk) begin
    high_coef <= packet_coef;
  end

  // count down from the last atom to its final write
  assign frame_end = packet_valid & packet_last & ((packet_op == OP_SPREAD) | (packet_op == OP_EMPTY));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      countdown <= '0;
      done <= 1'b0;
    end else begin
      if (frame_end) begin
        countdown <= DONE_START;
      end else if (countdown != '0) begin
        countdown <= countdown - 1'b1;
      end
      done <= (countdown == COUNT_BITS'(1));
    end
  end

endmodule
