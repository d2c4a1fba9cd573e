// Grid spreader partition

module ljpme_partition
  import ljpme_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       pos_x,
  input  logic                       pos_y,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                 scan_out,
  input  logic                       bcast_in_valid,
  input  logic [1:0]                 bcast_in_op,
  input  logic                       bcast_in_last,
  input  logic [11:0]                bcast_in_index,
  input  logic [191:0]               bcast_in_weight,
  input  logic [83:0]                bcast_in_coef,
  output logic                       bcast_out_valid,
  output logic [1:0]                 bcast_out_op,
  output logic                       bcast_out_last,
  output logic [11:0]                bcast_out_index,
  output logic [191:0]               bcast_out_weight,
  output logic [83:0]                bcast_out_coef,
  input  logic                       rdo_in_valid,
  input  logic                       rdo_in_done,
  input  logic [6:0]                 rdo_in_sat,
  input  logic [223:0]               rdo_in_data,
  output logic                       rdo_out_valid,
  output logic                       rdo_out_done,
  output logic [6:0]                 rdo_out_sat,
  output logic [447:0]               rdo_out_data
);

  localparam int SELECT_BITS = $clog2(4 / LANES);
  // rounded product, Q1.25
  localparam int UPDATE_BITS = 26;

  logic                                             reset_n;
  logic                                             clear_active;
  logic [7:0]                                       clear_address;
  logic                                             done;
  logic [4:0]                                       stage_load;
  logic [LANES-1:0][2:0][WEIGHT_BITS-1:0]           point_weight;
  logic [3:0]                                       bank_read;
  logic [3:0][7:0]                                  bank_address;
  logic [GRIDS-1:0][COEF_BITS-1:0]                  low_coef;
  logic [GRIDS-1:0][COEF_BITS-1:0]                  high_coef;
  logic [LANES-1:0][GRIDS-1:0][UPDATE_BITS-1:0]     result;
  logic [3:0]                                       command_read;
  logic [7:0]                                       command_address;
  logic [3:0]                                       data_select;
  logic [3:0][POINT_BITS-1:0]                       bank_value;
  logic [3:0][GRIDS-1:0]                            bank_saturated;

  // tie the scan outputs until the chains are stitched after placement
  assign scan_out = '0;

  // register the reset and clear the banks
  bank_clear u_clear (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .reset_n    (reset_n),
    .active     (clear_active),
    .address    (clear_address)
  );

  // register the broadcast and forward it east
  broadcast_register u_broadcast (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .accept    (~clear_active),
    .in_valid  (bcast_in_valid),
    .in_op     (bcast_in_op),
    .in_last   (bcast_in_last),
    .in_index  (bcast_in_index),
    .in_weight (bcast_in_weight),
    .in_coef   (bcast_in_coef),
    .valid     (bcast_out_valid),
    .op        (bcast_out_op),
    .last      (bcast_out_last),
    .index     (bcast_out_index),
    .weight    (bcast_out_weight),
    .coef      (bcast_out_coef)
  );

  // issue the points of each atom
  point_sequencer #(
    .SELECT_BITS (SELECT_BITS)
  ) u_sequencer (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .pos_x         (pos_x),
    .pos_y         (pos_y),
    .packet_valid  (bcast_out_valid),
    .packet_op     (bcast_out_op),
    .packet_last   (bcast_out_last),
    .packet_index  (bcast_out_index),
    .packet_weight (bcast_out_weight),
    .packet_coef   (bcast_out_coef),
    .stage_load    (stage_load),
    .point_weight  (point_weight),
    .bank_read     (bank_read),
    .bank_address  (bank_address),
    .low_coef      (low_coef),
    .high_coef     (high_coef),
    .done          (done)
  );

  // weigh each point
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    spread_lane #(
      .UPDATE_BITS (UPDATE_BITS)
    ) u_lane (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .stage_load   (stage_load),
      .point_weight (point_weight[lane]),
      .low_coef     (low_coef),
      .high_coef    (high_coef),
      .result       (result[lane])
    );
  end

  // decode read-and-clear beats
  read_command u_command (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .pos_y        (pos_y),
    .packet_valid (bcast_out_valid),
    .packet_op    (bcast_out_op),
    .packet_index (bcast_out_index[10:0]),
    .bank_read    (command_read),
    .address      (command_address),
    .data_select  (data_select)
  );

  // update the z-banks, each fed by one lane
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int LANE = bank >> SELECT_BITS;

    bank_update #(
      .UPDATE_BITS (UPDATE_BITS)
    ) u_bank (
      .clk             (core_clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .clear_active    (clear_active),
      .clear_address   (clear_address),
      .update_read     (bank_read[bank]),
      .update_address  (bank_address[bank]),
      .update_value    (result[LANE]),
      .command_read    (command_read[bank]),
      .command_address (command_address),
      .read_value      (bank_value[bank]),
      .saturated       (bank_saturated[bank])
    );
  end

  // merge the readout with the west neighbour
  readout_register u_readout (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .data_select    (data_select),
    .bank_value     (bank_value),
    .bank_saturated (bank_saturated),
    .done           (done),
    .rdo_in_valid   (rdo_in_valid),
    .rdo_in_done    (rdo_in_done),
    .rdo_in_sat     (rdo_in_sat),
    .rdo_in_data    (rdo_in_data),
    .rdo_out_valid  (rdo_out_valid),
    .rdo_out_done   (rdo_out_done),
    .rdo_out_sat    (rdo_out_sat),
    .rdo_out_data   (rdo_out_data)
  );

endmodule
