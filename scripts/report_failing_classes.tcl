# Failing setup paths by class

source scripts/flat_session.tcl
read_mode $::env(SDC_FILE)
set limit [expr {[info exists ::env(PATH_LIMIT)] ? $::env(PATH_LIMIT) : 200000}]

# Name the class of a path from its start and end, both levels flat
# Inside a block the unit is the first part of the flattened name, as in g_bank[2].u_bank.sum_low[5].
proc path_class {start end start_clock start_ref} {
  set block_start [regexp {^(u_part_[a-z]+)/(.+)$} $start -> start_block start_local]
  set block_end [regexp {^(u_part_[a-z]+)/(.+)$} $end -> end_block end_local]
  if {$start_clock eq "axi_clk" || [string match u_axi* $start] || [string match u_axi* $end]} {
    return "top: AXI4-Lite slave and crossings"
  }
  if {[regexp {^(atom_|core_rst_n)} $start]} {
    return "top: west inputs"
  }
  if {[regexp {^(grid_|atom_ready)} $end]} {
    return "top: east and west outputs"
  }
  if {$block_start && $block_end && $start_block eq $end_block} {
    if {[string match fakeram* $start_ref]} {
      if {[string match *u_readout* $end_local]} {
        return "partition: SRAM read data to readout"
      }
      return "partition: bank add from SRAM read data"
    }
    if {[string match g_bank* $start_local] && [string match *u_readout* $end_local]} {
      return "partition: bank to readout"
    }
    if {[string match g_lane* $end_local]} {
      regexp {^([^.\[]+)} $start_local -> from
      return "partition: lane stages, from $from"
    }
    regexp {^([^.\[]+)} $end_local -> unit
    return "partition: other, ending in $unit"
  }
  if {$block_start && $block_end} {
    return "partitions: west to east neighbors"
  }
  if {$block_end} {
    return "top: strips to partitions"
  }
  if {$block_start} {
    return "top: partitions to east strip"
  }
  regexp {^([^./\[]+)} $end -> unit
  return "top: other, ending in $unit"
}

# Collect the worst path to each failing endpoint
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count $limit -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $paths] >= $limit} {
  puts "classes: $corner more than $limit failing endpoints, raise PATH_LIMIT"
  puts "classes: FAIL"
  exit 1
}
set counts [dict create]
set worst [dict create]
set one_block [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_full_name [get_property $path startpoint_clock]]
  set slack [get_property $path slack]
  set start_pin [get_property $path startpoint]
  set start_ref ""
  if {[llength [get_pins -quiet [get_full_name $start_pin]]] == 1} {
    set start_ref [get_property [get_cells -of_objects $start_pin] ref_name]
  }
  set class [path_class $start $end $start_clock $start_ref]
  dict incr counts $class
  if {[string match u_part_sw/* $end]} {
    dict incr one_block $class
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}

# Print each class, worst first
puts "classes: $corner [llength $paths] failing endpoints at a period of [get_property [get_clocks core_clk] period] ps"
set order [lsort -real -index 1 [lmap {class entry} $worst {list $class [lindex $entry 0]}]]
foreach item $order {
  set class [lindex $item 0]
  lassign [dict get $worst $class] slack start end
  set in_sw [expr {[dict exists $one_block $class] ? [dict get $one_block $class] : 0}]
  puts [format "classes: %-48s %6d endpoints, %5d in u_part_sw, worst %7.1f ps" $class [dict get $counts $class] \
    $in_sw $slack]
  puts "classes:   worst $start to $end"
}
puts "classes: PASS"
exit 0
