# Core clock H-tree

set htree_buffer BUFx16f_ASAP7_75t_R
set tap_buffer BUFx12f_ASAP7_75t_R

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place a tree cell with its centre on the nearest legal site to a point, in the row orientation, and fix it
# A cell that would overlap a spare island goes to the nearest row clear of it.
proc place_tree_cell {name master_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set px [expr {round($x * $dbu)}]
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares [$inst getBBox]
    }
  }
  foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
    set py [expr {round($y * $dbu) + $shift * 270}]
    set found {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] <= $py && $py < [$box yMax] && [$box xMin] <= $px && $px < [$box xMax]} {
        set found $row
        break
      }
    }
    if {$found eq ""} {
      continue
    }
    set site_width [[$found getSite] getWidth]
    set left [expr {$px - [$master getWidth] / 2}]
    set left [expr {[$box xMin] + round(double($left - [$box xMin]) / $site_width) * $site_width}]
    set right [expr {$left + [$master getWidth]}]
    set clear 1
    foreach spare $spares {
      if {$left < [$spare xMax] && $right > [$spare xMin] && [$box yMin] < [$spare yMax] && [$box yMax] > [$spare yMin]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$found getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      return $inst
    }
  }
  error "htree: no free row at ($x, $y) for $name"
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# find the partitions and group their clock pins by column
set columns [dict create]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend columns [string index [$inst getName] end] [$inst findITerm $clock_port]
}
if {[llength $partition_boxes] != 4 || [lsort [dict keys $columns]] ne {e w}} {
  error "htree: expected four partitions in two columns"
}

# put the root midway between the columns' clock pins, in the middle of the channel between the rows
set south_top [tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 3}]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 1}]]
set channel_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set column_x [dict create]
dict for {column iterms} $columns {
  set xs [lmap iterm $iterms {lindex [iterm_centre $iterm] 0}]
  dict set column_x $column [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}]
}
set root_x [expr {([dict get $column_x w] + [dict get $column_x e]) / 2}]
puts [format "htree: root at (%.3f, %.3f), columns at %.3f and %.3f" $root_x $channel_y \
  [dict get $column_x w] [dict get $column_x e]]

# take every sink off the clock port
set port_net [[$block findBTerm $clock_port] getNet]
set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# buffer the port beside its pin, and run the feed down the channel between the columns to the root
# Every tree cell is named apart from the net it drives, because a Verilog netlist keeps both in one name space.
set port_box [[$block findBTerm $clock_port] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set feed [place_tree_cell htree_port_buffer $tap_buffer $port_x [expr {$core_top - 1.0}]]
[$feed findITerm A] connect $port_net
set feed_net [clock_net htree_feed]
[$feed findITerm Y] connect $feed_net

# drive the trunk from the root
set root [place_tree_cell htree_root $htree_buffer $root_x $channel_y]
[$root findITerm A] connect $feed_net
set trunk_net [clock_net htree_trunk]
[$root findITerm Y] connect $trunk_net

# put a buffer under each column, with drops up and down to the partitions' clock pins
set drop_nets {}
set htree_cells [list $feed $root]
dict for {column iterms} $columns {
  set name [dict get {w west e east} $column]
  set buffer [place_tree_cell htree_$name $htree_buffer [dict get $column_x $column] $channel_y]
  [$buffer findITerm A] connect $trunk_net
  set drop_net [clock_net htree_drop_$name]
  [$buffer findITerm Y] connect $drop_net
  foreach iterm $iterms {
    $iterm connect $drop_net
  }
  lappend drop_nets $drop_net
  lappend htree_cells $buffer
}

# hang the strips' sinks on taps on the feed beside the root, one side each
# The clock gates of a side get a tap of their own, so that the registers behind them and the ungated registers
# can each be delayed to the partitions' arrival. The gates of the SRAMs stay on the registers' tap, as the SRAMs
# have no registers behind them to be delayed.
set partition_pins [concat {*}[dict values $columns]]
set tap_sinks [dict create]
foreach iterm $sinks {
  if {$iterm in $partition_pins} {
    continue
  }
  set side [expr {[lindex [iterm_centre $iterm] 0] / $dbu < $root_x ? "west" : "east"}]
  set inst [$iterm getInst]
  set kind ""
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set kind "_gates"
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[$sink getInst] isBlock]} {
        set kind ""
      }
    }
  }
  dict lappend tap_sinks $side$kind $iterm
}
set tap_nets [dict create]
set tap_cells [dict create]
set offset 0
foreach name [lsort [dict keys $tap_sinks]] {
  set x [expr {$root_x + ([string match west* $name] ? -3.0 : 3.0)}]
  set tap [place_tree_cell clock_tap_${name}_buffer $tap_buffer $x [expr {$channel_y + 1.0 + $offset}]]
  set offset [expr {$offset + 1.0}]
  [$tap findITerm A] connect $feed_net
  set net [clock_net clock_tap_$name]
  [$tap findITerm Y] connect $net
  foreach iterm [dict get $tap_sinks $name] {
    $iterm connect $net
  }
  dict set tap_nets $name $net
  dict set tap_cells [$net getName] [$tap getName]
  puts "htree: [llength [dict get $tap_sinks $name]] sinks on clock_tap_$name"
}

# route the tree on M6 and M7 at twice the spacing, the two drops to one length
# The kit's table of widths on M6 and M7 has no double width, and the router tapers wider rules to the least width.
set htree_nets [concat [list $feed_net $trunk_net] $drop_nets]
create_ndr -name htree_rule -spacing {M6:M7 *2}
foreach net $htree_nets {
  assign_ndr -ndr htree_rule -net [$net getName]
}
set_net_routing -layers $htree_layers [lmap net $htree_nets {$net getName}]
set_net_routing -match_length 1.0 [lmap net $drop_nets {$net getName}]

# keep the tree's cells and nets as built
set_dont_touch [get_cells [lmap inst $htree_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $htree_nets {$net getName}]]
set partition_clock_pins [lmap iterm $partition_pins {
  get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}]
