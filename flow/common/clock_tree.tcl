# Clock tree helpers

# Clock gates that drive the given clock pin of a master's instances, as pairs of gate and macro
proc macro_clock_gates {master pin} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "clock: [$inst getName]/$pin is not connected"
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1 || ![string match ICG* [[[lindex $drivers 0] getMaster] getName]]} {
      error "clock: [$inst getName]/$pin is not driven by a clock gate of its own"
    }
    lappend pairs [list [lindex $drivers 0] $inst]
  }
  return $pairs
}

# Place each macro's clock gate in the channel beside the macro's clock pin, in the given size
# The smallest gate, which the RTL places, drives an SRAM's clock pin with a slew of over 100 ps.
proc place_macro_clock_gates {pairs pin gate_master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $gate_master]
  if {$master eq "NULL"} {
    error "clock: no master $gate_master"
  }
  foreach pair $pairs {
    lassign $pair gate macro
    $gate swapMaster $master
    set box [[$macro findITerm $pin] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$macro getBBox]
    set side [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1}]
    set width [[$gate getMaster] getWidth]
    $gate setLocation [expr {$pin_x + $side * 3 * $dbu - ($side < 0 ? $width : 0)}] $pin_y
    $gate setPlacementStatus PLACED
  }
  puts "clock: [llength $pairs] macro clock gates placed beside their macros"
}

# Take the given pin of each instance off its net
proc detach_clock_pins {insts pin} {
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "clock: [$inst getName]/$pin is not connected"
    }
    $iterm disconnect
  }
  puts "clock: [llength $insts] clock pins taken off the tree"
}

# Early and late rise arrival of a pin in one scene, in ps
proc rise_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Register clock pins of the tree, without macros, clock gates and flops whose clock is tied
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match SDF* $cell] && ![string match DFF* $cell]} {
      continue
    }
    set net [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] findITerm [get_name $pin]]
    set driver [[$net getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend pins $pin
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
    set sinks [[[$inst findITerm GCLK] getNet] getITerms]
    set blocks [lmap iterm $sinks {[$iterm getInst] isBlock}]
    if {[lsearch $blocks 1] >= 0} {
      continue
    }
    foreach iterm $sinks {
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

# Nets of the tree that carry the clock ungated and uninverted, with their drivers, from a port or a net on
proc ungated_clock_nets {root} {
  set block [ord::get_db_block]
  set found {}
  set bterm [$block findBTerm $root]
  set root_net [expr {$bterm ne "NULL" ? [$bterm getNet] : [$block findNet $root]}]
  if {$root_net eq "NULL"} {
    error "clock: no port or net $root"
  }
  set queue [list [list $root_net 0]]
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

# Hang each macro's clock gate on the ungated tree through a buffer of its own beside the gate
# Each pair is a gate and its macro. The buffer first takes the nearest tree net, which measures what buffer, wire and
# gate add up to the macro's clock pin; it then moves to the net whose arrival, with that added, comes nearest to the
# registers' mean less the lead.
proc attach_macro_clocks {pairs pin macro_pin root scene lead buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  estimate_parasitics -placement
  set target [expr {[mean_register_arrival $scene] - $lead}]

  set candidates {}
  foreach entry [ungated_clock_nets $root] {
    lassign $entry net driver
    lappend candidates [list $net $driver [midway_rise_arrival $scene $driver Y]]
  }

  # place a buffer in the channel that each pin faces, on the nearest tree net
  set buffers {}
  foreach pair $pairs {
    lassign $pair inst macro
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
    lappend buffers [list $macro $buffer $nearest]
  }
  estimate_parasitics -placement

  # Try each buffer on the tree nets whose drivers lie nearest its gate and on the earliest nets, beside each net's
  # driver so that the buffer drives the long wire to the gate, and keep the net that brings the macro nearest the
  # target. The SRAMs lie 100 to 150 um from the root, and that wire takes 40 to 70 ps at FF.
  set nearest_tries 12
  set earliest_tries 6
  set earliest [lrange [lsort -real -index 2 $candidates] 0 [expr {$earliest_tries - 1}]]
  foreach entry $buffers {
    lassign $entry macro buffer
    lassign [$buffer getLocation] x y
    set near {}
    foreach candidate $candidates {
      lassign [[lindex $candidate 1] getLocation] driver_x driver_y
      lappend near [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $candidate]
    }
    set tries [concat [lmap pair [lrange [lsort -integer -index 0 $near] 0 [expr {$nearest_tries - 1}]] {lindex $pair 1}] \
      $earliest]
    set best {}
    set best_cost {}
    foreach candidate $tries {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $candidate 0]
      lassign [[lindex $candidate 1] getLocation] driver_x driver_y
      $buffer setLocation $driver_x [expr {$driver_y + [[$buffer getMaster] getHeight]}]
      estimate_parasitics -placement
      set cost [expr {abs([midway_rise_arrival $scene $macro $macro_pin] - $target)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $best 0]
    lassign [[lindex $best 1] getLocation] driver_x driver_y
    $buffer setLocation $driver_x [expr {$driver_y + [[$buffer getMaster] getHeight]}]
  }
  detailed_placement
  estimate_parasitics -placement

  foreach entry $buffers {
    lassign $entry macro buffer
    puts [format "clock: %s/%s on %s, %.1f ps at %s, aim %.1f ps" [$macro getName] $macro_pin \
      [[[$buffer findITerm A] getNet] getName] [midway_rise_arrival $scene $macro $macro_pin] $scene $target]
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
