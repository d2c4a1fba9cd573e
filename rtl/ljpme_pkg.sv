// Grid spreader shared parameters

package ljpme_pkg;

  // lanes per partition (1 or 2)
  localparam int LANES = 2;

  // cycles between atom packets
  localparam int ATOM_SLOT = 16 / LANES;

  // partition latencies from the bcast_in pins
  localparam int PART_READ_LATENCY = 4;
  localparam int PART_DONE_LATENCY = 8 + ATOM_SLOT;

  // first read-and-clear after the last atom packet
  localparam int READ_GAP = PART_DONE_LATENCY - 2;

  // broadcast packet
  localparam int WEIGHT_BITS = 16;
  localparam int COEF_BITS = 12;
  localparam int GRIDS = 7;
  localparam int ACC_BITS = 32;
  localparam int POINT_BITS = GRIDS * ACC_BITS;

  localparam logic [1:0] OP_SPREAD = 2'd0;
  localparam logic [1:0] OP_EMPTY = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  // readout
  localparam int BEATS = 2048;

endpackage
