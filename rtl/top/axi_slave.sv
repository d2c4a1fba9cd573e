// AXI4-Lite register slave

module axi_slave (
  input  logic        clk,
  input  logic        reset_n,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // request to the core domain
  output logic        request,
  output logic        request_arm,
  output logic        request_table_write,
  output logic        request_table_read,
  output logic        request_sat_clear,
  output logic        request_range_clear,
  output logic [23:0] request_value,
  input  logic        acknowledge,
  input  logic        core_held,

  // table operands and result
  output logic [7:0]  table_index,
  output logic [83:0] table_data,
  input  logic [83:0] table_entry,

  // core-domain status, read as timed paths
  input  logic [4:0]  status,
  input  logic [23:0] atom_count,
  input  logic [7:0]  fifo_level,
  input  logic [6:0]  sat_flags,
  input  logic [15:0] range_count,
  input  logic        range_flag
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] DECERR = 2'd3;

  // word addresses
  localparam logic [9:0] STATUS = 10'h000;
  localparam logic [9:0] FRAME_ATOMS = 10'h001;
  localparam logic [9:0] ATOM_COUNT = 10'h002;
  localparam logic [9:0] FIFO_LEVEL = 10'h003;
  localparam logic [9:0] SAT_FLAGS = 10'h004;
  localparam logic [9:0] RANGE_ERRORS = 10'h005;
  localparam logic [9:0] TABLE_INDEX = 10'h008;
  localparam logic [9:0] TABLE_DATA0 = 10'h009;
  localparam logic [9:0] TABLE_DATA1 = 10'h00a;
  localparam logic [9:0] TABLE_DATA2 = 10'h00b;
  localparam logic [9:0] TABLE_DATA3 = 10'h00c;
  localparam logic [9:0] TABLE_CMD = 10'h00d;

  logic        address_held;
  logic [9:0]  write_word;
  logic        data_held;
  logic [31:0] write_data;
  logic        address_take;
  logic        data_take;
  logic        write_waiting;
  logic        write_mapped;
  logic        want_arm;
  logic        want_table_write;
  logic        want_table_read;
  logic        want_sat_clear;
  logic        want_range_clear;
  logic        want_request;
  logic        core_done;
  logic        finish;
  logic        address_held_next;
  logic        data_held_next;
  logic [23:0] frame_atoms;
  logic        read_busy;
  logic        read_load;
  logic [9:0]  read_word;
  logic        read_take;
  logic        read_busy_next;
  logic        read_mapped;
  logic [31:0] read_value;

  // Hold the write address and data until the write is done
  assign address_take = axi_awvalid & axi_awready;
  assign data_take = axi_wvalid & axi_wready;

  always_ff @(posedge clk) begin
    if (address_take) begin
      write_word <= axi_awaddr[11:2];
    end
    if (data_take) begin
      write_data <= axi_wdata;
    end
  end

  assign address_held_next = (address_held | address_take) & !finish;
  assign data_held_next = (data_held | data_take) & !finish;

  // Accept no write while the core is in reset or clearing its banks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      axi_awready <= !address_held_next & !core_held;
      axi_wready <= !data_held_next & !core_held;
    end
  end

  // Decode the write
  assign write_waiting = address_held & data_held & !axi_bvalid & !request;
  assign write_mapped = write_word inside {STATUS, FRAME_ATOMS, ATOM_COUNT, FIFO_LEVEL, SAT_FLAGS, RANGE_ERRORS,
                                           TABLE_INDEX, TABLE_DATA0, TABLE_DATA1, TABLE_DATA2, TABLE_DATA3, TABLE_CMD};
  assign want_arm = write_word == FRAME_ATOMS;
  assign want_sat_clear = write_word == SAT_FLAGS;
  assign want_range_clear = write_word == RANGE_ERRORS & write_data[31];
  assign want_table_write = write_word == TABLE_CMD & write_data == 32'd1;
  assign want_table_read = write_word == TABLE_CMD & write_data == 32'd2;
  assign want_request = want_arm | want_sat_clear | want_range_clear | want_table_write | want_table_read;

  // Finish on the core's acknowledge, or at once when the core is held, which drops the request
  assign core_done = acknowledge | core_held;
  assign finish = write_waiting & (!want_request | core_held) | request & core_done;

  // Raise the request only after the core has dropped the previous acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else if (request) begin
      request <= !core_done;
    end else begin
      request <= write_waiting & want_request & !core_held & !acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (write_waiting) begin
      request_arm <= want_arm;
      request_table_write <= want_table_write;
      request_table_read <= want_table_read;
      request_sat_clear <= want_sat_clear;
      request_range_clear <= want_range_clear;
      request_value <= write_data[23:0];
    end
  end

  // Write the local registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_atoms <= 24'd0;
      table_index <= 8'd0;
      table_data <= 84'd0;
    end else if (write_waiting) begin
      case (write_word)
        FRAME_ATOMS: frame_atoms <= write_data[23:0];
        TABLE_INDEX: table_index <= write_data[7:0];
        TABLE_DATA0: table_data[23:0] <= {write_data[27:16], write_data[11:0]};
        TABLE_DATA1: table_data[47:24] <= {write_data[27:16], write_data[11:0]};
        TABLE_DATA2: table_data[71:48] <= {write_data[27:16], write_data[11:0]};
        TABLE_DATA3: table_data[83:72] <= write_data[11:0];
        default: ;
      endcase
    end else if (request && acknowledge && !core_held && request_table_read) begin
      table_data <= table_entry;
    end
  end

  // Send the write response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else if (finish) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= write_mapped ? OKAY : DECERR;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // Take one read at a time
  assign read_take = axi_arvalid & axi_arready;
  assign read_busy_next = (read_busy | read_take) & !(axi_rvalid & axi_rready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_busy <= 1'b0;
      read_load <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      read_busy <= read_busy_next;
      read_load <= read_take;
      axi_arready <= !read_busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_word <= axi_araddr[11:2];
    end
  end

  // Select the read data
  always_comb begin
    read_mapped = 1'b1;
    read_value = 32'd0;
    case (read_word)
      STATUS: read_value = {25'd0, range_flag, |sat_flags, status};
      FRAME_ATOMS: read_value = {8'd0, frame_atoms};
      ATOM_COUNT: read_value = {8'd0, atom_count};
      FIFO_LEVEL: read_value = {24'd0, fifo_level};
      SAT_FLAGS: read_value = {25'd0, sat_flags};
      RANGE_ERRORS: read_value = {range_flag, 15'd0, range_count};
      TABLE_INDEX: read_value = {24'd0, table_index};
      TABLE_DATA0: read_value = {4'd0, table_data[23:12], 4'd0, table_data[11:0]};
      TABLE_DATA1: read_value = {4'd0, table_data[47:36], 4'd0, table_data[35:24]};
      TABLE_DATA2: read_value = {4'd0, table_data[71:60], 4'd0, table_data[59:48]};
      TABLE_DATA3: read_value = {20'd0, table_data[83:72]};
      TABLE_CMD: read_value = 32'd0;
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
    end else if (read_load) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= read_mapped ? OKAY : DECERR;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      axi_rdata <= read_value;
    end
  end

endmodule
