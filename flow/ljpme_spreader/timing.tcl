# Top timing modes, corners and clock figures

source flow/common/modes.tcl

# Mean insertion delay from the partition's clock pin to its registers, in ps, from its clock tree report
proc partition_insertion {report corner} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp "\\mfunc_$corner: \\d+ registers, latency (\[-0-9.\]+) to (\[-0-9.\]+) ps \\(late\\), mean (\[-0-9.\]+) ps" \
      $text -> first last mean]} {
    error "timing: no $corner latency in $report"
  }
  return [list $mean $first $last]
}

# Early and late rise arrival of a pin in one scene, in ps
proc pin_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "timing: no rising arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Arrivals at the partitions' clock pins over the H-tree, and the partitions' own insertion delay, at each corner
proc measure_htree {pins} {
  set ::htree_arrivals [dict create]
  set ::partition_insertion [dict create]
  foreach corner $::timing_corners {
    dict set ::partition_insertion $corner [partition_insertion $::env(PART_CLOCK_REPORT) $corner]
    foreach pin [get_pins $pins] {
      dict set ::htree_arrivals $corner [get_full_name $pin] [pin_arrival func_$corner $pin]
    }
  }
}

# Register clock pins of one clock in the strips, without macros and clock gates
proc strip_register_pins {clock side root_x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match SDF* $cell] && ![string match DFF* $cell]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set driver [[[$inst findITerm [get_name $pin]] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
    if {$side eq "all" || ($side eq "west") == ($x < $root_x)} {
      lappend pins $pin
    }
  }
  return $pins
}

# Register clock pins in the fanout of a clock net, through buffers, inverters and clock gates
proc tree_register_pins {net_name} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $net_name]]
  set pins {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Mean midway, least and greatest late rise arrival over a set of pins in one scene, in ps
proc arrival_figures {scene pins} {
  set total 0.0
  set lates {}
  foreach pin $pins {
    lassign [pin_arrival $scene $pin] early late
    set total [expr {$total + ($early + $late) / 2}]
    lappend lates $late
  }
  set lates [lsort -real $lates]
  return [list [expr {$total / [llength $pins]}] [lindex $lates 0] [lindex $lates end]]
}

# Tap spread, insertion delay and flat skew at each corner, with the partitions' registers taken from their report
proc report_clock_figures {stage root_x} {
  set report [open $::env(REPORTS_DIR)/$stage.clock.rpt w]
  set groups [dict create west [strip_register_pins core_clk west $root_x] east [strip_register_pins core_clk east $root_x] \
    axi [strip_register_pins axi_clk all $root_x]]
  foreach corner $::timing_corners {
    set scene func_$corner
    set taps [dict get $::htree_arrivals $corner]
    set lates [lsort -real [lmap arrival [dict values $taps] {lindex $arrival 1}]]
    set earlies [lsort -real [lmap arrival [dict values $taps] {lindex $arrival 0}]]
    set tap_mean [expr {([tcl::mathop::+ {*}$lates] + [tcl::mathop::+ {*}$earlies]) / 2 / [llength $lates]}]
    lassign [dict get $::partition_insertion $corner] insertion first last
    set lines {}
    lappend lines [format "%s %s: tap spread %.1f ps late, %.1f ps early, taps at %.1f to %.1f ps late" $stage $corner \
      [expr {[lindex $lates end] - [lindex $lates 0]}] [expr {[lindex $earlies end] - [lindex $earlies 0]}] \
      [lindex $lates 0] [lindex $lates end]]
    set least [expr {[lindex $lates 0] + $first}]
    set greatest [expr {[lindex $lates end] + $last}]
    lappend lines [format "%s %s: partition registers %.1f to %.1f ps late, mean %.1f ps" $stage $corner $least $greatest \
      [expr {$tap_mean + $insertion}]]
    dict for {name pins} $groups {
      lassign [arrival_figures $scene $pins] mean low high
      lappend lines [format "%s %s: %s registers %.1f to %.1f ps late, mean %.1f ps (%d)" $stage $corner $name $low $high \
        $mean [llength $pins]]
      if {$name ne "axi"} {
        set least [expr {min($least, $low)}]
        set greatest [expr {max($greatest, $high)}]
      }
    }
    lappend lines [format "%s %s: core_clk port to any register %.1f ps, flat skew %.1f ps late" $stage $corner $greatest \
      [expr {$greatest - $least}]]
    foreach line $lines {
      puts $line
      puts $report $line
    }
  }
  close $report
}

# Worst setup slack of the paths that neither start nor end at a scan port, in ps
# The functional constraints time the scan ports at 1 GHz too, against the partitions' scan pins, whose views cannot
# see that scan_en is held at 0.
proc functional_setup_slack {} {
  set starts [all_registers]
  foreach port [all_inputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend starts $port
    }
  }
  set ends [all_registers -data_pins]
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend ends $port
    }
  }
  set worst {}
  foreach path [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Add a figure to the stage's summary, and to its run table row at a given column
proc note_stage_figure {stage name value {column ""}} {
  set summary [open $::env(REPORTS_DIR)/$stage.summary.rpt a]
  puts $summary "$name $value"
  close $summary
  if {$column ne ""} {
    lset ::stage_row $column $value
    write_stage_row $::env(REPORTS_DIR)/$stage.row.csv
  }
}

# Count and area of the hold cells, which repair names hold<N>, against the standard-cell area
proc report_hold_figures {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hold_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set master [$inst getMaster]
      set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
    }
  }
  set share [expr {100.0 * $hold_area / [dict get [area_figures] standard_area]}]
  note_stage_figure $stage hold_cells $count
  note_stage_figure $stage hold_cell_share_pct [format %.1f $share]
  puts [format "%s %s: %d hold cells, %.1f um2, %.1f%% of standard-cell area" $::env(DESIGN_NAME) $stage $count \
    $hold_area $share]
}
