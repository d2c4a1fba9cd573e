# Spare cells

# cell types of one island
set spare_island_cells {
  flop DFFHQNx1_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  ao21 AO21x1_ASAP7_75t_R 1
  oa21 OA21x2_ASAP7_75t_R 1
  xor2 XOR2x2_ASAP7_75t_R 1
  mux2 AO22x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_fanout 12
set spare_island_width 2.7

proc spare_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_box_microns {box} {
  return [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] [spare_microns [$box xMax]] \
    [spare_microns [$box yMax]]]
}

# Boxes of the macros and hardened blocks, in microns
proc spare_macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [spare_box_microns [$inst getBBox]]
    }
  }
  return $boxes
}

# Whether an island's box keeps clear of every macro's halo and of every channel between macros
# A point counts as in a channel when macros face each other across it, within the channel width, on either axis,
# its mouth included to the keep-out distance.
proc spare_site_free {x0 y0 x1 y1 boxes keepout channel} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 - $keepout && $x0 < $bx1 + $keepout && $y1 > $by0 - $keepout && $y0 < $by1 + $keepout} {
      return 0
    }
  }
  set west 0
  set east 0
  set south 0
  set north 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y1 + $keepout && $by1 > $y0 - $keepout} {
      if {$bx1 <= $x0 && $x0 - $bx1 < $channel} {
        set west 1
      }
      if {$bx0 >= $x1 && $bx0 - $x1 < $channel} {
        set east 1
      }
    }
    if {$bx0 < $x1 + $keepout && $bx1 > $x0 - $keepout} {
      if {$by1 <= $y0 && $y0 - $by1 < $channel} {
        set south 1
      }
      if {$by0 >= $y1 && $by0 - $y1 < $channel} {
        set north 1
      }
    }
  }
  return [expr {!(($west && $east) || ($south && $north))}]
}

# Centres of a control group's cells, split into parts along x
proc spare_group_centres {patterns parts} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend points [list [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        break
      }
    }
  }
  if {[llength $points] == 0} {
    error "spares: no cell matches $patterns"
  }
  set points [lsort -real -index 0 $points]
  set centres {}
  set size [expr {double([llength $points]) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    set chunk [lrange $points [expr {int(round($part * $size))}] [expr {int(round(($part + 1) * $size)) - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $chunk {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend centres [list [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]]
  }
  return $centres
}

# Offsets on a lattice within a radius, nearest first, to find the free place nearest a control group
# A group whose logic lies in a channel or beside a macro gets its islands at the nearest free place, such as the
# channel's mouth.
proc spare_search_offsets {step radius} {
  set offsets {}
  set steps [expr {int($radius / $step)}]
  for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
      set dx [expr {$i * $step}]
      set dy [expr {$j * $step}]
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance <= $radius} {
        lappend offsets [list $distance $dx $dy]
      }
    }
  }
  return [lmap entry [lsort -real -index 0 $offsets] {lrange $entry 1 2}]
}

# Rows of the core by their lower edge, and the fixed cells in them
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [spare_box_microns [$row getBBox]] x0 y0 x1 y1
    lappend rows [list $y0 $x0 $x1 [$row getOrient] $row]
  }
  return [lsort -real -index 0 $rows]
}

proc spare_fixed_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED"} {
      if {![[$inst getMaster] isBlock]} {
        lappend boxes [spare_box_microns [$inst getBBox]]
      }
    }
  }
  return $boxes
}

