# Pin placement helpers

# Bits of a bus port in ascending order, or the port itself
proc port_bits {pattern} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Track coordinates of a layer, in microns, across its preferred direction
proc layer_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set tracks {}
  foreach coordinate $coordinates {
    lappend tracks [expr {double($coordinate) / $dbu}]
  }
  return $tracks
}

proc nearest_track {layer coordinate} {
  set best {}
  foreach track [layer_tracks $layer] {
    if {$best eq "" || abs($track - $coordinate) < abs($best - $coordinate)} {
      set best $track
    }
  }
  return $best
}

# Slots for count pins spread evenly over the layer's tracks between low and high
proc pin_slots {layer low high count} {
  set tracks {}
  foreach track [layer_tracks $layer] {
    if {$track >= $low && $track <= $high} {
      lappend tracks $track
    }
  }
  set available [llength $tracks]
  if {$available < $count} {
    error "pins: $count pins don't fit on $layer between $low and $high um"
  }
  set slots {}
  for {set i 0} {$i < $count} {incr i} {
    lappend slots [lindex $tracks [expr {int(($i + 0.5) * $available / $count)}]]
  }
  return $slots
}

# Place the ports in order on the given slots of one edge (left, right, bottom, top); an empty name skips a slot
proc place_ports_on_slots {edge layer ports slots} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach port $ports slot $slots {
    if {$port eq ""} {
      continue
    }
    switch $edge {
      left { set location [list 0 $slot] }
      right { set location [list [expr {double([$die xMax]) / $dbu}] $slot] }
      bottom { set location [list $slot 0] }
      top { set location [list $slot [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "pins: ports without a pin: $unplaced"
  }
}

# Direction, centre and track coordinates, in database units, of an instance pin across its layer
proc pin_tracks {iterm} {
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set box [$iterm getBBox]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list HORIZONTAL [expr {([$box yMin] + [$box yMax]) / 2}] [$grid getGridY]]
  }
  return [list VERTICAL [expr {([$box xMin] + [$box xMax]) / 2}] [$grid getGridX]]
}

# Move a placed macro down or left by less than one track, so that its signal pins lie on their layer's tracks
proc align_macro_pins {inst} {
  set signals [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set iterm
  }]
  lassign [pin_tracks [lindex $signals 0]] direction centre tracks
  set below [lindex $tracks 0]
  foreach track $tracks {
    if {$track <= $centre} {
      set below $track
    }
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  if {$direction eq "HORIZONTAL"} {
    $inst setLocation $x [expr {$y - ($centre - $below)}]
  } else {
    $inst setLocation [expr {$x - ($centre - $below)}] $y
  }
  $inst setPlacementStatus $status

  foreach iterm $signals {
    lassign [pin_tracks $iterm] direction centre tracks
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      error "pins: [$inst getName]/[[$iterm getMTerm] getName] lies on no track"
    }
  }
}
