# Clock arrivals across the hierarchy

source [file dirname [info script]]/limits.tcl
source [file dirname [info script]]/flat_session.tcl
read_mode $::env(SDC_FILE)
set missing [unannotated_drivers]
verdict clocks "drivers with loads but no parasitics" "none" [llength $missing] [expr {[llength $missing] == 0}]

set flop_patterns {SDF* DFF*}

# Early and late rise arrival at a pin, in ps, or nothing where no clock edge arrives
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

proc is_flop {cell} {
  foreach pattern $::flop_patterns {
    if {[string match $pattern [get_property $cell ref_name]]} {
      return 1
    }
  }
  return 0
}

# Walk back from a clock pin through the tree to the first pin inside the block copy
# A net inside the copy that has no driver of its own is driven through the copy's clock port.
proc block_entry {block pin} {
  for {set step 0} {$step < 64} {incr step} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 0} {
      return $pin
    }
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects [lindex $drivers 0]] -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      error "clocks: [llength $inputs] clock inputs on [get_full_name [get_cells -of_objects [lindex $drivers 0]]]"
    }
    set pin [lindex $inputs 0]
  }
  error "clocks: no way out of $block from the tree"
}

# Sort the flops' clock pins by clock and by block copy or top
set pins [dict create]
foreach clock {core_clk axi_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![is_flop $cell]} {
      continue
    }
    set name [get_full_name $cell]
    set owner top
    foreach block $partitions {
      if {[string match $block/* $name]} {
        set owner $block
      }
    }
    dict lappend pins [list $clock $owner] $pin
  }
}
foreach key [concat [list {core_clk top} {axi_clk top}] [lmap block $partitions {list core_clk $block}]] {
  if {![dict exists $pins $key]} {
    puts "clocks: no [lindex $key 0] flop in [lindex $key 1]"
    puts "clocks: $corner FAIL"
    exit 1
  }
}

# H-tree taps, at the first tree pin inside each block copy
set taps {}
foreach block $partitions {
  set entry [block_entry $block [lindex [dict get $pins [list core_clk $block]] 0]]
  set figures [arrival $entry]
  if {[llength $figures] != 2} {
    puts "clocks: no clock arrives at [get_full_name $entry]"
    puts "clocks: $corner FAIL"
    exit 1
  }
  lassign $figures early late
  dict set taps $block [list $entry $early $late]
  puts [format "clocks: %-4s tap of %-10s at %-40s %.1f ps early, %.1f ps late" $corner $block [get_full_name $entry] \
    $early $late]
}
set lates [lsort -real [lmap {block tap} $taps {lindex $tap 2}]]
set earlies [lsort -real [lmap {block tap} $taps {lindex $tap 1}]]
set spread [expr {max([lindex $lates end] - [lindex $lates 0], [lindex $earlies end] - [lindex $earlies 0])}]
verdict clocks "H-tree tap arrival spread" [format "at most %.0f ps" $tap_spread_max_ps] \
  [format "%.1f ps (late %.1f to %.1f ps)" $spread [lindex $lates 0] [lindex $lates end]] \
  [expr {$spread <= $tap_spread_max_ps}]

# Arrival at every flop, by owner
# The west blocks' readout inputs are tied off at the top, so the clock gate of their input register is held off and
# no edge reaches it. Such flops are counted apart.
set greatest 0.0
set greatest_pin ""
set core_lates {}
set means [dict create]
dict for {key owner_pins} $pins {
  lassign $key clock owner
  set total 0.0
  set late_total 0.0
  set lates {}
  set unclocked 0
  foreach pin $owner_pins {
    set figures [arrival $pin]
    if {[llength $figures] != 2} {
      incr unclocked
      continue
    }
    lassign $figures early late
    set total [expr {$total + ($early + $late) / 2}]
    set late_total [expr {$late_total + $late}]
    lappend lates $late
    if {$late > $greatest} {
      set greatest $late
      set greatest_pin [get_full_name $pin]
    }
  }
  if {[llength $lates] == 0} {
    puts "clocks: no clock arrives at any $clock flop of $owner"
    incr failures
    continue
  }
  set lates [lsort -real $lates]
  set mean [expr {$total / [llength $lates]}]
  puts [format "clocks: %-4s %s flops of %-10s %5d, late %.1f to %.1f ps, mean midway %.1f ps, %d without a clock edge" \
    $corner $clock $owner [llength $lates] [lindex $lates 0] [lindex $lates end] $mean $unclocked]
  if {$clock eq "core_clk"} {
    lappend core_lates {*}$lates
    dict set means $owner $mean
  }

  # the block copy's own insertion delay and skew, late, from its tap
  if {$owner ne "top"} {
    set tap [lindex [dict get $taps $owner] 2]
    set skew [expr {[lindex $lates end] - [lindex $lates 0]}]
    verdict clocks "$owner insertion from its tap" "no limit" \
      [format "%.1f to %.1f ps, mean %.1f ps" [expr {[lindex $lates 0] - $tap}] [expr {[lindex $lates end] - $tap}] \
        [expr {$late_total / [llength $lates] - $tap}]] ""
    verdict clocks "$owner skew" [format "at most %.0f ps" $core_skew_max_ps] [format "%.1f ps" $skew] \
      [expr {$skew <= $core_skew_max_ps}]
  }
}

verdict clocks "clock pin to any flop" [format "at most %.0f ps" $clock_to_register_max_ps] \
  [format "%.1f ps at %s" $greatest [lindex [split $greatest_pin /] 0]] [expr {$greatest <= $clock_to_register_max_ps}]
set core_lates [lsort -real $core_lates]
set skew [expr {[lindex $core_lates end] - [lindex $core_lates 0]}]
verdict clocks "flat core_clk skew, both levels" [format "at most %.0f ps" $core_skew_max_ps] \
  [format "%.1f ps over %d flops" $skew [llength $core_lates]] [expr {$skew <= $core_skew_max_ps}]

# The boundary budgets cover a mean arrival of the receiving side this much later than the driving one.
set mean_values [lsort -real [dict values $means]]
set spread [expr {[lindex $mean_values end] - [lindex $mean_values 0]}]
set allowed [dict get $mean_arrival_spread_max_ps $corner]
verdict clocks "spread of mean arrivals, top and blocks" [format "at most %.0f ps" $allowed] \
  [format "%.1f ps (%.1f to %.1f ps)" $spread [lindex $mean_values 0] [lindex $mean_values end]] \
  [expr {$spread <= $allowed}]

if {$failures > 0} {
  puts "clocks: $corner FAIL"
  exit 1
}
puts "clocks: $corner PASS"
exit 0
