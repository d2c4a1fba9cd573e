# Top ECO

source flow/ljpme_spreader/setup.tcl
source flow/ljpme_spreader/timing.tcl
source flow/common/eco.tcl
source $::env(LAYOUT_HOOKS)
read_corner_views
read_db $::env(RESULTS_DIR)/5_route.odb
set_layer_parasitics
file delete $::env(REPORTS_DIR)/6_eco.summary.rpt

set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# time the routed layout on its extracted wires, each scene with its own port budgets
# The kit's extraction rules have one corner, whose wires every scene reads.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
eco_extract $rules $::env(RESULTS_DIR)/6_eco_routed.spef

# fix hold to the top's repair margin, and slew, capacitance and fanout, then fill the rows
set hold_margin 5
eco_repair 6_eco $hold_margin $rules $clock_layers
filler_placement FILLER*
global_connect

save_stage 6_eco
