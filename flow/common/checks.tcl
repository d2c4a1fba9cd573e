# Flow checks

# Record constraint queries that match nothing while the constraints are read
proc read_constraints {file} {
  set ::empty_queries {}
  set wrapped {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $wrapped {
    rename $command ::flow_unwrapped_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set result [::flow_unwrapped_COMMAND {*}$args]
      if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::empty_queries "COMMAND $args"
      }
      return $result
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach command $wrapped {
    rename ::$command {}
    rename ::flow_unwrapped_$command ::$command
  }
  if {$status} {
    error $message
  }
  return $::empty_queries
}

# Fail on a query that matched nothing and on an unconstrained endpoint
proc check_constraints {} {
  set empty $::empty_queries
  set report [open $::env(REPORTS_DIR)/constraints.rpt w]
  foreach query $empty {
    puts $report "matches nothing: $query"
  }

  check_setup -unconstrained_endpoints > $::env(REPORTS_DIR)/unconstrained.rpt
  set channel [open $::env(REPORTS_DIR)/unconstrained.rpt]
  set unconstrained {}
  foreach line [split [read $channel] "\n"] {
    if {[string match -nocase "*unconstrained endpoint*" $line]} {
      lappend unconstrained $line
    }
  }
  close $channel
  foreach line $unconstrained {
    puts $report $line
  }
  close $report

  if {[llength $empty] > 0 || [llength $unconstrained] > 0} {
    error "checks: constraints match nothing or leave endpoints unconstrained, see $::env(REPORTS_DIR)/constraints.rpt"
  }
  puts "checks: every constraint matches, every endpoint is constrained"
}

# Every macro is placed, fixed, inside the core, in an allowed orientation and clear of the others
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    error "checks: illegal macros: [join $faults {; }]"
  }
  puts "checks: [llength $boxes] macros legal"
}

# Every supply pin is on a supply net, and each supply net forms one grid
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "checks: [llength $faults] supply pins unconnected, first [lrange $faults 0 9]"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
  puts "checks: every supply pin connected"
}