# Lay one island's cells on two rows from a lower-left corner, clear of fixed cells; return the placements or ""
# Rows come in segments where macros cut them, so each cell must lie inside one segment of its row.
proc spare_fit_island {x y rows fixed} {
  set site_width 0.054
  set row_height 0.27
  set levels [lsort -real -unique [lmap row $rows {lindex $row 0}]]
  set first [lsearch -real -sorted -bisect $levels [expr {$y + 1e-6}]]
  if {$first < 0 || $first + 1 >= [llength $levels]} {
    return ""
  }
  set x [expr {$site_width * round($x / $site_width)}]
  set placements {}
  set level $first
  set cursor $x
  foreach entry [spare_island_masters] {
    lassign $entry name master width
    if {$cursor + $width > $x + $::spare_island_width + 1e-6} {
      incr level
      set cursor $x
      if {$level > $first + 1} {
        return ""
      }
    }
    set row_y [lindex $levels $level]
    set orient ""
    foreach row $rows {
      lassign $row segment_y segment_x0 segment_x1 segment_orient
      if {abs($segment_y - $row_y) < 1e-6 && $cursor >= $segment_x0 - 1e-6 && $cursor + $width <= $segment_x1 + 1e-6} {
        set orient $segment_orient
        break
      }
    }
    if {$orient eq ""} {
      return ""
    }
    foreach box $fixed {
      lassign $box bx0 by0 bx1 by1
      if {$cursor < $bx1 - 1e-6 && $cursor + $width > $bx0 + 1e-6 && $row_y < $by1 - 1e-6 && $row_y + $row_height > $by0 + 1e-6} {
        return ""
      }
    }
    lappend placements [list $name $master $cursor $row_y $orient]
    set cursor [expr {$cursor + $width}]
  }
  return $placements
}

# One island's instances: type, master and width, flop first, tie cells last
proc spare_island_masters {} {
  set db [ord::get_db]
  set masters {}
  set inputs 0
  foreach {type master_name count} $::spare_island_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [list ${type}_$index $master [spare_microns [$master getWidth]]]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          incr inputs
        }
      }
    }
  }
  set tie [$db findMaster $::spare_tie_master]
  set ties [expr {int(ceil(double($inputs) / $::spare_tie_fanout))}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend masters [list tielo_$index $tie [spare_microns [$tie getWidth]]]
  }
  return $masters
}

