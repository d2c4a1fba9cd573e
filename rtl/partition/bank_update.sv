// Bank read-modify-write

module bank_update
  import ljpme_pkg::*;
#(
  parameter int UPDATE_BITS = 26
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  logic                                 clear_active,
  input  logic [7:0]                           clear_address,
  input  logic                                 update_read,
  input  logic [7:0]                           update_address,
  input  logic [GRIDS-1:0][UPDATE_BITS-1:0]    update_value,
  input  logic                                 command_read,
  input  logic [7:0]                           command_address,
  output logic [GRIDS-1:0][ACC_BITS-1:0]       read_value,
  output logic [GRIDS-1:0]                     saturated
);

  logic                                read_valid;
  logic [7:0]                          read_address;
  logic                                data_valid;
  logic                                data_zero;
  logic                                data_forward;
  logic [7:0]                          data_address;
  logic                                pending_valid;
  logic [7:0]                          pending_address;
  logic                                write_valid;
  logic [7:0]                          write_address;
  logic                                memory_enable;
  logic [7:0]                          memory_address;
  logic [127:0]                        low_read;
  logic [GRIDS-1:0][ACC_BITS-1:0]      stored;
  logic [GRIDS-1:0][ACC_BITS-1:0]      added;
  logic [GRIDS-1:0]                    overflow;
  logic                                sum_load;
  logic                                sum_clk;
  logic [GRIDS-1:0][ACC_BITS-1:0]      sum;

  // bits 127:96 of the high SRAM are written zero and never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]                        high_read;
  /* verilator lint_on UNUSEDSIGNAL */

  // read for an update or a read-and-clear
  assign read_valid = update_read | command_read;
  assign read_address = command_read ? command_address : update_address;

  // track each read to its write three cycles later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      pending_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
      pending_valid <= data_valid;
      write_valid <= pending_valid | clear_active;
    end
  end

  // carry the address to the write, or step through the bank clear
  always_ff @(posedge clk) begin
    data_zero <= command_read;
    data_address <= read_address;
    pending_address <= data_address;
    write_address <= clear_active ? clear_address : pending_address;
  end

  // A read of the point read two cycles earlier returns the old value, because
  // that update is written a cycle later. Compare now and take the sum register.
  always_ff @(posedge clk) begin
    data_forward <= pending_valid & (read_address == pending_address);
  end

  // share address and control between both SRAMs
  assign memory_enable = read_valid | write_valid;
  assign memory_address = write_valid ? write_address : read_address;

  sram_256x128 u_low (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (memory_enable),
    .write       (write_valid),
    .address     (memory_address),
    .write_data  (sum[3:0]),
    .read_data   (low_read)
  );

  sram_256x128 u_high (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (memory_enable),
    .write       (write_valid),
    .address     (memory_address),
    .write_data  ({{ACC_BITS{1'b0}}, sum[GRIDS-1:4]}),
    .read_data   (high_read)
  );

  // select stored or forwarded value, then add
  assign stored = {high_read[(GRIDS-4)*ACC_BITS-1:0], low_read};
  assign read_value = data_forward ? sum : stored;

  for (genvar grid = 0; grid < GRIDS; grid++) begin : g_grid
    saturating_adder #(
      .WIDTH       (ACC_BITS),
      .ADDEND_BITS (UPDATE_BITS)
    ) u_adder (
      .value    (read_value[grid]),
      .addend   (update_value[grid]),
      .sum      (added[grid]),
      .overflow (overflow[grid])
    );
  end

  // flag the grids that hit a rail
  assign saturated = {GRIDS{data_valid & ~data_zero}} & overflow;

  // load the sum, or zero for a read-and-clear and the bank clear
  assign sum_load = data_valid | clear_active;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (data_zero | clear_active) begin
      sum <= '0;
    end else begin
      sum <= added;
    end
  end

endmodule
