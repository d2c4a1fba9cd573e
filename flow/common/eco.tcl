# ECO on the routed layout

# Worst setup and hold slack of each scene, in ps
proc eco_slacks {} {
  set slacks {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    dict set slacks $name [list [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
  return $slacks
}

# Slew, capacitance and fanout violations of the current mode
proc eco_electrical_violations {} {
  set count 0
  foreach scene [get_scenes] {
    set_mode [get_name $scene]
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    incr count [regexp -all -line {VIOLATED\s*$} $text]
  }
  set_mode func_ss
  return $count
}

proc eco_print_slacks {stage label slacks} {
  set summary [open $::env(REPORTS_DIR)/$stage.summary.rpt a]
  dict for {scene pair} $slacks {
    lassign $pair setup hold
    set line [format "%s %s: %s setup %.1f ps, hold %.1f ps" $stage $label $scene $setup $hold]
    puts $line
    puts $summary "${label}_setup_${scene}_ps [format %.1f $setup]"
    puts $summary "${label}_hold_${scene}_ps [format %.1f $hold]"
  }
  close $summary
}

# Extract the routed wires, time every scene on them, and pick each scene's port budget references again
proc eco_extract {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  read_modes_by_corner
}

# Fix what routing left, hold below the margin, setup below its own margin by sizing alone, and slew, capacitance
# and fanout, with every other cell locked, and reroute the nets that the fix touched
# New and resized cells alone may move, so the rest of the layout and its wires stay as routed.
proc eco_repair {stage hold_margin rules clock_layers {setup_margin 0}} {
  set block [ord::get_db_block]
  set before [eco_slacks]
  set electrical [eco_electrical_violations]
  eco_print_slacks $stage before $before
  set worst_hold [tcl::mathfunc::min {*}[lmap pair [dict values $before] {lindex $pair 1}]]
  set worst_setup [tcl::mathfunc::min {*}[lmap pair [dict values $before] {lindex $pair 0}]]
  puts [format "%s: before, worst setup %.1f ps, worst hold %.1f ps, %d electrical violations" $stage $worst_setup \
    $worst_hold $electrical]

  if {$worst_hold >= $hold_margin && $worst_setup >= $setup_margin && $electrical == 0} {
    puts "$stage: nothing to fix, so the routed layout stays as it is"
    eco_note $stage 0 0 0
    return 0
  }

  # note every cell, and lock the placed ones
  set masters [dict create]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # repair with the delay cells free for hold
  global_route -start_incremental
  repair_design
  if {$worst_setup < $setup_margin} {
    # Free the cells of the paths under the margin, which the repair may size; no buffer is added. Locked, they
    # could not be sized, and the top's 1.9 ps stayed as it was (run t14h).
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
        -endpoint_path_count 1 -scene func_ss] {
      foreach point [get_property $path points] {
        set inst [$block findInst [get_full_name [[get_property $point pin] instance]]]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && ![$inst isDoNotTouch] \
            && [dict get $statuses [$inst getName]] eq "PLACED"} {
          $inst setPlacementStatus PLACED
        }
      }
    }
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning
  }
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $delay_cells

  # free the new and resized cells, legalize them, and lock the rest back to its own status
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }

  # reroute the nets on the changed cells
  set nets [dict create]
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/$stage.drc.rpt -verbose 0

  eco_extract $rules $::env(RESULTS_DIR)/$stage.spef
  set after [eco_slacks]
  eco_print_slacks $stage after $after
  set worst_hold [tcl::mathfunc::min {*}[lmap pair [dict values $after] {lindex $pair 1}]]
  set worst_setup [tcl::mathfunc::min {*}[lmap pair [dict values $after] {lindex $pair 0}]]
  puts [format "%s: after, worst setup %.1f ps, worst hold %.1f ps, %d electrical violations" $stage $worst_setup \
    $worst_hold [eco_electrical_violations]]
  eco_note $stage [llength $added] [llength $resized] [dict size $nets]
  return [expr {[llength $added] + [llength $resized]}]
}

proc eco_note {stage added resized nets} {
  set summary [open $::env(REPORTS_DIR)/$stage.summary.rpt a]
  puts $summary "cells_added $added"
  puts $summary "cells_resized $resized"
  puts $summary "nets_rerouted $nets"
  close $summary
  puts "$stage: $added cells added, $resized resized, $nets nets rerouted"
}
