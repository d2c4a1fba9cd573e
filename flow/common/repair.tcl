# Timing repair helpers

# Give paths from and to the scan ports a second cycle for setup in the layout flow
# These ports switch only in shift mode, at a tenth of the functional rate, and the functional mode holds scan_en
# low, so this keeps the flow from buffering for a 1 GHz setup that no mode asks for. Hold stays as it was.
proc relax_scan_setup {inputs outputs} {
  set_multicycle_path -setup 2 -from [get_ports $inputs]
  set_multicycle_path -hold 1 -from [get_ports $inputs]
  set_multicycle_path -setup 2 -to [get_ports $outputs]
  set_multicycle_path -hold 1 -to [get_ports $outputs]
}

# Repair hold at every corner, with the delay cells free for it alone, and list the cells that it adds
proc repair_hold {stage margin} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells

  set list [open $::env(REPORTS_DIR)/$stage.hold_cells.txt w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $list "[$inst getName] [[$inst getMaster] getName]"
      incr count
    }
  }
  close $list
  puts "repair: $count cells added for hold"
}

# Area of the hold cells that the given stages added and that still stand, against the standard-cell area
proc report_hold_cells {stage stages} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hold_area 0.0
  set count 0
  foreach added $stages {
    set channel [open $::env(REPORTS_DIR)/$added.hold_cells.txt]
    foreach line [split [read $channel] "\n"] {
      set name [lindex $line 0]
      if {$name eq ""} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
    }
    close $channel
  }
  set standard_area [dict get [area_figures] standard_area]
  set share [expr {100.0 * $hold_area / $standard_area}]
  set summary [open $::env(REPORTS_DIR)/$stage.summary.rpt a]
  puts $summary "hold_cells $count"
  puts $summary [format "hold_cell_area_um2 %.1f" $hold_area]
  puts $summary [format "hold_cell_share_pct %.1f" $share]
  close $summary
  puts [format "%s %s: %d hold cells, %.1f um2, %.1f%% of standard-cell area" $::env(DESIGN_NAME) $stage $count $hold_area $share]
}
