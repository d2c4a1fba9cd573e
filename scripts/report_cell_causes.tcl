# Placed cells by cause

source flow/common/libraries.tcl

proc fail {message} {
  puts "cells: $message"
  puts "cells: FAIL"
  exit 1
}

proc need_file {path} {
  if {![file exists $path]} {
    fail "no file $path"
  }
  return $path
}

proc lookup {table key default} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return $default
}

proc need_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# check the inputs before reading any of them
set level [need_env DESIGN_NAME]
set results [need_env RESULTS_DIR]
set database [expr {[info exists ::env(DB_FILE)] ? $::env(DB_FILE) : "$results/6_final.odb"}]
set parasitics [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "$results/6_final.spef"}]
set sdc_file [need_env SDC_FILE]
set out_dir [expr {[info exists ::env(CELLS_DIR)] ? $::env(CELLS_DIR) : "build/cells"}]
set long_wire [expr {[info exists ::env(LONG_WIRE_UM)] ? $::env(LONG_WIRE_UM) : 200.0}]
set wide_fanout [expr {[info exists ::env(WIDE_FANOUT)] ? $::env(WIDE_FANOUT) : 64}]
need_env TECH_LEF
need_env LIB_FILES
foreach path [concat [env_words TECH_LEF] [env_words SC_LEF] [env_words ADDITIONAL_LEFS] [env_words LIB_FILES] \
    $database $parasitics $sdc_file] {
  need_file $path
}
file mkdir $out_dir

# load the routed level at the corner of LIB_FILES, in the mode of SDC_FILE
# The clock tree counts as built, so that the port budgets take the propagated mean arrival, as in the flow.
read_libraries
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "cells: $level, $database, $parasitics, $sdc_file"
puts "cells: libraries [join [lmap lib [env_words LIB_FILES] {file tail $lib}] {, }]"

# Name the origin of a cell from its instance name, as the router names what it inserts
proc origin_of {name master} {
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(rebuffer|input|output|load_slew|max_length|wire|split)[0-9]+$} $name]} {
    return repair
  }
  if {[regexp {^remap[0-9]+$} $name]} {
    return remap
  }
  if {[regexp {^(clkbuf|clkload|clock_|htree_)|_macro_clock_buffer$} $name]} {
    return clock
  }
  if {[regexp {^TIE(HI|LO)} $master] && ![regexp {[./]} $name]} {
    return tie
  }
  return synthesis
}

# Take the unit from a hierarchical name, down to a second module where there is one
# Copies of a module from a generate loop inside a unit are taken together, as g_entry[*], and clock gate wrappers
# (u_*_gate) stay with the unit that holds them.
proc name_unit {name} {
  set parts [split $name ./]
  if {[llength $parts] < 2} {
    return ""
  }
  set unit [lindex $parts 0]
  set inner [lindex $parts 1]
  if {[llength $parts] > 2 && [regexp {^g_\w+\[[0-9]+\]$} $unit]} {
    append unit .$inner
  } elseif {[llength $parts] > 2 && [regexp {^(u_\w+|g_\w+\[[0-9]+\])$} $inner] && ![string match *_gate $inner]} {
    append unit .[regsub {\[[0-9]+\]$} $inner {[*]}]
  }
  return $unit
}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  return $net
}

proc input_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [signal_net $iterm] eq ""} continue
    set iterm
  }
}

proc output_nets {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [signal_net $iterm] eq ""} continue
    $iterm getNet
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set iterm
  }
}

proc net_ports {net direction} {
  lmap bterm [$net getBTerms] {
    if {[$bterm getIoType] ne $direction} continue
    $bterm getName
  }
}

