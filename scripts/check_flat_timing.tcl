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

# Add the clock gates, whose enables are checked like register inputs
set sides [read_sides $::env(SIDES_FILE)]
set gates [dict create west {} east {} west_blocks {} east_blocks {}]
foreach gate [get_cells -hierarchical -filter {is_clock_gate == 1} *] {
  set owner [lindex [split [get_full_name $gate] /] 0]
  if {![dict exists $sides $owner]} {
    continue
  }
  set side [string map {_block _blocks} [dict get $sides $owner]]
  if {[dict exists $gates $side]} {
    dict lappend gates $side $gate
  }
}
dict for {name cells} $groups {
  set count [expr {[dict exists $gates $name] ? [llength [dict get $gates $name]] : 0}]
  puts "flat: $corner, [llength $cells] registers and $count clock gates in $name"
}

# Output ports of the west blocks, which carry the broadcast and the readout to the east neighbours
set west_partitions [lmap {name side} $sides {expr {$side eq "west_block" ? $name : [continue]}}]
set broadcast_out [get_pins [lmap partition $west_partitions {string cat $partition /bcast_out_*}]]
set readout_out [get_pins [lmap partition $west_partitions {string cat $partition /rdo_out_*}]]

# Registers that no clock edge reaches go untimed, such as those behind a clock gate whose enable is tied off.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text {report_arrival $pin}
  if {![regexp {\^\) r [-0-9.]+:} $text]} {
    incr unclocked
  }
}
verdict flat "registers without a clock edge" "no limit" "$unclocked of [llength [all_registers -clock_pins]]" ""

# Worst path from one set of cells to another, through given pins if any: slack, startpoint and endpoint
proc worst_path {from to through delay} {
  set options [list -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $through] > 0} {
    lappend options -through $through
  }
  set worst {}
  foreach path [find_timing_paths {*}$options] {
    set slack [get_property $path slack]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Neighbour paths and the AXI crossings, setup and hold
# The strips and blocks are checked at their registers and clock gate enables, the AXI crossings at registers only.
proc cells_of {side} {
  set cells [dict get $::groups $side]
  if {[dict exists $::gates $side]} {
    set cells [concat $cells [dict get $::gates $side]]
  }
  return $cells
}
set blocks [concat [cells_of west_blocks] [cells_of east_blocks]]
set block_registers [concat [dict get $groups west_blocks] [dict get $groups east_blocks]]
foreach {name from to through} [list \
  "west strip to partitions" [dict get $groups west] $blocks {} \
  "broadcast west to east partitions" [dict get $groups west_blocks] [cells_of east_blocks] $broadcast_out \
  "readout west to east partitions" [dict get $groups west_blocks] [cells_of east_blocks] $readout_out \
  "partitions to east strip" $block_registers [cells_of east] {} \
  "AXI to core" [dict get $groups axi] [dict get $groups top_core] {} \
  "core to AXI" [dict get $groups top_core] [dict get $groups axi] {} \
] {
  if {[llength $from] == 0 || [llength $to] == 0} {
    verdict flat "$name" "registers on both sides" "none found" 0
    continue
  }
  foreach {check delay limit} [list setup max $setup_slack_min_ps hold min $hold_slack_min_ps] {
    set worst [worst_path $from $to $through $delay]
    if {[llength $worst] == 0} {
      verdict flat "$name, $check" [format "slack at least %.0f ps" $limit] "no timed path" 0
      continue
    }
    lassign $worst slack startpoint endpoint
    verdict flat "$name, $check" [format "slack at least %.0f ps" $limit] [format "%.1f ps" $slack] \
      [expr {$slack >= $limit}]
    puts "flat: $corner   worst $startpoint to $endpoint"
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
