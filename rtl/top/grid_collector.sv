// Readout collector and east port

module grid_collector
  import ljpme_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         core_held,

  // east partitions
  input  logic         south_valid,
  input  logic         south_done,
  input  logic [6:0]   south_sat,
  input  logic [447:0] south_data,
  input  logic         north_valid,
  input  logic         north_done,
  input  logic [6:0]   north_sat,
  input  logic [447:0] north_data,

  // east port
  output logic         grid_valid,
  input  logic         grid_ready,
  output logic [447:0] grid_data,
  output logic         grid_spread_done,

  // to the west strip
  output logic         credit_return,
  output logic [6:0]   sat_events,
  output logic         readout_end
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  partitions_running;
  logic                  beat_valid;
  logic [447:0]          beat_data;
  logic                  advance;
  logic                  skid_empty;
  logic                  load_output;
  logic                  skid_pop;
  logic                  skid_push;
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [COUNT_BITS-1:0] skid_count;
  logic [DEPTH-1:0]      entry_clock;
  logic [DEPTH-1:0][447:0] entry_out;
  logic [447:0]          skid_head;
  logic                  output_clock;
  logic [10:0]           beat_count;

  // Ignore the partitions until their reset and bank clear are over
  always_ff @(posedge clk) begin
    partitions_running <= !core_held;
  end

  // Merge the two rows, exactly one of which carries a beat
  assign beat_valid = partitions_running & (south_valid | north_valid);
  assign beat_data = south_valid ? south_data : north_data;

  // Fill the output register from the skid FIFO, or straight from the rows when it is empty
  assign advance = !grid_valid | grid_ready;
  assign skid_empty = skid_count == COUNT_BITS'(0);
  assign load_output = advance & (!skid_empty | beat_valid);
  assign skid_pop = advance & !skid_empty;
  assign skid_push = beat_valid & !(advance & skid_empty);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= COUNT_BITS'(0);
    end else if (skid_push && !skid_pop) begin
      skid_count <= skid_count + COUNT_BITS'(1);
    end else if (!skid_push && skid_pop) begin
      skid_count <= skid_count - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
    end else if (skid_push) begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select <= DEPTH'(1);
    end else if (skid_pop) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // Write each entry through its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (skid_push & write_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[index])
    );

    logic [447:0] value;

    always_ff @(posedge entry_clock[index]) begin
      value <= beat_data;
    end

    assign entry_out[index] = value & {448{read_select[index]}};
  end

  // Select the oldest entry by the one-hot read pointer
  always_comb begin
    skid_head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      skid_head = skid_head | entry_out[index];
    end
  end

  // Drive the east port from registers
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    grid_data <= skid_empty ? beat_data : skid_head;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grid_valid <= 1'b0;
    end else if (advance) begin
      grid_valid <= !skid_empty | beat_valid;
    end
  end

  // Return a credit for every beat that enters the output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= load_output;
    end
  end

  // Pass spread-done and saturation events on
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grid_spread_done <= 1'b0;
      sat_events <= 7'd0;
    end else begin
      grid_spread_done <= partitions_running & (south_done | north_done);
      sat_events <= {7{partitions_running}} & (south_sat | north_sat);
    end
  end

  // Mark the frame's last beat at the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= 11'd0;
      readout_end <= 1'b0;
    end else begin
      readout_end <= grid_valid & grid_ready & beat_count == 11'(BEATS - 1);
      if (grid_valid && grid_ready) begin
        beat_count <= beat_count + 11'd1;
      end
    end
  end

endmodule
