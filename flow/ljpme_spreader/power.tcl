# Top power grid

source flow/ljpme_spreader/setup.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

# join every supply pin to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# centre the bump array on the die
# Each rail's bumps stand one bump pitch apart in x and y, and the VSS bumps sit in the middle of the VDD squares.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set bump_columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
set bump_x0 [expr {round(($die_width - ($bump_columns - 1) * $bump_pitch) / 2 / 0.004) * 0.004}]
set bump_y0 [expr {round(($die_height - ($bump_rows - 1) * $bump_pitch) / 2 / 0.004) * 0.004}]

# On M9, three strap pairs to a bump pitch put a VDD strap under every VDD bump and a VSS strap under every VSS
# bump. M9 starts with the VSS strap where one fits ahead of the first VDD strap. Started on VDD, M9 left the first
# 12.8 um of the core bare, and the register files at the west edge took their VSS current 15 um along M8.
set top_strap_pitch [expr {$bump_pitch / 3}]
proc top_straps {bump_origin core_origin pitch} {
  set offset [expr {fmod($bump_origin - $core_origin, $pitch)}]
  set offset [expr {$offset < 0 ? $offset + $pitch : $offset}]
  if {$offset >= $pitch / 2} {
    return [list -offset [expr {$offset - $pitch / 2}] -starts_with GROUND]
  }
  return [list -offset $offset -starts_with POWER]
}
set m9_straps [top_straps $bump_x0 [expr {double([$core xMin]) / $dbu}] $top_strap_pitch]

# Sign-off draws each partition's current from its M5 supply pins at their middle height, the node that its drop
# report gives for each partition. On run t09 the nearest M6 crossing stood 1.9 um along the thin M5 pin from that
# middle, and M7 carried the current a further 3 um to M8: the partitions dropped 2.02% on VSS.
# Find the middle of the partitions' supply pins, and of each row of partitions.
proc pin_middle {master net} {
  set bottoms {}
  set tops {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend bottoms [$box yMin]
      lappend tops [$box yMax]
    }
  }
  return [expr {([tcl::mathfunc::min {*}$bottoms] + [tcl::mathfunc::max {*}$tops]) / 2}]
}
set partition [[ord::get_db] findMaster $partition_master]
set partition_middle [expr {double([pin_middle $partition VDD] + [pin_middle $partition VSS]) / 2 / $dbu}]
set row_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend row_middles [expr {double([[$inst getBBox] yMin]) / $dbu + $partition_middle}]
  }
}
set row_middles [lsort -real -unique $row_middles]
if {[llength $row_middles] != 2} {
  error "power: the partitions stand in [llength $row_middles] rows, not two"
}

# M8 carries power only, so it can be dense: pairs about 5.5 um apart, with one pair centred on the middle line of
# each row of partitions. The pitch divides the distance between the two rows' middles exactly.
set row_distance [expr {[lindex $row_middles 1] - [lindex $row_middles 0]}]
set m8_pitch [expr {$row_distance / round($row_distance / 5.5)}]
if {abs($m8_pitch / 0.004 - round($m8_pitch / 0.004)) > 1e-6} {
  error "power: the M8 pitch of $m8_pitch um between the rows of partitions is off the 4 nm grid"
}
# Straps of 1.6 um need 1.0 um between them on M8 once they run side by side for 1.8 um or more.
set m8_spacing 1.0
set m8_first [expr {[lindex $row_middles 0] - ($top_strap_width + $m8_spacing) / 2 - double([$core yMin]) / $dbu}]
set m8_straps [list -offset [expr {fmod($m8_first, $m8_pitch)}] -spacing $m8_spacing -starts_with GROUND]

