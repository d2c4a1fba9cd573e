# The bump array feeds the drop analysis: the power grid stage writes it (make power-sources).
include = ["signoff/ljpme_spreader_1100.limits.toml", "signoff/ljpme_spreader.sources.toml", "signoff/ljpme_spreader.common.toml",
           "signoff/ljpme_spreader.faults.toml"]

# The routed partition's abstract, GDS and timing views, each corner written in a session of its own, and the
# partition's sign-off run at this grade, whose power the block and the drop analysis count.
[[macro]]
name = "ljpme_partition"
report = "build/signoff/ljpme_partition_1100/report.json"
lef = "$partition/views/ljpme_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/views/ljpme_partition_ss.lib", typical = "$partition/views/ljpme_partition_tt.lib", fast = "$partition/views/ljpme_partition_ff.lib" }

# The workload runs at the grade's period, which the bench takes as a plusarg.
[power]
workload = "+test=workload +period_ns=0.909 +verilator+error+limit+100"

[[mode]]
name = "func"
sdc = ["constraints/ljpme_spreader.func.sdc"]
vars = { GRADE_MHZ = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/ljpme_spreader.shift.sdc"]
vars = { GRADE_MHZ = "1100" }

# The goals of both grades cap the cost of the 1.1 GHz closure of the one layout: standard-cell area and placed
# cells at most 5% over release 1.3 (4,131.1 um2 and 25,034 cells), and power on the workload at most 5% over release
# 1.4's logic power beside the SRAMs' fixed 135.0 mW, times 1.1 at 1.1 GHz (specification, section Size).
[[goal]]
figure = "cell_area_um2"
max = 4337.7

[[goal]]
figure = "placed_cells"
max = 26285

[[goal]]
figure = "power_mw"
max = 223.2