proc micron2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# sort every placed standard cell and macro
# Fill and tap cells are left out, as the written netlist leaves them out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set origin [dict create]
set unit_of [dict create]
set area [dict create]
set macro_kind [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [plain_name $inst]
  if {[$master getType] eq "BLOCK"} {
    dict set macro_kind $name [expr {[regexp {^fake(ram|regfile)} $master_name] ? "sram" : "partition"}]
    dict set unit_of $name [expr {[name_unit $name] eq "" ? $name : [name_unit $name]}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER)} $master_name]} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "$name is not placed"
  }
  set cause [origin_of $name $master_name]
  dict set origin $name $cause
  dict set area $name [micron2 $master]
  lappend cells $inst
  if {$cause eq "synthesis"} {
    set unit [name_unit $name]
    dict set unit_of $name [expr {$unit eq "" ? "(top)" : $unit}]
  }
}
if {[llength $cells] == 0} {
  fail "no standard cell in $database"
}
puts "cells: [llength $cells] placed standard cells, [dict size $macro_kind] macros"

# Give an inserted cell the unit that most of its loads are in, or its original driver's where it drives ports alone
# Loads that are inserted cells themselves take their own loads' unit first, so a buffer tree follows its leaves.
set resolving [dict create]
set mixed_units 0
set by_driver 0
proc driver_unit {inst} {
  while {1} {
    set iterm [lindex [input_iterms $inst] 0]
    if {$iterm eq ""} {
      return "(ports)"
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      return "(ports)"
    }
    set inst [$driver getInst]
    set name [plain_name $inst]
    if {[lookup $::origin $name synthesis] eq "synthesis" && [dict exists $::unit_of $name]} {
      return [dict get $::unit_of $name]
    }
  }
}

proc inst_unit {inst} {
  set name [plain_name $inst]
  if {[dict exists $::unit_of $name]} {
    return [dict get $::unit_of $name]
  }
  if {[dict exists $::resolving $name]} {
    return ""
  }
  dict set ::resolving $name 1
  set votes [dict create]
  foreach net [output_nets $inst] {
    foreach load [net_loads $net] {
      set unit [inst_unit [$load getInst]]
      if {$unit ne ""} {
        dict incr votes $unit
      }
    }
  }
  if {[dict size $votes] == 0} {
    incr ::by_driver
    dict incr votes [driver_unit $inst]
  }
  if {[dict size $votes] > 1} {
    incr ::mixed_units
  }
  set unit "(none)"
  set best 0
  foreach candidate [lsort [dict keys $votes]] {
    if {[dict get $votes $candidate] > $best} {
      set best [dict get $votes $candidate]
      set unit $candidate
    }
  }
  dict set ::unit_of $name $unit
  return $unit
}
set origins {synthesis repair remap hold clock tie}
set table [dict create]
foreach inst $cells {
  set name [plain_name $inst]
  set unit [inst_unit $inst]
  set cause [dict get $origin $name]
  dict incr table "$unit $cause count"
  dict set table "$unit $cause area" [expr {[lookup $table "$unit $cause area" 0.0] + [dict get $area $name]}]
  dict lappend units_seen $unit 1
}
set units [lsort -dictionary [dict keys $units_seen]]

# print the units against the origins, in cells and in um2
puts "cells:"
puts "cells: 1. placed standard cells by unit and origin"
puts "cells: Inserted cells (every origin but synthesis) take the unit that most of their loads are in, through"
puts "cells: other inserted cells; $by_driver drive ports alone and take their driver's, $mixed_units had loads in more than one unit."
foreach {what format total_format} {count %9d %8d area %9.1f %8.1f} {
  puts "cells:"
  puts [format "cells: %-26s %s %9s" "unit ($what)" [join [lmap cause $origins {format %9s $cause}] " "] total]
  set column_totals [dict create]
  foreach unit $units {
    set row {}
    set sum 0
    foreach cause $origins {
      set value [lookup $table "$unit $cause $what" 0]
      lappend row [format $format $value]
      set sum [expr {$sum + $value}]
      dict set column_totals $cause [expr {[lookup $column_totals $cause 0] + $value}]
    }
    puts [format "cells: %-26s %s $format" $unit [join $row " "] $sum]
  }
  set row [lmap cause $origins {format $format [dict get $column_totals $cause]}]
  puts [format "cells: %-26s %s $format" total [join $row " "] [tcl::mathop::+ {*}[dict values $column_totals]]]
}

