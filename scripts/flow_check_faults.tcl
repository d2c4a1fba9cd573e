# Flow check faults

source flow/ljpme_partition/setup.tcl
read_db $::env(FAULT_DB)
set_layer_parasitics
set block [ord::get_db_block]
set misses 0

# Run one check and compare its outcome with the expected one
proc expect_check {fault expected pattern script} {
  set failed [catch {uplevel #0 $script} message]
  set outcome [expr {$failed ? "fail" : "pass"}]
  if {$outcome ne $expected} {
    puts "faults: $fault: expected $expected, got $outcome: $message"
    incr ::misses
    return
  }
  if {$failed && ![regexp -- $pattern $message]} {
    puts "faults: $fault: failed without '$pattern': $message"
    incr ::misses
    return
  }
  puts "faults: $fault: $outcome as expected"
}

# Report whether the constraint report names the expected fault
proc expect_report {fault pattern} {
  set channel [open $::env(REPORTS_DIR)/constraints.rpt]
  set text [read $channel]
  close $channel
  if {![regexp -line -- $pattern $text]} {
    puts "faults: $fault: the constraint report has no line '$pattern'"
    incr ::misses
    return
  }
  puts "faults: $fault: the constraint report names it"
}

switch $::env(FAULT) {
  layout {
    # check the placed partition as built
    read_constraints $::env(SDC_FILE)
    expect_check "constraints as written" pass {} check_constraints
    expect_check "macros as placed" pass {} {check_macros {R0 MY}}
    expect_check "supplies as connected" pass {} {check_supplies {VDD VSS}}
    expect_check "pins as placed" pass {} check_pins_placed

    # turn one SRAM
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        break
      }
    }
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {$orient eq "R0" ? "MX" : "R180"}]
    $inst setPlacementStatus $status
    expect_check "[$inst getName] turned" fail {turned} {check_macros {R0 MY}}
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setPlacementStatus $status

    # cut one cell's supply pin
    foreach cell [$block getInsts] {
      if {![[$cell getMaster] isBlock] && ![string match TAPCELL* [[$cell getMaster] getName]]} {
        break
      }
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm getSigType] eq "POWER"} {
        break
      }
    }
    set net [$iterm getNet]
    $iterm disconnect
    expect_check "[$cell getName] without VDD" fail {supply pins unconnected} {check_supplies {VDD VSS}}
    $iterm connect $net

    # remove one port's pin
    set bterm [$block findBTerm core_rst_n]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    expect_check "core_rst_n without a pin" fail {ports without a pin: core_rst_n} check_pins_placed
  }
  query {
    # a port query that matches nothing
    read_constraints $::env(FAULT_SDC)
    expect_check "a query that matches nothing" fail {match nothing} check_constraints
    expect_report "a query that matches nothing" {^matches nothing: get_ports}
  }
  endpoint {
    # outputs without a delay
    read_constraints $::env(FAULT_SDC)
    expect_check "outputs without a delay" fail {unconstrained} check_constraints
    expect_report "outputs without a delay" {unconstrained endpoint}
  }
  default {
    error "faults: no fault $::env(FAULT)"
  }
}

if {$misses > 0} {
  error "faults: $misses outcomes differ from the expected"
}
puts "faults: $::env(FAULT) done"
