// Read-and-clear command

module read_command
  import ljpme_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        pos_y,
  input  logic        packet_valid,
  input  logic [1:0]  packet_op,
  input  logic [10:0] packet_index,
  output logic [3:0]  bank_read,
  output logic [7:0]  address,
  output logic [3:0]  data_select
);

  logic       own_row;
  logic [3:0] bank_hit;

  // act only on beats of this row parity
  assign own_row = packet_valid & (packet_op == OP_READ) & (packet_index[4] == pos_y);

  // decode the bank from z
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_hit[bank] = own_row & (packet_index[1:0] == 2'(bank));
  end

  // register the command, which drives the bank address
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_read <= '0;
      data_select <= '0;
    end else begin
      bank_read <= bank_hit;
      data_select <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    address <= {packet_index[10:8], packet_index[7:5], packet_index[3:2]};
  end

endmodule