# Find the original driver of an inserted buffer, back through other inserted buffers
proc root_of {inst kinds} {
  while {1} {
    set iterm [lindex [input_iterms $inst] 0]
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      set ports [net_ports $net INPUT]
      return [list "port [lindex $ports 0]" $net "" [expr {[llength $ports] ? "port" : "none"}]]
    }
    set driver_inst [$driver getInst]
    set driver_name [plain_name $driver_inst]
    if {[lookup $::origin $driver_name ""] ni $kinds} {
      return [list "$driver_name/[[$driver getMTerm] getName]" $net $driver_inst pin]
    }
    set inst $driver_inst
  }
}

# Walk a tree forward from its root net through inserted buffers, and gather its nets and sinks
# Nets of the kinds in wired count toward its wire, the others are walked through for the sinks alone.
proc walk_tree {net through wired} {
  set nets [list $net]
  set sinks {}
  set ports {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    lappend ports {*}[net_ports $net OUTPUT]
    foreach load [net_loads $net] {
      set inst [$load getInst]
      set cause [lookup $::origin [plain_name $inst] ""]
      if {$cause in $through} {
        foreach next [output_nets $inst] {
          lappend queue $next
          if {$cause in $wired} {
            lappend nets $next
          }
        }
      } else {
        lappend sinks $load
      }
    }
  }
  list $nets $sinks $ports
}

proc sink_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# group the repair buffers by the net they were inserted on
set groups [dict create]
foreach inst $cells {
  if {[dict get $origin [plain_name $inst]] ne "repair"} {
    continue
  }
  set root [root_of $inst {repair hold}]
  dict lappend groups [lindex $root 0] $inst
  dict set group_root [lindex $root 0] $root
}
puts "cells:"
puts "cells: 2. repair buffers by the net they were inserted on"
puts "cells: [dict size $groups] nets hold the [tcl::mathop::+ 0 {*}[lmap {key list} $groups {llength $list}]] repair buffers"

# measure each tree's routed wire
set tree_nets [dict create]
dict for {key buffers} $groups {
  lassign [dict get $group_root $key] driver net
  dict set tree_nets $key [walk_tree $net {repair hold} {repair}]
}
set wanted [dict create]
dict for {key tree} $tree_nets {
  foreach net [lindex $tree 0] {
    dict set wanted [$net getName] 1
  }
}
set wire_file $out_dir/${level}_repair_wires.txt
file delete $wire_file
report_wire_length -net [dict keys $wanted] -detailed_route -file $wire_file
set length [dict create]
set channel [open [need_file $wire_file]]
while {[gets $channel line] >= 0} {
  if {[regexp {^drt: (\S+) ([0-9.]+) [0-9]+$} $line -> net value]} {
    dict set length $net $value
  } elseif {![regexp {^tool net} $line]} {
    close $channel
    fail "unparsed line in $wire_file: $line"
  }
}
close $channel
foreach net [dict keys $wanted] {
  if {![dict exists $length $net]} {
    fail "no routed length for net $net in $wire_file"
  }
}

# Class a repair tree by what it feeds
proc repair_class {driver net root_inst kind sinks ports wire} {
  set root_text "$driver [$net getName]"
  set sink_units {}
  foreach sink $sinks {
    set name [plain_name [$sink getInst]]
    set macro [lookup $::macro_kind $name ""]
    if {$macro eq "sram"} {
      return "SRAM pins"
    }
    if {$macro eq "partition"} {
      set into_partition 1
    }
    lappend sink_units [lookup $::unit_of $name ""]
  }
  set root_unit [expr {$root_inst eq "" ? "" : [lookup $::unit_of [plain_name $root_inst] ""]}]
  if {$kind eq "port"} {
    return "ports"
  }
  if {[regexp {coef} $root_text]} {
    return "coefficient broadcast"
  }
  if {[regexp {stage[34]_weight} $root_text]} {
    return "lane weight broadcast"
  }
  foreach unit $sink_units {
    if {[string match g_lane* $unit] && $unit ne $root_unit} {
      return "lane inputs"
    }
  }
  if {[llength $ports] > 0} {
    return "ports"
  }
  if {[info exists into_partition]} {
    return "partition pins"
  }
  if {[llength $sinks] >= $::wide_fanout} {
    return "wide fanout"
  }
  if {[dict size $::macro_kind] > 0 && [lsearch -exact [dict values $::macro_kind] partition] >= 0 && $wire >= $::long_wire} {
    return "long top wires"
  }
  return "other"
}

