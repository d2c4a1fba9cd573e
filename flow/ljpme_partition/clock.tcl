# Partition clock tree

source flow/ljpme_partition/setup.tcl
source flow/common/modes.tcl
source flow/common/clock_tree.tcl
source flow/common/repair.tcl
source $::env(LAYOUT_HOOKS)
read_corner_views
read_db $::env(RESULTS_DIR)/3_place.odb
set_layer_parasitics

# Estimate clock wires as M5, where the tree's trunks run; the platform's figure is an average over the stack.
set_wire_rc -clock -layer M5
read_modes

# move the clock gates to their registers, and each SRAM's gate beside its clock pin
place_clock_gates_at_sinks ICG*
set sram_gates [macro_clock_gates $sram_master clk]
place_macro_clock_gates $sram_gates clk ICGx4_ASAP7_75t_R
detailed_placement

# take the SRAMs' gates off, so that the tree builder does not put them on a tree of their own
detach_clock_pins [lmap pair $sram_gates {lindex $pair 0}] CLK

# build the tree
set clock_max_skew 60
build_clock_tree $clock_max_skew

# even out the tree as the timer sees it
estimate_parasitics -placement
balance_clock_tree $clock_max_skew

# hang the SRAMs' gates on the register tree, so that the SRAMs are clocked ahead of the registers
# An SRAM that is clocked early leaves its inputs hold margin and its read path time, at the cost of setup
# on its inputs, which have most of the cycle. The lead is set at the fast corner, where hold binds. At 909 ps
# the bank add from the read data and the read data to the readout missed by up to 30 ps with a lead of 30 ps,
# while the SRAM inputs kept over 100 ps (run record s20).
in_every_mode {set_propagated_clock [all_clocks]}
set sram_clock_lead 50
attach_macro_clocks $sram_gates CLK clk $clock_port func_ff $sram_clock_lead BUFx12f_ASAP7_75t_R
detailed_placement
estimate_parasitics -placement
balance_clock_tree $clock_max_skew

# keep repair off the spare flops too, now that they hang on the tree
source flow/common/spares.tcl
protect_spares $spare_prefix 1

# time the ports against the built tree
set ::clock_tree_built 1
read_modes
in_every_mode {set_propagated_clock [all_clocks]}

# put a buffer on every input and output, so that no port meets logic straight
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement
report_clock_tree 4_cts_tree {func_ss func_ff} $sram_master clk

# repair setup in the functional mode to a margin, then hold in both modes at both corners
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin
set hold_margin 10
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_cts
report_clock_tree 4_cts {func_ss func_ff} $sram_master clk
report_hold_cells 4_cts
check_macros {R0 MY}
check_supplies {VDD VSS}

save_stage 4_cts
