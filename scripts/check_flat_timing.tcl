# Flat timing across the hierarchy

source [file dirname [info script]]/limits.tcl
source [file dirname [info script]]/flat_session.tcl
set mode $::env(MODE)
read_mode $::env(SDC_FILE)
set corner "$corner $mode"
set missing [unannotated_drivers]
verdict flat "drivers with loads but no parasitics" "none" [llength $missing] [expr {[llength $missing] == 0}]

# Sort the registers into the strips, the block columns and the AXI domain
set groups [register_groups $::env(SIDES_FILE)]
set axi [all_registers -cells -clock [get_clocks axi_clk]]
set top_core {}
foreach side {west east middle} {
  foreach cell [dict get $groups $side] {
    if {$cell ni $axi} {
      lappend top_core $cell
    }
  }
}
dict set groups axi $axi
dict set groups top_core $top_core
dict set groups west [lmap cell [dict get $groups west] {expr {$cell in $axi ? [continue] : $cell}}]
dict for {name cells} $groups {
  puts "flat: $corner, [llength $cells] registers in $name"
}

# Registers that no clock edge reaches go untimed, such as those behind a clock gate whose enable is tied off.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text {report_arrival $pin}
  if {![regexp {\^\) r [-0-9.]+:} $text]} {
    incr unclocked
  }
}
verdict flat "registers without a clock edge" "no limit" "$unclocked of [llength [all_registers -clock_pins]]" ""

# Worst slack of the paths from one group to another, or nothing where no path runs
proc worst_slack {from to delay} {
  set worst ""
  set paths [find_timing_paths -from [dict get $::groups $from] -to [dict get $::groups $to] -path_delay $delay \
    -group_path_count 1 -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set ::worst_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
  }
  return $worst
}

# Neighbour paths, setup and hold
foreach {name from to} {
  "west strip to west blocks" west west_blocks
  "west blocks to east blocks" west_blocks east_blocks
  "east blocks to east strip" east_blocks east
  "AXI to core" axi top_core
  "core to AXI" top_core axi
} {
  if {[llength [dict get $groups $from]] == 0 || [llength [dict get $groups $to]] == 0} {
    verdict flat "$name" "registers on both sides" "none found" 0
    continue
  }
  foreach {check delay limit} [list setup max $setup_slack_min_ps hold min $hold_slack_min_ps] {
    set slack [worst_slack $from $to $delay]
    if {$slack eq ""} {
      verdict flat "$name, $check" [format "slack at least %.0f ps" $limit] "no timed path" 0
      continue
    }
    verdict flat "$name, $check" [format "slack at least %.0f ps" $limit] [format "%.1f ps" $slack] \
      [expr {$slack >= $limit}]
    if {$slack < $limit} {
      puts "flat: $corner   worst $::worst_path"
    }
  }
}

# Worst of every path
foreach {check delay limit} [list setup max $setup_slack_min_ps hold min $hold_slack_min_ps] {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    verdict flat "every path, $check" [format "slack at least %.0f ps" $limit] "no timed path" 0
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  verdict flat "every path, $check" [format "slack at least %.0f ps" $limit] [format "%.1f ps" $slack] \
    [expr {$slack >= $limit}]
  puts "flat: $corner   worst [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
foreach {check delay} {setup max hold min} {
  set negative [sta::total_negative_slack -$delay]
  puts [format "flat: %s total negative %s slack %.1f ps" $corner $check $negative]
}

if {$failures > 0} {
  puts "flat: $corner FAIL"
  exit 1
}
puts "flat: $corner PASS"
exit 0
