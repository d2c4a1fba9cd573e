# Top routing

source flow/ljpme_spreader/setup.tcl
source flow/ljpme_spreader/timing.tcl
source $::env(LAYOUT_HOOKS)
read_corner_views
read_db $::env(RESULTS_DIR)/4_cts.odb
set_layer_parasitics
estimate_as_extracted $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_modes
in_every_mode {set_propagated_clock [all_clocks]}

# Route globally, or close an incremental session, and return the overflow in tracks
# The congestion report counts against the capacity less the layer adjustment. Where the router says that every
# edge over it still has free tracks, nothing overflows the whole capacity.
proc route_overflow {stage args} {
  set report $::env(REPORTS_DIR)/$stage.congestion.rpt
  file delete $report

  # Drop the markers of earlier global routes, which the database keeps from the clock stage. A route that finds no
  # congestion stores none and would report those old ones again.
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL" && $markers ne ""} {
    odb::dbMarkerCategory_destroy $markers
  }
  with_output_to_variable messages {global_route {*}$args -allow_congestion -congestion_report_file $report}
  puts -nonewline $messages
  set adjusted 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {congestion:(\d+)} $line -> excess]} {
        incr adjusted $excess
      }
    }
    close $channel
  }
  set overflow [expr {[regexp {all have free tracks} $messages] ? 0 : $adjusted}]
  puts "$::env(DESIGN_NAME) $stage: global route overflow $overflow tracks, $adjusted over the adjusted capacity"
  return $overflow
}

# find the H-tree
set block [ord::get_db_block]
set htree_nets [lmap net [$block getNets] {
  expr {[string match htree_* [$net getName]] ? [$net getName] : [continue]}
}]
set drop_nets [lsearch -all -inline $htree_nets htree_drop_*]
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partition_clock_pins [$inst getName]/$clock_port
  }
}
set root_box [[$block findInst htree_root] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]

# route the signals on M2 to M7, the H-tree on M6 and M7 with its drops to one length, and the other clock nets on M4 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_net_routing -layers $htree_layers $htree_nets
set_net_routing -match_length 1.0 $drop_nets
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
route_overflow 5_1_global
estimate_parasitics -global_routing
read_modes_by_corner
measure_htree $partition_clock_pins
report_clock_figures 5_1_global_first $root_x

# repair on the global routes, rerouting only the nets that the repair touches
# Setup is repaired by sizing alone. With buffering free, the repair sized the paths from -15 to +41 ps and then
# added 1,700 buffers on slew and wire length while giving 26 ps of that back (run t14a); sizing alone left
# +43 ps, and the ECO stage mends any slew or load that detailed routing leaves. Hold is padded only where it
# misses the 5 ps margin: padding the ends that met it too, for coupling, took 280 more hold cells (run t14c),
# and the ECO stage holds every scene to the margin on the extracted wires.
global_route -start_incremental
set setup_margin 10
repair_timing -setup -skip_buffering -setup_margin $setup_margin
set hold_margin 5
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_connect
set overflow [route_overflow 5_1_global -end_incremental]
estimate_parasitics -global_routing

report_stage 5_1_global
note_stage_figure 5_1_global overflow $overflow 5
note_stage_figure 5_1_global functional_setup_ps [format %.1f [functional_setup_slack]]
measure_htree $partition_clock_pins
report_clock_figures 5_1_global $root_x
save_stage 5_1_global

# start detailed routing only from a clean global route with the functional paths nearly met
set route_slack_floor -20.0
set functional_wns [functional_setup_slack]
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
extract_parasitics -for_timing -ext_model_file $rules
read_modes_by_corner
report_stage 5_route
note_stage_figure 5_route functional_setup_ps [format %.1f [functional_setup_slack]]
measure_htree $partition_clock_pins
report_clock_figures 5_route $root_x
save_stage 5_route
