# Partition placement

source flow/ljpme_partition/setup.tcl
read_db $::env(RESULTS_DIR)/2_power.odb
set_layer_parasitics
read_constraints $::env(SDC_FILE)

# thin out the cells under each bank channel's mouth
# The SRAM pins' nets turn out of the channels into the block below at the mouths, where they overflowed the
# horizontal tracks by 1 to 5 a gcell at the block's density (trial synlow). Partial blockages cap the density
# there for global placement and are removed before legalization, which rejects the tap cells under them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set mouth_depth 20.0
set mouth_margin 5.0
set mouth_density 50
foreach {west east} [lsort -integer -index 0 $sram_boxes] {
  set x0 [expr {double([lindex $west 2]) / $dbu - $mouth_margin}]
  set x1 [expr {double([lindex $east 0]) / $dbu + $mouth_margin}]
  set y1 [expr {double([lindex $west 1]) / $dbu - $sram_halo_y}]
  create_blockage -region [list $x0 [expr {$y1 - $mouth_depth}] $x1 $y1] -max_density $mouth_density
  puts [format "place: mouth blockage %.2f %.2f %.2f %.2f um at %d%%" $x0 [expr {$y1 - $mouth_depth}] $x1 $y1 $mouth_density]
}

# place once to order the scan chains by location
global_placement -density $place_density
scan_stitch_chains $scan_chains scan_in scan_out
check_constraints

# place for timing, then repair and legalize
global_placement -timing_driven -density $place_density -skip_initial_place
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement

# Build the scan_en net for its fanout, slew and load with the enable free, then repair setup with it held low,
# as the functional mode is signed off. The enable switches only at the test rate.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 3_place
check_macros {R0 MY}
check_supplies {VDD VSS}

save_stage 3_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(RESULTS_DIR)/3_place.v

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
estimate_congestion 3_place
