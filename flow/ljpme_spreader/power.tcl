# Top power grid

source flow/ljpme_spreader/setup.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

# join every supply pin to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, M5 straps over the strips, M6 and M7 down to the partitions, M8 and M9 from the bumps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.88 -offset 2.72
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rule deck wants the via cuts between M6 and M7, and between M8 and M9, further apart than pdngen sets them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: the M6 straps drop onto their M5 supply pins
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAM and register files: the M5 straps drop onto their M4 supply pins
define_pdn_grid -name memories -macro -cells [list $table_master $fifo_master] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# leave the H-tree's tracks free: M6 along the channel between the rows, M7 down the middle of each column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set south_top [tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 3}]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 1}]]
set die [$block getDieArea]
set tree_gap [expr {round($htree_gap * $dbu)}]
set keepouts {}
lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [$die xMin] [expr {($south_top + $north_bottom) / 2 - $tree_gap / 2}] \
  [$die xMax] [expr {($south_top + $north_bottom) / 2 + $tree_gap / 2}]]
set middles [lsort -unique [lmap box $partition_boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]
foreach middle $middles {
  lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
    [expr {$middle - $tree_gap / 2}] [$die yMin] [expr {$middle + $tree_gap / 2}] [$die yMax]]
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

report_stage 2_power 0
save_stage 2_power