set rows {}
dict for {key buffers} $groups {
  lassign [dict get $group_root $key] driver net root_inst kind
  lassign [dict get $tree_nets $key] nets sinks ports
  set wire 0.0
  foreach tree_net $nets {
    set wire [expr {$wire + [dict get $length [$tree_net getName]]}]
  }
  set buffer_area [tcl::mathop::+ 0.0 {*}[lmap inst $buffers {dict get $area [plain_name $inst]}]]
  set class [repair_class $driver $net $root_inst $kind $sinks $ports $wire]
  set unit [expr {$root_inst eq "" ? "(ports)" : [lookup $unit_of [plain_name $root_inst] ""]}]
  lappend rows [list $driver [expr {[llength $sinks] + [llength $ports]}] [llength $buffers] $buffer_area $wire $class \
    $unit [string map {\\ ""} [$net getName]]]
}
set rows [lsort -integer -decreasing -index 2 $rows]
set channel [open $out_dir/${level}_repair_nets.csv w]
puts $channel "driver,net,unit,fanout,buffers,buffer_area_um2,wire_um,class"
foreach row $rows {
  lassign $row driver fanout count buffer_area wire class unit net
  puts $channel [format "%s,%s,%s,%d,%d,%.2f,%.1f,%s" $driver $net $unit $fanout $count $buffer_area $wire $class]
}
close $channel
puts "cells: wire is the routed length of the root net and of every repair buffer's output, from the database"
puts "cells: fanout counts the original sinks, through repair and hold buffers"
puts "cells: wide fanout is $wide_fanout sinks or more, a long top wire $long_wire um or more, both checked after the other classes"
puts "cells:"
puts [format "cells: %-54s %-20s %6s %7s %8s  %s" "driver (top 25 nets by buffers)" unit fanout buffers wire_um class]
foreach row [lrange $rows 0 24] {
  lassign $row driver fanout count buffer_area wire class unit
  puts [format "cells: %-54s %-20s %6d %7d %8.1f  %s" $driver $unit $fanout $count $wire $class]
}
set class_table [dict create]
foreach row $rows {
  lassign $row driver fanout count buffer_area wire class
  dict incr class_table "$class nets"
  dict incr class_table "$class buffers" $count
  dict set class_table "$class area" [expr {[lookup $class_table "$class area" 0.0] + $buffer_area}]
  dict set class_table "$class wire" [expr {[lookup $class_table "$class wire" 0.0] + $wire}]
}
puts "cells:"
puts [format "cells: %-24s %6s %8s %10s %10s" class nets buffers area_um2 wire_um]
foreach class {"lane weight broadcast" "lane inputs" "SRAM pins" "coefficient broadcast" "ports" "partition pins"
    "wide fanout" "long top wires" "other"} {
  if {![dict exists $class_table "$class nets"]} {
    continue
  }
  puts [format "cells: %-24s %6d %8d %10.2f %10.1f" $class [dict get $class_table "$class nets"] \
    [dict get $class_table "$class buffers"] [dict get $class_table "$class area"] [dict get $class_table "$class wire"]]
}
puts "cells: every repair net in $out_dir/${level}_repair_nets.csv"

