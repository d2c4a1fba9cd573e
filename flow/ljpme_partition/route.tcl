# Partition routing

source flow/ljpme_partition/setup.tcl
source flow/common/modes.tcl
source flow/common/clock_tree.tcl
source flow/common/repair.tcl
source flow/common/routing.tcl
source $::env(LAYOUT_HOOKS)
read_corner_views
read_db $::env(RESULTS_DIR)/4_cts.odb
set_layer_parasitics

set ::clock_tree_built 1
read_modes
in_every_mode {set_propagated_clock [all_clocks]}

# route the signals on M2 to M5, and the clock trunks on M4 and M5
set clock_layers M4-M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold back 12% of each layer for detailed routing, less than the placement's estimate takes, which left the
# channel mouths under the SRAM row over their adjusted capacity.
set route_adjustment 0.12
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route_overflow 5_1_global_first
estimate_parasitics -global_routing
read_modes_by_corner

# repair on the global routes, rerouting only the nets that the repair touches
# Placement estimates miss the detours around the SRAM row, so a round of repair and routing is repeated
# while the reroute loses much of what the repair won.
set hold_margin 10
set repair_rounds 3

# Repair setup on the global routes by sizing alone, SLVT included, and then swap SLVT cells back to LVT where
# slack allows, to keep SLVT under a quarter of the cells
# At 909 ps, repair with buffering and RVT and LVT alone left the partition 1,010 cells and 165 um2 over its goals
# (run p23). Sizing alone with SLVT free left 43,523 cells and 5,520 um2 at 31% SLVT, and the swap took it to 24%
# at the same slack (run p24).
set slvt_share_max 0.21
set relax_slack_min 20.0

for {set round 1} {$round <= $repair_rounds} {incr round} {
  global_route -start_incremental
  repair_timing -setup -skip_buffering
  repair_hold $hold_margin
  detailed_placement
  lassign [global_route_overflow 5_1_global -end_incremental] overflow adjusted_overflow
  estimate_parasitics -global_routing
  set functional_wns [lindex [functional_slack $scan_ports] 0]
  puts [format "route: round %d, setup %.1f ps on the new global routes" $round $functional_wns]
  if {$functional_wns > 0.0} {
    break
  }
}
relax_slvt $slvt_share_max $relax_slack_min
check_placement -verbose
global_connect

report_stage 5_1_global
note_figure 5_1_global overflow $overflow 5
note_figure 5_1_global adjusted_overflow $adjusted_overflow
report_clock_tree 5_1_global {func_ss func_ff} $sram_master clk
report_hold_cells 5_1_global
save_stage 5_1_global

# start detailed routing only from a clean global route with timing nearly met, within 5% of the period,
# which the repair on extracted wires can still close
set route_slack_floor [expr {-0.05 * round(1.0e6 / $::env(GRADE_MHZ))}]
if {$overflow > 0} {
  error "route: global route overflows by $overflow tracks, so detailed routing is not started"
}
if {$functional_wns < $route_slack_floor} {
  error "route: setup misses by [format %.1f $functional_wns] ps at global route, so detailed routing is not started"
}

# route in detail
detailed_route -output_drc $::env(REPORTS_DIR)/5_route.drc.rpt -verbose 1

# repair setup and hold on extracted wires, routing each round again
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed $rules $hold_margin
relax_slvt $slvt_share_max $relax_slack_min

# count what the router leaves
set drc_report $::env(REPORTS_DIR)/5_route.drc.rpt
check_routes $drc_report
set violations [count_violations $drc_report]
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef
read_modes_by_corner
report_stage 5_route
note_figure 5_route drc $violations 6
report_clock_tree 5_route {func_ss func_ff} $sram_master clk
report_hold_cells 5_route
save_stage 5_route
