# Thin margins of the routed partition

source flow/common/libraries.tcl
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "partition"}]
set out_dir [expr {[info exists ::env(MARGINS_DIR)] ? $::env(MARGINS_DIR) : "build/margins"}]
set mode $::env(MODE)
set scan_port {scan_in[3]}
file mkdir $out_dir

# Print one figure of this session
proc figure {name value} {
  puts [format "margins: %-3s %-5s %-46s %s" $::corner $::mode $name $value]
}

# Convert the timer's seconds to ps
proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# List the drivers on the clock path of a pin, leaf buffer first, back to the clock port
proc clock_path {pin} {
  set drivers {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return $drivers
    }
    lappend drivers $driver
    set pin ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[regexp {/(A|CLK)$} [get_full_name $input]]} {
        set pin $input
      }
    }
    if {$pin eq ""} {
      return $drivers
    }
  }
}

# Write the clock path as text, each cell with its late arrival in ps
proc clock_path_text {pin} {
  set steps [list [format "%.1f" [get_property $pin arrival_max_rise]]]
  foreach driver [clock_path $pin] {
    lappend steps [format "%s %.1f" [get_full_name [get_cells -of_objects $driver]] [get_property $driver arrival_max_rise]]
  }
  join $steps " < "
}

# Locate the centre of an instance or a port in um
proc location {name} {
  set units [[ord::get_db_block] getDefUnits]
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    set box [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Measure the Manhattan distance between two locations
proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Take the clock latency of each edge-triggered register, midway between early and late rise, in ps
# Macros and clock gates are no sinks of the tree and are left out.
proc register_latencies {clock {prefix ""}} {
  set latencies [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set name [get_full_name $pin]
    if {$prefix ne "" && ![string match $prefix/* $name]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    # A register behind a gate whose enable the case analysis ties off gets no edge, and no finite arrival.
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) < 1e6 && abs($late) < 1e6} {
      dict set latencies $name [expr {($early + $late) / 2.0}]
    }
  }
  return $latencies
}

# Average a list
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Write a full path report to a file, and its key lines to the log
proc report_key_lines {from through to delay file} {
  report_checks -path_delay $delay -from $from -through $through -to $to -format full_clock_expanded \
    -fields {cap slew input_pin} -digits 2 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel

  # Keep the clock's leaves, gates and registers, and the data path's cells without their input pins.
  set data 0
  foreach line [split $text "\n"] {
    if {[regexp {external delay} $line]} {
      set data 1
    } elseif {[regexp {data arrival time} $line]} {
      set data 0
    }
    if {[regexp {/A \(} $line]} {
      continue
    }
    if {$data || [regexp {clkbuf_leaf|/GCLK|/CLK \(|uncertainty|pessimism|library hold|slack \(} $line]} {
      puts "margins:   $line"
    }
  }
  puts "margins: full path in $file"
}

if {$scope eq "partition"} {
  # load the routed partition at one corner
  source flow/common/corners.tcl
  read_corner_libraries
  set corner [lindex [env_words CORNERS] 0]
  set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
  set parasitics [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
  read_db $database
  read_spef $parasitics
  puts "margins: $corner $mode, $database with $parasitics"

  # Read the mode's constraints once the tree counts as built.
  set ::clock_tree_built 1
  read_sdc constraints/$::env(DESIGN_NAME).$mode.sdc
  set_propagated_clock [all_clocks]
  set clock [get_clocks core_clk]

  # find the scan port's input budget
  set reference [lindex $::core [expr {[lsearch $::core -reference_pin] + 1}]]
  set reference_early [get_property $reference arrival_min_rise]
  figure "input minimum, against the reference pin" "-40 ps, [get_full_name $reference]"
  figure "reference pin, early clock arrival" [format "%.2f ps" $reference_early]

  # time hold from the scan port to the first flop of its chain
  set end [lindex [find_timing_paths -from [get_ports $scan_port] -path_delay min] 0]
  set data_pin [get_property $end endpoint]
  set flop [get_cells -of_objects $data_pin]
  set flop_name [get_full_name $flop]
  set flop_clock [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
  figure "hold slack, $scan_port to its first flop" "[ps [$end slack]] ps"
  figure "first flop" "$flop_name ([get_property $flop ref_name])"

  # split the data path into the driver, cells and wires
  # One timer lists the port twice, before and after its driving cell, and the data path starts at the last.
  # The other lists it once, before the driver, whose delay then counts into the wire.
  set points [get_property $end points]
  while {[get_full_name [get_property [lindex $points 1] pin]] eq $scan_port} {
    set points [lrange $points 1 end]
  }
  set port_arrival [get_property [lindex $points 0] arrival]
  figure "arrival at the port, driving cell included" [format "%.2f ps" $port_arrival]
  figure "driving cell into the port" [format "%.2f ps" [expr {$port_arrival - ($reference_early - 40.0)}]]
  set cell_delay 0.0
  set wire_delay 0.0
  set length 0.0
  set hold_cells {}
  set previous $port_arrival
  set block [ord::get_db_block]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set step [expr {[get_property $point arrival] - $previous}]
    set previous [get_property $point arrival]
    if {[get_property $pin direction] eq "input"} {
      set wire_delay [expr {$wire_delay + $step}]
      # OpenROAD hands the wire length to Tcl as a pointer, so there the length stays 0.
      set wire [[sta::sta_to_db_net [get_nets -of_objects $pin]] getWire]
      if {$wire ne "NULL" && [string is double -strict [$wire getLength]]} {
        set length [expr {$length + double([$wire getLength]) / [$block getDefUnits]}]
      }
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[regexp {^hold[0-9]+$} $name]} {
      set cell_delay [expr {$cell_delay + $step}]
      lappend hold_cells [format "%s %s %.2f" $name [get_property $cell ref_name] $step]
    } else {
      figure "port buffer" [format "%s %s, %.2f ps" $name [get_property $cell ref_name] $step]
    }
  }
  figure "hold cells" [format "%d, %.2f ps" [llength $hold_cells] $cell_delay]
  foreach line $hold_cells {
    figure "  hold cell" $line
  }
  figure "wire delay along the path" [format "%.2f ps" $wire_delay]
  figure "port to SI" [format "%.2f ps" [expr {$previous - $port_arrival}]]

  figure "routed wire on the path" [format "%.1f um" $length]
  set port_place [location $scan_port]
  set flop_place [location $flop_name]
  figure "port at, first flop at" [format "(%.1f, %.1f) um, (%.1f, %.1f) um, %.1f um apart" {*}$port_place \
    {*}$flop_place [distance $port_place $flop_place]]

  # take the capture side
  set capture [$end target_clk_delay]
  set hold_time [$end margin]
  set uncertainty [expr {[$end data_required_time] - $capture - $hold_time}]
  figure "first flop, late clock arrival" "[ps $capture] ps"
  figure "first flop, clock path from its leaf" [clock_path_text $flop_clock]
  figure "library hold time at SI" "[ps $hold_time] ps"
  figure "hold uncertainty, less pessimism removed" "[ps $uncertainty] ps"
  figure "late capture minus early reference" [format "%.2f ps" [expr {[ps $capture] - $reference_early}]]
  report_key_lines [get_ports $scan_port] [get_ports $scan_port] $data_pin min $out_dir/hold_${corner}_$mode.rpt

  # time setup on the same path, the other side of its window
  set setup [lindex [find_timing_paths -from [get_ports $scan_port] -to $data_pin -path_delay max] 0]
  figure "setup slack, same path" "[ps [$setup slack]] ps"

  # measure each port register's clock latency against the mean of all registers
  # Port registers capture from an input or launch to an output, and each is held to the mean latency of all
  # the registers.
  set latencies [register_latencies $clock]
  set mean_latency [mean [dict values $latencies]]
  set port_registers [dict create]
  set input_ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000]
  foreach input_end $input_ends {
    if {[$input_end is_check]} {
      dict set port_registers [get_full_name [get_property $input_end endpoint_clock_pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    dict set port_registers [get_full_name $pin] 1
  }
  set offsets {}
  dict for {pin _} $port_registers {
    if {[dict exists $latencies $pin]} {
      lappend offsets [list [expr {[dict get $latencies $pin] - $mean_latency}] $pin]
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  set latest [lindex $offsets end]
  set earliest [lindex $offsets 0]
  set skew [tcl::mathfunc::max [expr {abs([lindex $latest 0])}] [expr {abs([lindex $earliest 0])}]]
  figure "registers, port registers" "[dict size $latencies], [llength $offsets]"
  figure "mean clock latency" [format "%.2f ps" $mean_latency]
  foreach {label pin} [list "reference pin" $reference "first flop" $flop_clock] {
    figure "$label, latency against the mean" \
      [format "%+.2f ps" [expr {[dict get $latencies [get_full_name $pin]] - $mean_latency}]]
  }
  figure "port register latency, farthest from the mean" [format "%.2f ps" $skew]

  # list the port registers, earliest first, with their leaves and distance from the clock pin
  set clock_place [location core_clk]
  set channel [open $out_dir/port_registers_${corner}_$mode.txt w]
  puts $channel [format "%-9s %-9s %-8s %-48s %-44s %s" offset_ps latency clock_um register leaf gate]
  foreach row $offsets {
    lassign $row offset pin
    set path_cells [lmap driver [clock_path [get_pins $pin]] {get_full_name [get_cells -of_objects $driver]}]
    set gate [lsearch -inline -regexp $path_cells {u_cell$}]
    set place [location [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    puts $channel [format "%+9.2f %9.2f %8.1f %-48s %-44s %s" $offset [dict get $latencies $pin] \
      [distance $place $clock_place] $pin [lindex $path_cells 0] $gate]
  }
  close $channel
  foreach {label rows} [list latest [lrange [lreverse $offsets] 0 4] earliest [lrange $offsets 0 4]] {
    foreach row $rows {
      lassign $row offset pin
      set leaf [get_cells -of_objects [lindex [clock_path [get_pins $pin]] 0]]
      set place [location [get_full_name [get_cells -of_objects [get_pins $pin]]]]
      figure "  $label port register" [format "%+.2f ps %s, leaf %s, %.1f um from the clock pin" $offset $pin \
        [get_full_name $leaf] [distance $place $clock_place]]
    }
  }
  foreach {label row} [list latest $latest earliest $earliest] {
    set pin [get_pins [lindex $row 1]]
    set drivers [clock_path $pin]
    figure "$label, clock path from its leaf" [clock_path_text $pin]

    # locate its gate, and read the slew that its subtree hands the leaf
    set gate ""
    foreach driver $drivers {
      if {[get_property [get_cells -of_objects $driver] is_clock_gate]} {
        set gate [get_full_name [get_cells -of_objects $driver]]
        break
      }
    }
    set leaf [get_cells -of_objects [lindex $drivers 0]]
    set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
    set register [get_full_name [get_cells -of_objects $pin]]
    if {$gate ne ""} {
      figure "$label, its gate" [format "%s at (%.1f, %.1f) um, %.1f um from the register" $gate {*}[location $gate] \
        [distance [location $gate] [location $register]]]
    }
    figure "$label, leaf input slew" [format "%.1f ps at %s" [get_property $leaf_input slew_max_rise] [get_full_name $leaf]]
  }
  figure "clock pin at" [format "(%.1f, %.1f) um" {*}$clock_place]
  puts "margins: port registers in $out_dir/port_registers_${corner}_$mode.txt"

  # Take the derates off last, since every figure above counts them.
  foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
  }
  set plain [lindex [find_timing_paths -from [get_ports $scan_port] -to $data_pin -path_delay min] 0]
  figure "hold slack without the 5% derates" "[ps [$plain slack]] ps"
  puts "margins: $corner $mode done"
  exit 0
}

# time the flat top at one corner
source scripts/flat_session.tcl
read_mode $::env(SDC_FILE)
foreach partition $partitions {
  set pin [get_pins $partition/$scan_port]
  set end [lindex [find_timing_paths -through $pin -path_delay min] 0]
  if {$end eq ""} {
    figure "$partition hold" "no timed path"
    continue
  }
  set start [get_property $end startpoint]
  set data_pin [get_property $end endpoint]
  figure "$partition hold slack" "[ps [$end slack]] ps, [get_full_name $start] to [get_full_name $data_pin]"

  # Take the arrival at the block's pin from the first pin inside, its port buffer, since paths hold leaf pins only.
  set inside ""
  set top_cells {}
  foreach point [get_property $end points] {
    set point_pin [get_property $point pin]
    if {[string match $partition/* [get_full_name $point_pin]]} {
      set inside [get_property $point arrival]
      break
    }
    if {[get_property $point_pin direction] eq "output"} {
      lappend top_cells [get_property [get_cells -of_objects $point_pin] ref_name]
    }
  }
  figure "$partition top cells before the block" [join $top_cells ", "]

  # compare it with that copy's own mean clock latency, which the block's budget of -40 ps counts from
  set latencies [register_latencies [get_clocks core_clk] $partition]
  set partition_mean [mean [dict values $latencies]]
  figure "$partition registers with a clock edge" [dict size $latencies]
  figure "$partition arrival at its port buffer" [format "%.2f ps, %+.2f ps from its mean latency %.2f ps" \
    $inside [expr {$inside - $partition_mean}] $partition_mean]
  figure "$partition first flop, late clock arrival" "[ps [$end target_clk_delay]] ps"
  report_key_lines $start $pin $data_pin min $out_dir/flat_${partition}_${corner}_$mode.rpt
}
puts "margins: $corner $mode flat done"
exit 0
