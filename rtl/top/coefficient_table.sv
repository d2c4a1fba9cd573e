// Coefficient table

module coefficient_table (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // atom lookup
  input  logic        lookup,
  input  logic [7:0]  lookup_type,
  output logic [83:0] coefficients,

  // register access
  input  logic        command_write,
  input  logic        command_read,
  input  logic [7:0]  command_index,
  input  logic [83:0] command_data,
  output logic        command_done,
  output logic [83:0] entry
);

  logic         write_waiting;
  logic         read_waiting;
  logic [7:0]   entry_index;
  logic         access;
  logic         table_enable;
  logic         table_write;
  logic [7:0]   table_address;
  logic         read_issued;
  logic         read_returning;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Take the command and its operands
  always_ff @(posedge clk) begin
    if (command_write || command_read) begin
      entry_index <= command_index;
    end
  end

  // Give the table to a lookup first, else to a waiting command
  assign access = !lookup & (write_waiting | read_waiting);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_waiting <= 1'b0;
      read_waiting <= 1'b0;
    end else if (command_write || command_read) begin
      write_waiting <= command_write;
      read_waiting <= command_read;
    end else if (access) begin
      write_waiting <= 1'b0;
      read_waiting <= 1'b0;
    end
  end

  // Drive the SRAM pins from registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_enable <= lookup | access;
      table_write <= access & write_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      table_address <= lookup_type;
    end else if (access) begin
      table_address <= entry_index;
    end
  end

  sram_256x128 u_table (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (table_enable),
    .write       (table_write),
    .address     (table_address),
    .write_data  ({44'd0, entry}),
    .read_data   (read_data)
  );

  assign coefficients = read_data[83:0];

  // The entry register holds the write operand, then the read result
  always_ff @(posedge clk) begin
    if (command_write) begin
      entry <= command_data;
    end else if (read_returning) begin
      entry <= read_data[83:0];
    end
  end

  // Report the command once the write is done or the read data is held
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
      read_returning <= 1'b0;
      command_done <= 1'b0;
    end else begin
      read_issued <= access & read_waiting;
      read_returning <= read_issued;
      command_done <= table_write | read_returning;
    end
  end

endmodule
