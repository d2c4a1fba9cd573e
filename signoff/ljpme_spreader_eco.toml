# Release 1.4: the STATUS summary bits, wired from spare cells in the metal layers of release 1.3's routed top.
# 'make eco-source' writes the patched RTL and testbench that the design file names; the partition's release 1.3
# sign-off stands.
include = ["signoff/ljpme_spreader.limits.toml", "signoff/ljpme_spreader.sources.toml",
           "signoff/ljpme_spreader_eco.faults.toml"]
design = "designs/ljpme_spreader_eco.json"
related_clocks = [["core_clk", "axi_clk"]]

[vars]
partition = "build/ljpme_partition"
start = "build/ljpme_spreader"
top = "build/ljpme_spreader_eco"
synth = "build/eco/syn/ljpme_spreader"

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

# The routed partition's abstract, GDS and timing views, each corner written in a session of its own.
[[macro]]
name = "ljpme_partition"
lef = "$partition/views/ljpme_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/views/ljpme_partition_ss.lib", typical = "$partition/views/ljpme_partition_tt.lib", fast = "$partition/views/ljpme_partition_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ljpme_spreader.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ljpme_spreader.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low, and the layout swaps in scan flops and stitches the chains after placement"

# Inputs that the specification leaves unread.
[[allow]]
what = "unread_input"
names = ["atom_data[62]", "atom_data[63]"]
reason = "bits 63:62 of the atom record are reserved and ignored; the streamer's record has no field there"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a full 32-bit word and there is no WSTRB, so the byte offset in address bits 1:0 is ignored"

# Release 1.3's routed top is the start. The ECO may use the signal routing layers M1 to M7 and their vias, since it
# joins spare cells that stand in the base layers already; the supply layers above stay as they are.
[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "release 1.4 adds the STATUS summary bits as a metal-only ECO on the spare cells of release 1.3"

# The ECO's own goals, set from its plan before the run (eco/status_summary.plan): no cell added, removed, moved or
# resized, and the 24 nets that the plan changes routed again, 8 of them new.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24

# release 1.3's goals of the top, which the ECO keeps
[[goal]]
figure = "cell_area_um2"
max = 4146.8

[[goal]]
figure = "placed_cells"
max = 25090

[[goal]]
figure = "power_mw"
max = 200.0
