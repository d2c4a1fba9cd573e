include = "signoff/ljpme_partition.limits.toml"
design = "designs/ljpme_partition.json"

[files]
synth = "build/syn/ljpme_partition/ljpme_partition.v"
def = "build/ljpme_partition/6_final.def"
gds = "build/ljpme_partition/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# directed products on the rounding ties and the sticky bit, through the top as the bench does
[[extra_bench]]
top = "ljpme_ties_tb"
files = ["rtl/lib/sram_64x64_2p.sv", "rtl/top/atom_fifo.sv", "rtl/top/axi_slave.sv", "rtl/top/broadcast_scheduler.sv",
         "rtl/top/coefficient_table.sv", "rtl/top/core_registers.sv", "rtl/top/grid_collector.sv",
         "rtl/top/spline_weights.sv", "rtl/top/ljpme_spreader.sv", "tb/ljpme_model_pkg.sv", "tb/ljpme_scoreboard_pkg.sv",
         "tb/ljpme_stimulus_pkg.sv", "tb/atom_driver.sv", "tb/axi_lite_master.sv", "tb/grid_monitor.sv",
         "tests/bench/ljpme_ties_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ties +verilator+error+limit+100"]

[[mode]]
name = "func"
sdc = ["constraints/ljpme_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ljpme_partition.shift.sdc"]

# port budgets
# The broadcast and readout outputs hold 40 ps past the mean clock edge, so that the receiving partition's inputs
# need no hold cells for the skew between H-tree leaves (specification, section Hold at the partition boundaries).
[[timing.port]]
name = ["core_*", "pos_*", "bcast_*", "rdo_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [-0.04, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.04, 0.60]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [-0.04, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["bcast_*", "rdo_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [-0.04, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low, and the layout swaps in scan flops and stitches the chains after placement"

# goals of release 1.2, set from the trial layouts p21e and t13e of run record p21, since the scan signals timed at
# the test rate and the SRAM clocks hung early recover few cells; the aims of a tenth less against release 1.0 are
# out of reach of these causes (README, Release 1.2)
# Release 1.3 raises the area and cell goals by the spare cells' own area and count and no more (38 islands of
# 15 cells, 1.414 um2 each; specification, section Spare cells).
[[goal]]
figure = "cell_area_um2"
max = 5373.7

[[goal]]
figure = "placed_cells"
max = 42920

[[goal]]
figure = "power_mw"
max = 47.0
