# Clock tree helpers

# Take the given pin of every instance of a master off its net, and return the instances
proc detach_macro_clocks {master pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
      lappend detached $inst
    }
  }
  puts "clock: [llength $detached] $master clock pins taken off the tree"
  return $detached
}

# Early and late rise arrival of a pin in one scene, in ps
proc rise_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Register clock pins of the tree, without macros and clock gates
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match SDF* $cell] || [string match DFF* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Move each clock gate to the median of its registers, where the tree below it starts
# The placer leaves the gates beside their enable logic, since it does not weigh the gated clock nets.
proc place_clock_gates_at_sinks {pattern} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
      continue
    }
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    incr moved
  }
  puts "clock: $moved clock gates moved to their registers"
}

# Nets of the tree that carry the clock ungated and uninverted, with their drivers, from the port on
proc ungated_clock_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      set next_inverted [expr {[string match *INV* $master] ? !$inverted : $inverted}]
      if {!$next_inverted} {
        lappend found [list $next $inst]
      }
      lappend queue [list $next $next_inverted]
    }
  }
  return $found
}

# Mean of the midway rise arrivals at the register clock pins in one scene, in ps
proc mean_register_arrival {scene} {
  set total 0.0
  set sinks [register_clock_pins]
  foreach sink $sinks {
    lassign [rise_arrival $scene $sink] early late
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $sinks]}]
}

proc midway_rise_arrival {scene inst pin} {
  lassign [rise_arrival $scene [get_pins "[$inst getName]/$pin"]] early late
  return [expr {($early + $late) / 2}]
}

# Hang each macro's clock pin on the ungated tree through a buffer of its own beside the pin
# The buffer first takes the nearest tree net, which measures what buffer and wire add; it then moves to the net
# whose arrival, with that added, comes nearest to the registers' mean less the lead.
proc attach_macro_clocks {insts pin port scene lead buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  estimate_parasitics -placement
  set target [expr {[mean_register_arrival $scene] - $lead}]

  set candidates {}
  foreach entry [ungated_clock_nets $port] {
    lassign $entry net driver
    lappend candidates [list $net $driver [midway_rise_arrival $scene $driver Y]]
  }

  # place a buffer in the channel that each pin faces, on the nearest tree net
  set buffers {}
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inst_box [$inst getBBox]
    set side [expr {abs($pin_x - [$inst_box xMin]) < abs($pin_x - [$inst_box xMax]) ? -1 : 1}]
    set x [expr {$pin_x + $side * 3 * $dbu - ($side < 0 ? [$master getWidth] : 0)}]
    set y [expr {$pin_y - 2 * [$master getHeight]}]

    set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_clock
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    set nearest {}
    set nearest_distance {}
    foreach candidate $candidates {
      lassign [[lindex $candidate 1] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $candidate
        set nearest_distance $distance
      }
    }
    [$buffer findITerm A] connect [lindex $nearest 0]
    lappend buffers [list $inst $buffer $nearest]
  }
  estimate_parasitics -placement

  # move each buffer to the tree net that brings its macro nearest the target
  foreach entry $buffers {
    lassign $entry inst buffer nearest
    set added [expr {[midway_rise_arrival $scene $inst $pin] - [lindex $nearest 2]}]
    lassign [$buffer getLocation] x y
    set best {}
    set best_cost {}
    foreach candidate $candidates {
      lassign $candidate net driver arrival
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      set cost [expr {abs($arrival + $added - $target) + 0.1 * $distance}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $best 0]
  }
  estimate_parasitics -placement

  foreach entry $buffers {
    lassign $entry inst buffer
    puts [format "clock: %s/%s on %s, %.1f ps at %s, aim %.1f ps" [$inst getName] $pin \
      [[[$buffer findITerm A] getNet] getName] [midway_rise_arrival $scene $inst $pin] $scene $target]
  }
}

# Clock arrival at the registers and macros in each scene: insertion delay, skew and the macros' lead
proc report_clock_tree {stage scenes macro_master macro_pin} {
  set report [open $::env(REPORTS_DIR)/$stage.clock.rpt w]
  set sinks [register_clock_pins]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend macros [get_pins "[$inst getName]/$macro_pin"]
    }
  }
  foreach scene $scenes {
    set lates {}
    set mids {}
    foreach sink $sinks {
      lassign [rise_arrival $scene $sink] early late
      lappend lates $late
      lappend mids [expr {($early + $late) / 2}]
    }
    set lates [lsort -real $lates]
    set mids [lsort -real $mids]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    set line [format "%s %s: %d registers, latency %.1f to %.1f ps (late), mean %.1f ps, skew %.1f ps late, %.1f ps midway" \
      $stage $scene [llength $sinks] [lindex $lates 0] [lindex $lates end] $mean \
      [expr {[lindex $lates end] - [lindex $lates 0]}] [expr {[lindex $mids end] - [lindex $mids 0]}]]
    puts $line
    puts $report $line
    foreach macro $macros {
      lassign [rise_arrival $scene $macro] early late
      puts $report [format "  %s %.1f ps, %.1f ps before the mean" [get_full_name $macro] [expr {($early + $late) / 2}] \
        [expr {$mean - ($early + $late) / 2}]]
    }
  }
  close $report
}
