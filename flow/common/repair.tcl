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
