# Timing repair helpers

# Repair hold at every corner, with the delay cells free for it alone
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

# Area of the hold cells, which repair names hold<N>, against the standard-cell area
proc report_hold_cells {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hold_area 0.0
  set count 0
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr masters [$master getName]
    incr count
  }
  set standard_area [dict get [area_figures] standard_area]
  set share [expr {100.0 * $hold_area / $standard_area}]
  set summary [open $::env(REPORTS_DIR)/$stage.summary.rpt a]
  puts $summary "hold_cells $count"
  puts $summary [format "hold_cell_area_um2 %.1f" $hold_area]
  puts $summary [format "hold_cell_share_pct %.1f" $share]
  dict for {name number} $masters {
    puts $summary "hold_cells_$name $number"
  }
  close $summary
  puts [format "%s %s: %d hold cells, %.1f um2, %.1f%% of standard-cell area" $::env(DESIGN_NAME) $stage $count $hold_area $share]
}

# Worst hold slack at the given pins in one scene
proc worst_hold_to {pins scene} {
  set paths [find_timing_paths -path_delay min -to $pins -scene $scene]
  return [get_property [lindex $paths 0] slack]
}

# Swap SLVT cells to their LVT twins, most setup slack first, until SLVT is at most the given share of the cells
# The twins share the footprint, so nothing moves and the area stays. Each batch is timed again before the next,
# so that cells on one path do not all take the slack that each of them sees alone. Clock and spare cells stay.
proc relax_slvt {share_max slack_min {batch 200}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set standard 0
  set slvt {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      continue
    }
    incr standard
    if {$vt eq "SL" && ![$inst isDoNotTouch] && ![string match clk* [$inst getName]]} {
      lappend slvt $inst
    }
  }
  set count [llength $slvt]
  set allowed [expr {int($share_max * $standard)}]
  set swapped 0
  while {$count - $swapped > $allowed} {
    set ranked {}
    foreach inst $slvt {
      if {![string match *_SL [[$inst getMaster] getName]]} {
        continue
      }
      set slack {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
          if {$value ne "" && $value ne "INF" && ($slack eq "" || $value < $slack)} {
            set slack $value
          }
        }
      }
      if {$slack ne "" && $slack > $slack_min} {
        lappend ranked [list $inst $slack]
      }
    }
    if {[llength $ranked] == 0} {
      break
    }
    set take [expr {min($batch, $count - $swapped - $allowed)}]
    foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$take - 1}]] {
      set inst [lindex $entry 0]
      set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
  set share [expr {100.0 * ($count - $swapped) / max(1, $standard)}]
  puts [format "relax: %d SLVT cells made LVT, SLVT %.1f%% of %d cells, worst setup %.1f ps" $swapped $share \
    $standard [sta::worst_slack -max -scene func_ss]]
  return $swapped
}
