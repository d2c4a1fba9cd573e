// Grid spreader top level

module ljpme_spreader
  import ljpme_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // west port
  input  logic         atom_valid,
  output logic         atom_ready,
  input  logic [63:0]  atom_data,

  // east port
  output logic         grid_valid,
  input  logic         grid_ready,
  output logic [447:0] grid_data,
  output logic         grid_spread_done,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // scan
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // Credit loop, counted from the READ issue to the credit's reuse: broadcast
  // register, west-to-east hop, partition read latency, output register load
  // with the credit register, and the credit counter update.
  localparam int SKID_DEPTH = 1 + 1 + PART_READ_LATENCY + 1 + 1;

  logic               core_reset_entry_n;
  logic               core_reset_west_n;
  logic               core_reset_east_n;
  logic               core_reset_fifo_n;
  logic               core_reset_scheduler_n;
  logic               core_reset_registers_n;
  logic               core_reset_collector_n;
  logic [3:0]         partition_reset_n;
  logic               axi_reset_entry_n;
  logic               axi_reset_n;
  logic               axi_resetting;
  logic               core_held;

  logic               head_valid;
  logic [63:0]        head_word;
  logic [41:0]        head_fractions;
  logic               head_pop;
  logic               armed;
  logic               frame_start;
  logic [7:0]         fifo_level;
  logic [23:0]        atom_count;
  logic               lookup;
  logic [7:0]         lookup_type;
  logic [83:0]        coefficients;
  logic               range_error;
  logic               readout_start;
  logic [1:0]         bcast_valid;
  logic [1:0][1:0]    bcast_op;
  logic [1:0]         bcast_last;
  logic [1:0][11:0]   bcast_index;
  logic [1:0][191:0]  bcast_weight;
  logic [1:0][83:0]   bcast_coef;

  logic               request;
  logic               request_arm;
  logic               request_table_write;
  logic               request_table_read;
  logic               request_sat_clear;
  logic               request_range_clear;
  logic [23:0]        request_value;
  logic               acknowledge;
  logic               arm_write;
  logic               table_write;
  logic               table_read;
  logic               table_done;
  logic [7:0]         table_index;
  logic [83:0]        table_data;
  logic [83:0]        table_entry;
  logic [4:0]         status;
  logic [6:0]         sat_flags;
  logic [15:0]        range_count;
  logic               range_flag;

  logic               credit_return;
  logic [6:0]         sat_events;
  logic               readout_end;

  // west-to-east links of each row (0 south, 1 north)
  logic [1:0]         link_valid;
  logic [1:0][1:0]    link_op;
  logic [1:0]         link_last;
  logic [1:0][11:0]   link_index;
  logic [1:0][191:0]  link_weight;
  logic [1:0][83:0]   link_coef;
  logic [1:0]         link_rdo_valid;
  logic [1:0]         link_rdo_done;
  logic [1:0][6:0]    link_rdo_sat;
  logic [1:0][447:0]  link_rdo_data;

  // east partition outputs, their broadcast forward left open
  logic [1:0]         east_rdo_valid;
  logic [1:0]         east_rdo_done;
  logic [1:0][6:0]    east_rdo_sat;
  logic [1:0][447:0]  east_rdo_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]         east_bcast_valid;
  logic [1:0][1:0]    east_bcast_op;
  logic [1:0]         east_bcast_last;
  logic [1:0][11:0]   east_bcast_index;
  logic [1:0][191:0]  east_bcast_weight;
  logic [1:0][83:0]   east_bcast_coef;
  logic [3:0]         top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the core reset and fan it out, west and east
  always_ff @(posedge core_clk) begin
    core_reset_entry_n <= core_rst_n;
    core_reset_west_n <= core_reset_entry_n;
    core_reset_east_n <= core_reset_entry_n;
    core_reset_fifo_n <= core_reset_west_n;
    core_reset_scheduler_n <= core_reset_west_n;
    core_reset_registers_n <= core_reset_west_n;
    core_reset_collector_n <= core_reset_east_n;
    partition_reset_n <= {core_reset_east_n, core_reset_east_n, core_reset_west_n, core_reset_west_n};
  end

  // Register the AXI reset and fan it out
  always_ff @(posedge axi_clk) begin
    axi_reset_entry_n <= axi_rst_n;
    axi_reset_n <= axi_reset_entry_n;
  end

  assign axi_resetting = !axi_reset_entry_n | !axi_reset_n;

  // West strip
  atom_fifo u_atom_fifo (
    .clk            (core_clk),
    .reset_n        (core_reset_fifo_n),
    .scan_en        (scan_en),
    .core_held      (core_held),
    .axi_resetting  (axi_resetting),
    .atom_valid     (atom_valid),
    .atom_ready     (atom_ready),
    .atom_data      (atom_data),
    .arm_write      (arm_write),
    .arm_length     (request_value),
    .armed          (armed),
    .frame_start    (frame_start),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .head_fractions (head_fractions),
    .head_pop       (head_pop),
    .level          (fifo_level),
    .atom_count     (atom_count)
  );

  coefficient_table u_table (
    .clk           (core_clk),
    .reset_n       (core_reset_scheduler_n),
    .scan_en       (scan_en),
    .lookup        (lookup),
    .lookup_type   (lookup_type),
    .coefficients  (coefficients),
    .command_write (table_write),
    .command_read  (table_read),
    .command_index (table_index),
    .command_data  (table_data),
    .command_done  (table_done),
    .entry         (table_entry)
  );

  broadcast_scheduler #(
    .CREDITS (SKID_DEPTH)
  ) u_scheduler (
    .clk            (core_clk),
    .reset_n        (core_reset_scheduler_n),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .head_fractions (head_fractions),
    .head_pop       (head_pop),
    .lookup         (lookup),
    .lookup_type    (lookup_type),
    .coefficients   (coefficients),
    .credit_return  (credit_return),
    .range_error    (range_error),
    .readout_start  (readout_start),
    .bcast_valid    (bcast_valid),
    .bcast_op       (bcast_op),
    .bcast_last     (bcast_last),
    .bcast_index    (bcast_index),
    .bcast_weight   (bcast_weight),
    .bcast_coef     (bcast_coef)
  );

  core_registers u_registers (
    .clk                 (core_clk),
    .reset_n             (core_reset_registers_n),
    .reset_entry_n       (core_reset_entry_n),
    .reset_branch_n      (core_reset_west_n),
    .axi_resetting       (axi_resetting),
    .request             (request),
    .request_arm         (request_arm),
    .request_table_write (request_table_write),
    .request_table_read  (request_table_read),
    .request_sat_clear   (request_sat_clear),
    .request_range_clear (request_range_clear),
    .request_mask        (request_value[6:0]),
    .acknowledge         (acknowledge),
    .arm_write           (arm_write),
    .table_write         (table_write),
    .table_read          (table_read),
    .table_done          (table_done),
    .frame_start         (frame_start),
    .range_error         (range_error),
    .readout_start       (readout_start),
    .spread_done         (grid_spread_done),
    .readout_end         (readout_end),
    .sat_events          (sat_events),
    .armed               (armed),
    .core_held           (core_held),
    .status              (status),
    .sat_flags           (sat_flags),
    .range_count         (range_count),
    .range_flag          (range_flag)
  );

  axi_slave u_axi (
    .clk                 (axi_clk),
    .reset_n             (axi_reset_n),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .request             (request),
    .request_arm         (request_arm),
    .request_table_write (request_table_write),
    .request_table_read  (request_table_read),
    .request_sat_clear   (request_sat_clear),
    .request_range_clear (request_range_clear),
    .request_value       (request_value),
    .acknowledge         (acknowledge),
    .core_held           (core_held),
    .table_index         (table_index),
    .table_data          (table_data),
    .table_entry         (table_entry),
    .status              (status),
    .atom_count          (atom_count),
    .fifo_level          (fifo_level),
    .sat_flags           (sat_flags),
    .range_count         (range_count),
    .range_flag          (range_flag)
  );

  // Partitions, west column fed by the broadcast register of its row
  ljpme_partition u_part_sw (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_n[0]),
    .pos_x            (1'b0),
    .pos_y            (1'b0),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:4]),
    .scan_out         (scan_out[11:4]),
    .bcast_in_valid   (bcast_valid[0]),
    .bcast_in_op      (bcast_op[0]),
    .bcast_in_last    (bcast_last[0]),
    .bcast_in_index   (bcast_index[0]),
    .bcast_in_weight  (bcast_weight[0]),
    .bcast_in_coef    (bcast_coef[0]),
    .bcast_out_valid  (link_valid[0]),
    .bcast_out_op     (link_op[0]),
    .bcast_out_last   (link_last[0]),
    .bcast_out_index  (link_index[0]),
    .bcast_out_weight (link_weight[0]),
    .bcast_out_coef   (link_coef[0]),
    .rdo_in_valid     (1'b0),
    .rdo_in_done      (1'b0),
    .rdo_in_sat       (7'd0),
    .rdo_in_data      (224'd0),
    .rdo_out_valid    (link_rdo_valid[0]),
    .rdo_out_done     (link_rdo_done[0]),
    .rdo_out_sat      (link_rdo_sat[0]),
    .rdo_out_data     (link_rdo_data[0])
  );

  ljpme_partition u_part_nw (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_n[1]),
    .pos_x            (1'b0),
    .pos_y            (1'b1),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:12]),
    .scan_out         (scan_out[19:12]),
    .bcast_in_valid   (bcast_valid[1]),
    .bcast_in_op      (bcast_op[1]),
    .bcast_in_last    (bcast_last[1]),
    .bcast_in_index   (bcast_index[1]),
    .bcast_in_weight  (bcast_weight[1]),
    .bcast_in_coef    (bcast_coef[1]),
    .bcast_out_valid  (link_valid[1]),
    .bcast_out_op     (link_op[1]),
    .bcast_out_last   (link_last[1]),
    .bcast_out_index  (link_index[1]),
    .bcast_out_weight (link_weight[1]),
    .bcast_out_coef   (link_coef[1]),
    .rdo_in_valid     (1'b0),
    .rdo_in_done      (1'b0),
    .rdo_in_sat       (7'd0),
    .rdo_in_data      (224'd0),
    .rdo_out_valid    (link_rdo_valid[1]),
    .rdo_out_done     (link_rdo_done[1]),
    .rdo_out_sat      (link_rdo_sat[1]),
    .rdo_out_data     (link_rdo_data[1])
  );

  // Partitions, east column fed by the west neighbor of its row
  ljpme_partition u_part_se (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_n[2]),
    .pos_x            (1'b1),
    .pos_y            (1'b0),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:20]),
    .scan_out         (scan_out[27:20]),
    .bcast_in_valid   (link_valid[0]),
    .bcast_in_op      (link_op[0]),
    .bcast_in_last    (link_last[0]),
    .bcast_in_index   (link_index[0]),
    .bcast_in_weight  (link_weight[0]),
    .bcast_in_coef    (link_coef[0]),
    .bcast_out_valid  (east_bcast_valid[0]),
    .bcast_out_op     (east_bcast_op[0]),
    .bcast_out_last   (east_bcast_last[0]),
    .bcast_out_index  (east_bcast_index[0]),
    .bcast_out_weight (east_bcast_weight[0]),
    .bcast_out_coef   (east_bcast_coef[0]),
    .rdo_in_valid     (link_rdo_valid[0]),
    .rdo_in_done      (link_rdo_done[0]),
    .rdo_in_sat       (link_rdo_sat[0]),
    .rdo_in_data      (link_rdo_data[0][447:224]),
    .rdo_out_valid    (east_rdo_valid[0]),
    .rdo_out_done     (east_rdo_done[0]),
    .rdo_out_sat      (east_rdo_sat[0]),
    .rdo_out_data     (east_rdo_data[0])
  );

  ljpme_partition u_part_ne (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_n[3]),
    .pos_x            (1'b1),
    .pos_y            (1'b1),
    .scan_en          (scan_en),
    .scan_in          (scan_in[35:28]),
    .scan_out         (scan_out[35:28]),
    .bcast_in_valid   (link_valid[1]),
    .bcast_in_op      (link_op[1]),
    .bcast_in_last    (link_last[1]),
    .bcast_in_index   (link_index[1]),
    .bcast_in_weight  (link_weight[1]),
    .bcast_in_coef    (link_coef[1]),
    .bcast_out_valid  (east_bcast_valid[1]),
    .bcast_out_op     (east_bcast_op[1]),
    .bcast_out_last   (east_bcast_last[1]),
    .bcast_out_index  (east_bcast_index[1]),
    .bcast_out_weight (east_bcast_weight[1]),
    .bcast_out_coef   (east_bcast_coef[1]),
    .rdo_in_valid     (link_rdo_valid[1]),
    .rdo_in_done      (link_rdo_done[1]),
    .rdo_in_sat       (link_rdo_sat[1]),
    .rdo_in_data      (link_rdo_data[1][447:224]),
    .rdo_out_valid    (east_rdo_valid[1]),
    .rdo_out_done     (east_rdo_done[1]),
    .rdo_out_sat      (east_rdo_sat[1]),
    .rdo_out_data     (east_rdo_data[1])
  );

  // East strip
  grid_collector #(
    .DEPTH (SKID_DEPTH)
  ) u_collector (
    .clk              (core_clk),
    .reset_n          (core_reset_collector_n),
    .scan_en          (scan_en),
    .core_held        (core_held),
    .south_valid      (east_rdo_valid[0]),
    .south_done       (east_rdo_done[0]),
    .south_sat        (east_rdo_sat[0]),
    .south_data       (east_rdo_data[0]),
    .north_valid      (east_rdo_valid[1]),
    .north_done       (east_rdo_done[1]),
    .north_sat        (east_rdo_sat[1]),
    .north_data       (east_rdo_data[1]),
    .grid_valid       (grid_valid),
    .grid_ready       (grid_ready),
    .grid_data        (grid_data),
    .grid_spread_done (grid_spread_done),
    .credit_return    (credit_return),
    .sat_events       (sat_events),
    .readout_end      (readout_end)
  );

  // Top scan chains are stitched in the layout
  assign top_scan_in = scan_in[3:0];
  assign scan_out[3:0] = 4'd0;

endmodule
