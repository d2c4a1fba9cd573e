# Spare cells of a level

foreach name {DEF_FILE LEVEL REPORT_FILE SPARE_PREFIX} {
  if {![info exists ::env($name)]} {
    puts "spares: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set prefix $::env(SPARE_PREFIX)
if {![file exists $::env(DEF_FILE)]} {
  puts "spares: no layout $::env(DEF_FILE)"
  exit 1
}
foreach lef [regexp -all -inline {\S+} "$::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)"] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spares: $level from $::env(DEF_FILE)"

set spare_types {flop nand2 nor2 inv ao21 oa21 xor2 mux2 buf tiehi tielo}
set reach_types [lrange $spare_types 0 end-1]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# collect the spares by island and type
set islands [dict create]
set by_type [dict create]
set used_by_type [dict create]
set masters [dict create]
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match ${prefix}* $name]} {
    continue
  }
  if {![regexp "^${prefix}i(\\d+)_(\[a-z0-9\]+)_(\\d+)\$" $name -> island type index] || $type ni $spare_types} {
    puts "spares: unexpected spare name $name"
    exit 1
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr spare_count
  set spare_area [expr {$spare_area + $cell_area}]
  dict set masters $type [$master getName]

  # count a gate or flop whose output drives a net as used by a fix, and reach only the free ones
  set used 0
  if {$type ni {tiehi tielo}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
  }
  dict incr used_by_type $type $used
  if {!$used} {
    dict lappend by_type $type [centre $inst]
  }
  if {![dict exists $islands $island]} {
    dict set islands $island [dict create cells 0 area 0.0 x [$box xMin] y [$box yMin] types {}]
  }
  dict with islands $island {
    incr cells
    set area [expr {$area + $cell_area}]
    set x [expr {min($x, [$box xMin])}]
    set y [expr {min($y, [$box yMin])}]
    dict incr types $type
  }
}

# group the registers by unit, the first level of hierarchy or a generate block's instance
set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set master_name [[$inst getMaster] getName]
  if {[string match ${prefix}* $name] || !([string match SDF* $master_name] || [string match DFF* $master_name])} {
    continue
  }
  if {![regexp {^([A-Za-z0-9_]+\[\d+\]\.[A-Za-z0-9_]+|[A-Za-z0-9_]+)\.} $name -> unit]} {
    set unit "(level)"
  }
  dict lappend registers $unit [centre $inst]
}

# Write the tables
set lines {}
lappend lines "Spare cells of $level, from $::env(DEF_FILE)"
lappend lines ""
lappend lines [format "%d islands, %d cells, %.2f um2" [dict size $islands] $spare_count $spare_area]
lappend lines ""
lappend lines [format "%-6s %-22s %6s %8s %6s %6s" type cell count "per isl." used left]
foreach type $spare_types {
  set used [expr {[dict exists $used_by_type $type] ? [dict get $used_by_type $type] : 0}]
  set left [expr {[dict exists $by_type $type] ? [llength [dict get $by_type $type]] : 0}]
  set count [expr {$used + $left}]
  set master [expr {[dict exists $masters $type] ? [dict get $masters $type] : "-"}]
  lappend lines [format "%-6s %-22s %6d %8.2f %6d %6d" $type $master $count \
    [expr {[dict size $islands] > 0 ? double($count) / [dict size $islands] : 0.0}] $used $left]
}

lappend lines ""
lappend lines [format "%-6s %9s %9s %5s %9s  %s" island x_um y_um cells area_um2 types]
foreach island [lsort -dictionary [dict keys $islands]] {
  dict with islands $island {
    set mix {}
    foreach type $spare_types {
      if {[dict exists $types $type]} {
        lappend mix "$type [dict get $types $type]"
      }
    }
    lappend lines [format "i%-5s %9.2f %9.2f %5d %9.3f  %s" $island [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] $cells $area [join $mix ", "]]
  }
}

# measure each register's Manhattan distance, centre to centre, to the nearest spare of each type
lappend lines ""
lappend lines "Distance in um from each register to the nearest free spare of each type, max/mean"
set header [format "%-18s %6s" unit regs]
foreach type $reach_types {
  append header [format " %11s" $type]
}
lappend lines $header
set worst [dict create]
foreach unit [lsort -dictionary [dict keys $registers]] {
  set points [dict get $registers $unit]
  set row [format "%-18s %6d" $unit [llength $points]]
  foreach type $reach_types {
    if {![dict exists $by_type $type]} {
      append row [format " %11s" -]
      continue
    }
    set spares [dict get $by_type $type]
    set longest 0.0
    set sum 0.0
    foreach point $points {
      lassign $point px py
      set nearest Inf
      foreach spare $spares {
        lassign $spare sx sy
        set distance [expr {abs($px - $sx) + abs($py - $sy)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      set longest [expr {max($longest, $nearest)}]
      set sum [expr {$sum + $nearest}]
    }
    append row [format " %11s" [format "%.1f/%.1f" $longest [expr {$sum / [llength $points]}]]]
    if {![dict exists $worst $type] || [lindex [dict get $worst $type] 0] < $longest} {
      dict set worst $type [list $longest $unit]
    }
  }
  lappend lines $row
}
set row [format "%-18s %6s" worst ""]
foreach type $reach_types {
  append row [format " %11s" [expr {[dict exists $worst $type] ? [format %.1f [lindex [dict get $worst $type] 0]] : "-"}]]
}
lappend lines $row

set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts "spares: $level [dict size $islands] islands, $spare_count cells, [format %.2f $spare_area] um2, in $::env(REPORT_FILE)"
exit 0
