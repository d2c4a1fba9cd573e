# Partition sign-off, the parts that both grades share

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low, and the layout swaps in scan flops and stitches the chains after placement"
