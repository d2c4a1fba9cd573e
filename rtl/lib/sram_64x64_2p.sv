// Two-port register file, 64 x 64

module sram_64x64_2p (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Clock each port only in cycles that use it, as its clock pin draws energy at every edge
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
