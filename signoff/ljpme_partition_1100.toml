include = ["signoff/ljpme_partition_1100.limits.toml", "signoff/ljpme_partition.common.toml"]

# The workload runs at the grade's period, which the bench takes as a plusarg.
[power]
workload = "+test=workload +period_ns=0.909 +verilator+error+limit+100"

[[mode]]
name = "func"
sdc = ["constraints/ljpme_partition.func.sdc"]
vars = { GRADE_MHZ = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/ljpme_partition.shift.sdc"]
vars = { GRADE_MHZ = "1100" }

# port budgets
# The broadcast and readout outputs hold 40 ps past the mean clock edge, so that the receiving partition's inputs
# need no hold cells for the skew between H-tree leaves (specification, section Hold at the partition boundaries).
[[timing.port]]
name = ["core_*", "pos_*", "bcast_*", "rdo_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [-0.04, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.04, 0.545]
output_ns = [0.0, 0.636]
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

# The goals of both grades cap the cost of the 1.1 GHz closure of the one layout: standard-cell area and placed
# cells at most 5% over release 1.3 (5,303.5 um2 and 42,262 cells), and power on the workload at most 5% over release
# 1.4's logic power beside the SRAMs' fixed 32.0 mW, times 1.1 at 1.1 GHz (specification, section Size).
[[goal]]
figure = "cell_area_um2"
max = 5568.7

[[goal]]
figure = "placed_cells"
max = 44375

[[goal]]
figure = "power_mw"
max = 52.2
