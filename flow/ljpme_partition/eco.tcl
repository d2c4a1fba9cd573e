# Partition ECO

source flow/ljpme_partition/setup.tcl
source flow/common/modes.tcl
source flow/common/repair.tcl
source flow/common/routing.tcl
source flow/common/eco.tcl
source $::env(LAYOUT_HOOKS)
read_corner_views
read_db $::env(RESULTS_DIR)/5_route.odb
set_layer_parasitics
file delete $::env(REPORTS_DIR)/6_eco.summary.rpt

set ::clock_tree_built 1
read_modes
set clock_layers M4-M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# time the routed layout on its extracted wires, each scene with its own port budgets
# The kit's extraction rules have one corner, whose wires every scene reads.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
eco_extract $rules $::env(RESULTS_DIR)/6_eco_routed.spef

# tie the spare flops' clocks low, and route the leaves and tie nets again
# On their leaves the 38 spare flops drew about a tenth of a milliwatt of clock power in each partition, which
# took the block past its power goal (run s16).
source flow/common/spares.tcl
global_route -start_incremental
set tied_nets [tie_spare_flop_clocks $spare_prefix]
foreach net $tied_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_spares.drc.rpt -verbose 0
eco_extract $rules $::env(RESULTS_DIR)/6_eco_spares.spef
puts "6_eco: spare flop clocks tied low, [llength $tied_nets] nets routed again"
set summary [open $::env(REPORTS_DIR)/6_eco.summary.rpt a]
puts $summary "spare_clock_nets_rerouted [llength $tied_nets]"
close $summary

# fix hold to a margin of 11 ps, and slew, capacitance and fanout, then fill the rows
# Sign-off read hold 0.5 ps below the flow's figure on a trial partition (10.6 against 11.1 ps at FF), so the ECO
# pads 1 ps over the route stage's margin to leave sign-off at 10 ps or more. Decap cells stay out, because after
# routing they can break spacing to the wires.
set hold_margin 11
eco_repair 6_eco $hold_margin $rules $clock_layers
filler_placement FILLER*
global_connect

save_stage 6_eco
