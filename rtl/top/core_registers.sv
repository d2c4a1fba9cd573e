// Core-domain registers and request handshake

module core_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_entry_n,
  input  logic        reset_branch_n,

  // requests from the AXI side
  input  logic        axi_resetting,
  input  logic        request,
  input  logic        request_arm,
  input  logic        request_table_write,
  input  logic        request_table_read,
  input  logic        request_sat_clear,
  input  logic        request_range_clear,
  input  logic [6:0]  request_mask,
  output logic        acknowledge,

  // actions
  output logic        arm_write,
  output logic        table_write,
  output logic        table_read,
  input  logic        table_done,

  // events
  input  logic        frame_start,
  input  logic        range_error,
  input  logic        readout_start,
  input  logic        spread_done,
  input  logic        readout_end,
  input  logic [6:0]  sat_events,

  // status
  input  logic        armed,
  output logic        core_held,
  output logic [4:0]  status,
  output logic [6:0]  sat_flags,
  output logic [15:0] range_count,
  output logic        range_flag
);

  // partition reset entry plus one bank write per address
  localparam logic [8:0] CLEAR_CYCLES = 9'd257;

  logic       request_seen;
  logic       accept;
  logic       table_command;
  logic       table_busy;
  logic       sat_clear;
  logic       range_clear;
  logic [8:0] clear_count;
  logic [7:0] frames_spreading;
  logic [1:0] readouts_open;
  logic       reading_out;
  logic       spreading;

  // Count the partitions' bank clear after the reset leaves rise
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_count <= CLEAR_CYCLES;
    end else if (clear_count != 9'd0) begin
      clear_count <= clear_count - 9'd1;
    end
  end

  // Hold the ports from the first reset stage to the end of the clear
  assign core_held = !reset_entry_n | !reset_branch_n | !reset_n | clear_count != 9'd0;

  // Take a request only when idle, and treat the AXI side's reset as no request
  assign request_seen = request & !axi_resetting;
  assign accept = request_seen & !acknowledge & !table_busy & !core_held;
  assign table_command = request_table_write | request_table_read;

  assign arm_write = accept & request_arm;
  assign table_write = accept & request_table_write;
  assign table_read = accept & request_table_read;
  assign sat_clear = accept & request_sat_clear;
  assign range_clear = accept & request_range_clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_busy <= 1'b0;
    end else if (accept && table_command) begin
      table_busy <= 1'b1;
    end else if (table_done) begin
      table_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !request_seen) begin
      acknowledge <= 1'b0;
    end else if ((accept && !table_command) || table_done) begin
      acknowledge <= 1'b1;
    end
  end

  // Set saturation flags, a new event winning over a clear
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sat_flags <= 7'd0;
    end else begin
      sat_flags <= (sat_flags & ~(request_mask & {7{sat_clear}})) | sat_events;
    end
  end

  // Count out-of-range atoms, saturating at 65535
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      range_count <= 16'd0;
      range_flag <= 1'b0;
    end else if (range_clear) begin
      range_count <= {15'd0, range_error};
      range_flag <= range_error;
    end else if (range_error) begin
      range_count <= range_count + {15'd0, range_count != 16'hffff};
      range_flag <= 1'b1;
    end
  end

  // Track frames from the first atom to spread-done
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frames_spreading <= 8'd0;
    end else if (frame_start && !spread_done) begin
      frames_spreading <= frames_spreading + 8'd1;
    end else if (!frame_start && spread_done) begin
      frames_spreading <= frames_spreading - 8'd1;
    end
  end

  // Track readouts from the last atom's packet to the last beat at the port.
  // A frame's readout can start while the previous one still drains, so count them.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readouts_open <= 2'd0;
    end else if (readout_start && !readout_end) begin
      readouts_open <= readouts_open + 2'd1;
    end else if (!readout_start && readout_end) begin
      readouts_open <= readouts_open - 2'd1;
    end
  end

  // End a readout in the status at its last beat's handshake. readout_end arrives registered from the east
  // strip and the count follows it a cycle later, so the pulse is discounted here.
  assign reading_out = readouts_open > {1'b0, readout_end};
  assign spreading = frames_spreading != 8'd0;

  assign status = {core_held, reading_out, spreading, armed, core_held | reading_out | spreading};

endmodule