# Place the islands on a regular pitch over the logic and beside each control group, inputs tied low and the flops
# on the clock, and lock them
# An island keeps a macro's halo plus a micron of clearance, stays out of channels and keeps min_gap from the next.
proc place_spare_islands {prefix pitch groups clock_port {keepout 3.0} {channel 20.0} {min_gap 8.0}} {
  set block [ord::get_db_block]
  lassign [spare_box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set boxes [spare_macro_boxes]
  set rows [spare_rows]
  set fixed [spare_fixed_boxes]
  set island_height 0.54

  # candidate corners: the regular grid, then each control group's centres
  # Each grid row starts afresh at the west end of every free span, so that narrow strips between macros get their
  # own column.
  set candidates {}
  for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
    set next_x $core_x0
    for {set x [expr {$core_x0 + 1.5 + $::spare_island_width / 2}]} {$x < $core_x1} {set x [expr {$x + 0.5}]} {
      set x0 [expr {$x - $::spare_island_width / 2}]
      set y0 [expr {$y - $island_height / 2}]
      if {![spare_site_free $x0 $y0 [expr {$x0 + $::spare_island_width}] [expr {$y0 + $island_height}] $boxes \
          $keepout $channel]} {
        set next_x $core_x0
        continue
      }
      if {$x >= $next_x} {
        lappend candidates [list grid $x $y 0]
        set next_x [expr {$x + $pitch}]
      }
    }
  }
  foreach {group patterns parts} $groups {
    foreach centre [spare_group_centres $patterns $parts] {
      lappend candidates [list $group {*}$centre 1]
    }
  }

  # fit each candidate, searching outwards from it for a control group's
  set islands {}
  foreach candidate $candidates {
    lassign $candidate kind cx cy search
    set offsets [list {0 0}]
    if {$search} {
      set offsets [spare_search_offsets 1.5 80.0]
    }
    foreach offset $offsets {
      set x [expr {$cx + [lindex $offset 0] - $::spare_island_width / 2}]
      set y [expr {$cy + [lindex $offset 1] - $island_height / 2}]
      set x1 [expr {$x + $::spare_island_width}]
      set y1 [expr {$y + $island_height}]
      if {$x < $core_x0 + 1.0 || $y < $core_y0 + 1.0 || $x1 > $core_x1 - 1.0 || $y1 > $core_y1 - 1.0} {
        continue
      }
      if {![spare_site_free $x $y $x1 $y1 $boxes $keepout $channel]} {
        continue
      }
      set crowded 0
      foreach island $islands {
        lassign $island other_kind ox oy
        if {abs($ox - $x) < $min_gap && abs($oy - $y) < $min_gap} {
          set crowded 1
          break
        }
      }
      if {$crowded} {
        continue
      }
      set placements ""
      foreach shift {0 0.54 1.08 1.62 2.16} {
        set placements [spare_fit_island [expr {$x + $shift}] $y $rows $fixed]
        if {$placements ne ""} {
          break
        }
      }
      if {$placements ne ""} {
        lappend islands [list $kind $x $y $placements]
        break
      }
    }
  }

  # create the cells, tie their inputs, hang the flops on the clock and lock them
  set clock_net [[$block findBTerm $clock_port] getNet]
  if {$clock_net eq "NULL"} {
    error "spares: no net on the clock port $clock_port"
  }
  set report [open $::env(REPORTS_DIR)/spares.rpt w]
  set number 0
  set total_area 0.0
  set total_cells 0
  foreach island $islands {
    lassign $island kind x y placements
    set island_name [format "%si%02d" $prefix $number]
    set ties {}
    set loads {}
    foreach placement $placements {
      lassign $placement name master px py orient
      set inst [odb::dbInst_create $block $master ${island_name}_$name]
      $inst setOrient $orient
      $inst setLocation [expr {round($px * [$block getDbUnitsPerMicron])}] [expr {round($py * [$block getDbUnitsPerMicron])}]
      $inst setPlacementStatus LOCKED
      set total_area [expr {$total_area + [spare_microns [$master getWidth]] * [spare_microns [$master getHeight]]}]
      incr total_cells
      if {[string match tielo_* $name]} {
        set net [odb::dbNet_create $block ${island_name}_${name}_net]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        lappend ties $net
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getSigType] eq "SIGNAL"} {
          lappend loads $iterm
        }
      }
    }
    set per_tie [expr {int(ceil(double([llength $loads]) / [llength $ties]))}]
    set index 0
    foreach iterm $loads {
      $iterm connect [lindex $ties [expr {$index / $per_tie}]]
      incr index
    }
    puts $report [format "%s %s %.2f %.2f %d" $island_name $kind $x $y [llength $placements]]
    incr number
  }
  close $report
  puts [format "spares: %d islands, %d cells, %.1f um2" $number $total_cells $total_area]
  return $number
}

# Keep repair, resizing and buffering off the spare cells and their tie nets
# The flops stay free until the clock tree is built, since the tree builder stops at a flop that it may not touch.
proc protect_spares {prefix {flops 0}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} {
      continue
    }
    if {!$flops && [string match DFF* [[$inst getMaster] getName]]} {
      continue
    }
    $inst setDoNotTouch 1
  }
  foreach net [$block getNets] {
    if {[string match ${prefix}* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Take the spare flops off their clock leaves and tie their clocks low with the island's own tie cell, and return
# the nets whose pins changed
# The leaves stay beside the islands, so a fix that uses a flop joins it to the nearest leaf with a short wire.
proc tie_spare_flop_clocks {prefix} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${prefix}* $name] || ![string match DFF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set leaf [$clock getNet]
    set tie [$block findNet [regsub {_flop_0$} $name {_tielo_0_net}]]
    if {$tie eq "NULL"} {
      error "spares: no tie net for $name"
    }
    if {$leaf eq $tie} {
      continue
    }
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    if {$leaf ne "NULL"} {
      $clock disconnect
      dict set changed [$leaf getName] $leaf
    }
    $clock connect $tie
    dict set changed [$tie getName] $tie
    $inst setDoNotTouch 1
    $tie setDoNotTouch 1
  }
  return [dict values $changed]
}