# rails on M1 and M2, M5 straps over the strips, M6 and M7 down to the partitions, M8 and M9 from the bumps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.88 -offset 2.72
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -pitch $m8_pitch {*}$m8_straps
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -pitch $top_strap_pitch {*}$m9_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rule deck wants the via cuts between M6 and M7, and between M8 and M9, further apart than pdngen sets them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: M6 straps of their own, twice as dense as the core's, drop onto their M5 supply pins, with one pair
# astride the pins' middle line; M7 straps twice as dense as the core's take the current up to M8
# A macro grid replaces the core's straps on its layers over the partitions.
set partition_m6_width 0.288
set partition_m6_spacing 0.144
set partition_m6_first [expr {$partition_middle - ($partition_m6_width + $partition_m6_spacing) / 2}]
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid partitions -layer M6 -width $partition_m6_width -pitch 4.32 -spacing $partition_m6_spacing \
  -offset [expr {fmod($partition_m6_first, 4.32)}] -starts_with GROUND
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -pitch 5.44 -spacing 2.176 -offset 1.36 -starts_with GROUND
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# SRAM and register files: M5, M6 and M7 straps of their own over their M4 supply pins
# A register file draws 5.5 mW in the workload over 234 um2. The core's M5 straps crossed it twice a rail and
# left it 22 mV down, so its grid is four times as dense on M5 and M6. Once the partitions dropped less, the
# register files were the worst again (1.03% on VDD), and M7 straps four times as dense as the core's took that
# to 0.76%.
define_pdn_grid -name memories -macro -cells [list $table_master $fifo_master] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -pitch 1.08 -offset 0.27
add_pdn_stripe -grid memories -layer M6 -width 0.288 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid memories -layer M7 -width 0.544 -pitch 2.72 -spacing 0.816 -offset 0.68 -starts_with GROUND
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}

# leave the H-tree's tracks free: M6 along the channel between the rows, M7 down the middle of each column,
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set south_top [tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 3}]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 1}]]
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
# and M6 around each partition's clock pin, where the tree drops from M7 to the pin on M5 through the M6 straps
# that stand on the partition's middle line
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set pin_box [[$inst findITerm $clock_port] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
      [expr {$pin_x - $tree_gap / 2}] [expr {$pin_y - $tree_gap / 2}] \
      [expr {$pin_x + $tree_gap / 2}] [expr {$pin_y + $tree_gap / 2}]]
  }
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# list the bumps, and check that each stands on an M9 strap of its own rail
set bumps {}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    lappend bumps [list VDD $x $y]
    set x [expr {$x + $bump_pitch / 2}]
    set y [expr {$y + $bump_pitch / 2}]
    if {$x < $die_width - $bump_size / 2 && $y < $die_height - $bump_size / 2} {
      lappend bumps [list VSS $x $y]
    }
  }
}
set top_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
foreach bump $bumps {
  lassign $bump net x y
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top_layer && [$wire xMin] <= $px && $px <= [$wire xMax] \
          && [$wire yMin] <= $py && $py <= [$wire yMax]} {
        set found 1
      }
    }
  }
  if {!$found} {
    error "power: the $net bump at ($x, $y) stands on no $supply_pin_layer strap of its rail"
  }
}

# write the bumps as sources: one per bump for the grid analysis, and points along the strap under each pad for sign-off
set channel [open $::env(RESULTS_DIR)/bumps.csv w]
foreach bump $bumps {
  puts $channel [format "%s, %.3f, %.3f, %.1f" {*}$bump $bump_size]
}
close $channel
set pad_points [lmap fraction {-0.4 -0.2 0.0 0.2 0.4} {expr {$fraction * $bump_size}}]
set channel [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} {
      continue
    }
    foreach step $pad_points {
      lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $x [expr {$y + $step}]]
    }
  }
  puts $channel "sources.$net = \[[join $points {, }]\]"
}
close $channel
set counts [lmap net {VDD VSS} {llength [lsearch -all -index 0 $bumps $net]}]
puts [format "power: %d VDD and %d VSS bumps at a pitch of %.1f um, straps every %.1f um on M8 and %.1f um on M9" \
  {*}$counts $bump_pitch $m8_pitch $top_strap_pitch]

report_stage 2_power 0
save_stage 2_power
