// Kit clock gate models

// The latch is open while CLK is low and takes a blocking assignment, so that the gated clock settles in the same
// step as its root and ahead of any register update.
`define CLOCK_GATE_CELL(name) \
module name (GCLK, CLK, ENA, SE); \
  input CLK, ENA, SE; \
  output GCLK; \
  reg enable; \
  always @(CLK or ENA or SE) \
    if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_SL)