# group the hold buffers into chains, each from its first buffer
set chains [dict create]
foreach inst $cells {
  if {[dict get $origin [plain_name $inst]] ne "hold"} {
    continue
  }
  set driver [net_driver [[lindex [input_iterms $inst] 0] getNet]]
  if {$driver ne "" && [lookup $origin [plain_name [$driver getInst]] ""] eq "hold"} {
    continue
  }
  dict set chains [plain_name $inst] $inst
}
puts "cells:"
puts "cells: 3. hold buffers by the path they pad, at the corner and mode above"
puts "cells: [dict size $chains] chains start at a hold buffer whose driver is no hold buffer"

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Class a hold chain from the worst hold path through its first buffer
proc hold_class {start end} {
  set start_cell [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
  set end_cell [expr {[get_property $end is_port] ? "" : [get_full_name [get_cells -of_objects $end]]}]
  set end_macro [lookup $::macro_kind $end_cell ""]
  set start_macro [lookup $::macro_kind $start_cell ""]
  set end_pin [expr {$end_cell eq "" ? "" : [get_property $end lib_pin_name]}]
  if {$end_macro eq "sram"} {
    switch -glob $end_pin {
      addr_in* {return "SRAM address"}
      wd_in* {return "SRAM data"}
      default {return "SRAM control"}
    }
  }
  if {$end_macro eq "partition"} {
    if {$start_cell eq ""} {
      return "top ports into partitions"
    }
    if {$start_macro eq "partition"} {
      return "partition to partition"
    }
    return "top registers into partitions"
  }
  if {$end_cell eq ""} {
    return "output ports"
  }
  if {$start_cell eq ""} {
    return [expr {[dict values $::macro_kind] eq "" || "partition" ni [dict values $::macro_kind] ?
      "partition inputs" : "top input ports"}]
  }
  if {$start_macro eq "partition"} {
    return "partitions to top registers"
  }
  if {$start_macro eq "sram"} {
    return "SRAM outputs to registers"
  }
  if {$end_pin eq "SI"} {
    return "register to register (scan)"
  }
  return "register to register"
}

# time each chain at its first buffer
set hold_rows {}
set pair_skews [dict create]
set untimed 0
dict for {name inst} $chains {
  set input [lindex [input_iterms $inst] 0]
  lassign [walk_tree [lindex [output_nets $inst] 0] {hold} {hold}] nets sinks ports
  set buffers [concat [list $inst] [lmap net [lrange $nets 1 end] {[net_driver $net] getInst}]]
  set buffer_area [tcl::mathop::+ 0.0 {*}[lmap buffer $buffers {dict get $area [plain_name $buffer]}]]
  set padded [concat [lmap sink $sinks {sink_name $sink}] $ports]
  set root [root_of $inst {hold}]
  set end [lindex [find_timing_paths -through [get_pins $name/[[$input getMTerm] getName]] -path_delay min] 0]
  if {$end eq "" || ![$end is_check] && ![$end is_output_delay]} {
    incr untimed
    lappend hold_rows [list untimed [lindex $root 0] [join $padded " "] [llength $buffers] $buffer_area "" "" $name "" ""]
    continue
  }
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set class [hold_class $start $finish]
  set skew ""
  set clocks ""
  if {[string match "register to register*" $class]} {
    set launch [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
    if {[llength $launch] != 1} {
      fail "no single clock pin on the register of [get_full_name $start]"
    }
    set skew [expr {[ps [$end target_clk_delay]] - [get_property $launch arrival_min_rise]}]
    set clocks "[get_name [$end source_clk]] to [get_name [$end target_clk]]"
    dict lappend pair_skews $clocks $skew
  }
  lappend hold_rows [list $class [get_full_name $start] [join $padded " "] [llength $buffers] $buffer_area \
    [ps [$end slack]] $skew $name [get_full_name $finish] $clocks]
}
set channel [open $out_dir/${level}_hold_chains.csv w]
puts $channel "class,first_buffer,buffers,buffer_area_um2,start,worst_end,slack_ps,clocks,clock_difference_ps,padded_ends"
foreach row [lsort -integer -decreasing -index 3 $hold_rows] {
  lassign $row class start padded count buffer_area slack skew name finish clocks
  puts $channel [format "%s,%s,%d,%.2f,%s,%s,%s,%s,%s,%s" $class $name $count $buffer_area $start $finish \
    [expr {$slack eq "" ? "" : [format %.1f $slack]}] $clocks [expr {$skew eq "" ? "" : [format %.1f $skew]}] $padded]
}
close $channel
if {$untimed > 0} {
  puts "cells: $untimed chains have no timed hold path through their first buffer"
}

# print the chains by class
set hold_table [dict create]
foreach row $hold_rows {
  lassign $row class start padded count buffer_area slack
  dict incr hold_table "$class chains"
  dict incr hold_table "$class buffers" $count
  dict set hold_table "$class area" [expr {[lookup $hold_table "$class area" 0.0] + $buffer_area}]
  dict lappend hold_slacks $class $slack
  dict set hold_table "$class ends" [expr {[lookup $hold_table "$class ends" 0] + [llength $padded]}]
}
puts "cells:"
puts [format "cells: %-32s %6s %8s %10s %6s %12s" class chains buffers area_um2 ends worst_slack_ps]
foreach class [lsort [lsort -unique [lmap row $hold_rows {lindex $row 0}]]] {
  set slacks [lsort -real [lmap slack [dict get $hold_slacks $class] {if {$slack eq ""} continue; set slack}]]
  puts [format "cells: %-32s %6d %8d %10.2f %6d %12s" $class [dict get $hold_table "$class chains"] \
    [dict get $hold_table "$class buffers"] [dict get $hold_table "$class area"] [dict get $hold_table "$class ends"] \
    [expr {[llength $slacks] ? [format %.1f [lindex $slacks 0]] : "-"}]]
}

# spread the capture clock against the launch clock on the register paths
# Capture is the late clock arrival at the capturing register, launch the early one at the launching register, the
# pair that hold sees before the common path pessimism is taken back.
set skews [lsort -real [lmap row $hold_rows {
  set skew [lindex $row 6]
  if {$skew eq ""} continue
  set skew
}]]
puts "cells:"
if {[llength $skews] > 0} {
  set count [llength $skews]
  puts [format "cells: register to register, capture minus launch clock arrival over %d chains: min %.1f, median %.1f, mean %.1f, max %.1f ps" \
    $count [lindex $skews 0] [lindex $skews [expr {$count / 2}]] [expr {[tcl::mathop::+ {*}$skews] / $count}] [lindex $skews end]]
  dict for {clocks values} $pair_skews {
    set values [lsort -real $values]
    puts [format "cells:   %-24s %5d chains, median %.1f ps" $clocks [llength $values] [lindex $values [expr {[llength $values] / 2}]]]
  }
  set edges {-1e9 0 10 20 30 40 50 75 100 1e9}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set low [lindex $edges $index]
    set high [lindex $edges $index+1]
    set in_bin [llength [lmap skew $skews {if {$skew < $low || $skew >= $high} continue; set skew}]]
    set label [expr {$low < -1e8 ? "below $high" : ($high > 1e8 ? "$low and above" : "$low to $high")}]
    puts [format "cells:   %-16s ps %6d" $label $in_bin]
  }
}

# list the longest chains
puts "cells:"
puts [format "cells: %-7s %-30s %-52s %s" buffers class start "padded ends"]
foreach row [lrange [lsort -integer -decreasing -index 3 $hold_rows] 0 14] {
  lassign $row class start padded count
  set shown [lrange $padded 0 1]
  if {[llength $padded] > 2} {
    lappend shown "and [expr {[llength $padded] - 2}] more"
  }
  puts [format "cells: %7d %-30s %-52s %s" $count $class $start [join $shown " "]]
}
puts "cells: every hold chain in $out_dir/${level}_hold_chains.csv"
puts "cells: $level done"
exit 0
