# Scan insertion by odb edits

# Replace every plain rising-edge flop by its scan twin, data and clock kept, enable on scan_enable
proc scan_swap_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin for $master_name"
    }

    # note the connections, then rebuild the instance under its own name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  set left 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr left
    }
  }
  if {$left > 0} {
    error "scan: $left flops have no scan twin"
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Remove cells whose outputs drive nothing, such as the tie and buffer left behind a scan output
proc scan_remove_dead_drivers {net} {
  set block [ord::get_db_block]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_remove_dead_drivers $input
    }
  }
}

# Order the scan flops into chains by location and connect them (lsort is stable, so strips keep their order in y)
# Each chain takes one band of columns and runs up and down in four strips, so it starts and ends on the south edge.
# With a pin layer given, each chain's scan_in and scan_out pins move to the south edge below its first and last flop.
proc scan_stitch_chains {chains scan_in scan_out {pin_layer ""}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {![$inst isPlaced]} {
        error "scan: [$inst getName] is not placed"
      }
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set count [llength $flops]
  set flops [lsort -integer -index 1 $flops]
  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]

    # serpentine through four strips of the band
    set x_min [lindex $band 0 1]
    set x_max [lindex $band end 1]
    set strip_width [expr {max(1, ($x_max - $x_min + 1) / 4.0)}]
    set keyed {}
    foreach flop $band {
      set strip [expr {min(3, int(([lindex $flop 1] - $x_min) / $strip_width))}]
      set y [lindex $flop 2]
      set key [expr {$strip % 2 == 0 ? $y : -$y}]
      lappend keyed [list [lindex $flop 0] $strip $key]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

    # Chain the flops of one clock net together, so that a chain crosses between clock gates once a group.
    # Flops of different gates are clocked up to some tens of ps apart, and every crossing needs hold cells.
    # Groups follow each other by their mean place along the serpentine.
    set groups [dict create]
    set places [dict create]
    set position 0
    foreach entry $ordered {
      set net [[[lindex $entry 0] findITerm CLK] getNet]
      if {$net eq "NULL"} {
        error "scan: [[lindex $entry 0] getName] has no clock"
      }
      dict lappend groups [$net getName] $entry
      dict lappend places [$net getName] $position
      incr position
    }
    set group_order {}
    dict for {name positions} $places {
      lappend group_order [list $name [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}]]
    }
    set ordered {}
    foreach group [lsort -real -index 1 $group_order] {
      lappend ordered {*}[dict get $groups [lindex $group 0]]
    }
    set crossings [expr {[dict size $groups] - 1}]

    set previous [scan_port_net $block "$scan_in\[$chain\]"]
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    # hand the chain's last output to the scan_out port in place of its tie
    set out_port [$block findBTerm "$scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL"} {
      scan_remove_dead_drivers $old_net
    }
    if {$pin_layer ne ""} {
      set dbu [$block getDbUnitsPerMicron]
      foreach {port entry} [list "$scan_in\[$chain\]" [lindex $ordered 0] "$scan_out\[$chain\]" [lindex $ordered end]] {
        set box [[lindex $entry 0] getBBox]
        place_pin -pin_name $port -layer $pin_layer -location [list [expr {double([$box xMin]) / $dbu}] 0] \
          -force_to_die_boundary
      }
    }
    puts $report "chain $chain: [llength $ordered] flops, $crossings clock crossings, $scan_in\[$chain\] -> [[lindex $ordered 0 0] getName] ... [[lindex $ordered end 0] getName] -> $scan_out\[$chain\]"
  }
  close $report
  puts "scan: $count flops stitched into $chains chains"
}
