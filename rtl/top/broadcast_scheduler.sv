// Broadcast scheduler

module broadcast_scheduler
  import ljpme_pkg::*;
#(
  parameter int CREDITS = 8
) (
  input  logic              clk,
  input  logic              reset_n,

  // show-ahead atom
  input  logic              head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       head_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [41:0]       head_fractions,
  output logic              head_pop,

  // coefficient lookup
  output logic              lookup,
  output logic [7:0]        lookup_type,
  input  logic [83:0]       coefficients,

  // readout credits from the east strip
  input  logic              credit_return,

  // events
  output logic              range_error,
  output logic              readout_start,

  // broadcast register, one copy for each partition row (0 south, 1 north)
  output logic [1:0]        bcast_valid,
  output logic [1:0][1:0]   bcast_op,
  output logic [1:0]        bcast_last,
  output logic [1:0][11:0]  bcast_index,
  output logic [1:0][191:0] bcast_weight,
  output logic [1:0][83:0]  bcast_coef
);

  localparam int AGE_BITS = $clog2(ATOM_SLOT + 2);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // cycles from the last atom's pop to the first READ issue, less one
  localparam logic [4:0] READ_WAIT = 5'(READ_GAP + 1);

  typedef enum logic [1:0] {
    SPREAD,
    WAIT,
    READ
  } phase_t;

  phase_t                 phase;
  logic [AGE_BITS-1:0]    slot_age;
  logic                   slot_free;
  logic                   out_of_range;
  logic [4:0]             wait_count;
  logic [10:0]            beat;
  logic [CREDIT_BITS-1:0] credits;
  logic                   issue;
  logic                   issue_last;
  logic                   atom_valid_1;
  logic [1:0]             atom_op_1;
  logic                   atom_last_1;
  logic [11:0]            atom_index_1;
  logic                   atom_valid_2;
  logic [1:0]             atom_op_2;
  logic                   atom_last_2;
  logic [11:0]            atom_index_2;
  logic                   atom_valid_3;
  logic [1:0]             atom_op_3;
  logic                   atom_last_3;
  logic [11:0]            atom_index_3;
  logic [63:0]            weight_x;
  logic [63:0]            weight_y;
  logic [63:0]            weight_z;

  // Reserve a broadcast slot ATOM_SLOT or more cycles after the last one, an even distance away
  assign slot_free = slot_age == AGE_BITS'(ATOM_SLOT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_age <= AGE_BITS'(ATOM_SLOT);
    end else if (head_pop) begin
      slot_age <= AGE_BITS'(1);
    end else if (slot_age == AGE_BITS'(ATOM_SLOT + 1)) begin
      slot_age <= AGE_BITS'(ATOM_SLOT);
    end else begin
      slot_age <= slot_age + AGE_BITS'(1);
    end
  end

  // Pop an atom only into a reserved slot
  assign head_pop = phase == SPREAD & head_valid & slot_free;
  assign lookup = head_pop;
  assign lookup_type = head_word[61:54];
  assign readout_start = head_pop & head_word[63];

  // Alternate between spreading and the readout
  assign issue = phase == READ & credits != CREDIT_BITS'(0);
  assign issue_last = beat == 11'(BEATS - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= SPREAD;
      wait_count <= 5'd0;
      beat <= 11'd0;
    end else begin
      case (phase)
        SPREAD: begin
          if (readout_start) begin
            phase <= WAIT;
            wait_count <= READ_WAIT;
          end
        end
        WAIT: begin
          if (wait_count == 5'd0) begin
            phase <= READ;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end
        default: begin
          if (issue) begin
            beat <= beat + 11'd1;
            if (issue_last) begin
              phase <= SPREAD;
            end
          end
        end
      endcase
    end
  end

  // Spend a credit for each READ packet
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else if (issue && !credit_return) begin
      credits <= credits - CREDIT_BITS'(1);
    end else if (!issue && credit_return) begin
      credits <= credits + CREDIT_BITS'(1);
    end
  end

  // Check the range and take the popped atom
  assign out_of_range = head_word[17:14] > 4'd12 | head_word[35:32] > 4'd12 | head_word[53:50] > 4'd12;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      atom_valid_1 <= 1'b0;
    end else begin
      atom_valid_1 <= head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      atom_op_1 <= out_of_range ? OP_EMPTY : OP_SPREAD;
      atom_last_1 <= head_word[63];
      atom_index_1 <= {head_word[53:50], head_word[35:32], head_word[17:14]};
    end
  end

  assign range_error = atom_valid_1 & atom_op_1 == OP_EMPTY;

  // Generate the weights while the table is read. The generator runs on the
  // fractions of the show-ahead register, so its first stage works in the cycle of the pop.
  spline_weights u_weights_x (
    .clk      (clk),
    .fraction (head_fractions[13:0]),
    .weights  (weight_x)
  );

  spline_weights u_weights_y (
    .clk      (clk),
    .fraction (head_fractions[27:14]),
    .weights  (weight_y)
  );

  spline_weights u_weights_z (
    .clk      (clk),
    .fraction (head_fractions[41:28]),
    .weights  (weight_z)
  );

  // Carry the packet fields alongside the weights
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      atom_valid_2 <= 1'b0;
      atom_valid_3 <= 1'b0;
    end else begin
      atom_valid_2 <= atom_valid_1;
      atom_valid_3 <= atom_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    atom_op_2 <= atom_op_1;
    atom_last_2 <= atom_last_1;
    atom_index_2 <= atom_index_1;
    atom_op_3 <= atom_op_2;
    atom_last_3 <= atom_last_2;
    atom_index_3 <= atom_index_2;
  end

  // Load the broadcast register of each row
  for (genvar row = 0; row < 2; row++) begin : g_row
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bcast_valid[row] <= 1'b0;
      end else begin
        bcast_valid[row] <= atom_valid_3 | issue;
      end
    end

    always_ff @(posedge clk) begin
      bcast_op[row] <= issue ? OP_READ : atom_op_3;
      bcast_last[row] <= issue ? issue_last : atom_last_3;
      bcast_index[row] <= issue ? {1'b0, beat} : atom_index_3;
      bcast_weight[row] <= {weight_z, weight_y, weight_x};
    end

    // The table data arrives a cycle before the weights
    always_ff @(posedge clk) begin
      if (atom_valid_2) begin
        bcast_coef[row] <= coefficients;
      end
    end
  end

endmodule
