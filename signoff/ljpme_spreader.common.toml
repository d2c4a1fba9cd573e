# Top sign-off, the parts that both grades share

design = "designs/ljpme_spreader.json"
related_clocks = [["core_clk", "axi_clk"]]

[vars]
partition = "build/ljpme_partition"
top = "build/ljpme_spreader"
synth = "build/syn/ljpme_spreader"

[files]
synth = "$synth/ljpme_spreader.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low, and the layout swaps in scan flops and stitches the chains after placement"

# Each fault removes the fix of one review finding, and must fail the bench.
[[fault]]
patch = "tests/faults/no_bank_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/writes_during_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/out_of_range_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shallow_skid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/odd_atom_slot.patch"
fails = "bench"

# the STATUS read after an AXI reset alone with both flags set
[[fault]]
patch = "tests/faults/status_after_axi_reset.patch"
fails = "bench"

# the idle STATUS read after both resets with both flags set
[[fault]]
patch = "tests/faults/status_after_both_resets.patch"
fails = "bench"

# the STATUS read after a SAT_FLAGS clear racing the last events
[[fault]]
patch = "tests/faults/status_race_clear.patch"
fails = "bench"

# the STATUS reads of the random runs after a clear of some of the set flags
[[fault]]
patch = "tests/faults/status_partial_clear.patch"
fails = "bench"

# directed products on the rounding ties and the sticky bit
[[extra_bench]]
top = "ljpme_ties_tb"
files = ["tb/ljpme_model_pkg.sv", "tb/ljpme_scoreboard_pkg.sv", "tb/ljpme_stimulus_pkg.sv", "tb/atom_driver.sv",
         "tb/axi_lite_master.sv", "tb/grid_monitor.sv", "tests/bench/ljpme_ties_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ties +verilator+error+limit+100"]

# Inputs that the specification leaves unread.
[[allow]]
what = "unread_input"
names = ["atom_data[62]", "atom_data[63]"]
reason = "bits 63:62 of the atom record are reserved and ignored; the streamer's record has no field there"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a full 32-bit word and there is no WSTRB, so the byte offset in address bits 1:0 is ignored"
