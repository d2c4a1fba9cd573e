# Stage reports

proc count_cells {} {
  set counts [dict create standard 0 slvt 0 lvt 0 rvt 0 flops 0 scan 0 macros 0 taps 0 buffers 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    dict incr counts standard
    switch -glob -- $name {
      *_ASAP7_75t_SL { dict incr counts slvt }
      *_ASAP7_75t_L { dict incr counts lvt }
      *_ASAP7_75t_R { dict incr counts rvt }
    }
    if {[string match DFF* $name]} {
      dict incr counts flops
    }
    if {[string match SDF* $name]} {
      dict incr counts scan
    }
    if {[string match BUF* $name] || [string match HB* $name]} {
      dict incr counts buffers
    }
  }
  return $counts
}

proc area_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set std 0.0
  set macro 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } elseif {![string match FILLER* [$master getName]]} {
      set std [expr {$std + $area}]
    }
  }
  return [dict create core_area $core_area standard_area $std macro_area $macro \
    utilization [expr {100.0 * ($std + $macro) / $core_area}]]
}

# Worst and total negative setup slack of the paths that start at no scan port
proc functional_slack {scan_ports} {
  set starts [all_registers]
  foreach port [all_inputs] {
    set name [get_name $port]
    set scan 0
    foreach pattern $scan_ports {
      if {[string match $pattern $name]} {
        set scan 1
      }
    }
    if {!$scan} {
      lappend starts $port
    }
  }
  set paths [find_timing_paths -from $starts -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list 0.0 0.0]
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

# Worst hold slack over every scene that the stage times
proc worst_hold_slack {} {
  set worst {}
  foreach scene [get_scenes] {
    set slack [sta::worst_slack -min -scene [get_name $scene]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Write the stage's timing, area and cell reports, and one row for the run table
# Unplaced cells make timing meaningless, so the floorplan and grid stages report area alone.
proc report_stage {stage {timing 1}} {
  set dir $::env(REPORTS_DIR)
  file mkdir $dir
  set prefix $dir/$stage

  if {!$timing || [llength [all_clocks]] == 0} {
    set area [area_figures]
    set counts [count_cells]
    puts [format "%s %s: utilization %.1f%%, %d cells, %d macros" $::env(DESIGN_NAME) $stage \
      [dict get $area utilization] [dict get $counts standard] [dict get $counts macros]]
    return
  }

  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
  check_setup -verbose > $prefix.check_setup.rpt

  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set functional_wns $wns
  set functional_tns $tns
  if {[info exists ::scan_ports]} {
    lassign [functional_slack $::scan_ports] functional_wns functional_tns
  }
  set hold [worst_hold_slack]
  set area [area_figures]
  set counts [count_cells]
  set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts standard])}]

  set summary [open $prefix.summary.rpt w]
  puts $summary [format "wns_ps %.1f" $wns]
  puts $summary [format "functional_wns_ps %.1f" $functional_wns]
  puts $summary [format "functional_tns_ps %.1f" $functional_tns]
  puts $summary [format "tns_ps %.1f" $tns]
  puts $summary [format "hold_ps %.1f" $hold]
  dict for {key value} $area {
    puts $summary [format "%s %.2f" $key $value]
  }
  dict for {key value} $counts {
    puts $summary "$key $value"
  }
  puts $summary [format "slvt_share_pct %.1f" $slvt_share]
  close $summary

  set ::stage_row [list $::env(DESIGN_NAME) $stage [format %.1f $wns] [format %.1f $tns] [format %.1f $hold] \
    {} {} [format %.1f [dict get $area standard_area]] [format %.1f [dict get $area utilization]]]
  write_stage_row $prefix.row.csv

  puts [format "%s %s: WNS %.1f ps, TNS %.1f ps (without scan inputs %.1f ps, %.1f ps), hold %.1f ps, utilization %.1f%%, %d cells (SLVT %.1f%%)" \
    $::env(DESIGN_NAME) $stage $wns $tns $functional_wns $functional_tns $hold [dict get $area utilization] \
    [dict get $counts standard] $slvt_share]
}

proc write_stage_row {file} {
  set row [open $file w]
  puts $row [join $::stage_row ,]
  close $row
}

# Route the placed design globally, after it is saved, to count the overflow of its routing
proc estimate_congestion {stage} {
  set report $::env(REPORTS_DIR)/$stage.congestion.rpt
  file delete $report
  global_route -allow_congestion -congestion_report_file $report
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {congestion:(\d+)} $line -> excess]} {
        incr overflow $excess
      }
    }
    close $channel
  }
  lset ::stage_row 5 $overflow
  write_stage_row $::env(REPORTS_DIR)/$stage.row.csv
  set summary [open $::env(REPORTS_DIR)/$stage.summary.rpt a]
  puts $summary "overflow $overflow"
  close $summary
  puts "$::env(DESIGN_NAME) $stage: global route overflow $overflow tracks"
}

proc save_stage {stage} {
  set dir $::env(RESULTS_DIR)
  write_db $dir/$stage.odb
  write_def $dir/$stage.def
}
