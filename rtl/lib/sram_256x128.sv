// Single-port SRAM, 256 x 128

module sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic memory_clk;

  // Clock the macro only in cycles that access it. Its clock pin draws energy at every edge, and a cycle
  // without the enable changes nothing in it.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (memory_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (memory_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
