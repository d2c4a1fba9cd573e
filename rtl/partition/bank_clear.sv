// Reset entry and bank clear

module bank_clear (
  input  logic       clk,
  input  logic       core_rst_n,
  output logic       reset_n,
  output logic       active,
  output logic [7:0] address
);

  // register the reset on entry
  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // walk every bank address once after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b1;
      address <= '0;
    end else if (active) begin
      active <= (address != 8'hff);
      address <= address + 8'd1;
    end
  end

endmodule
