# Side of each top register and clock gate, from the routed top

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the columns of hardened blocks
set west_edge {}
set east_edge {}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  set west_edge [expr {$west_edge eq "" ? [$box xMin] : min($west_edge, [$box xMin])}]
  set east_edge [expr {$east_edge eq "" ? [$box xMax] : max($east_edge, [$box xMax])}]
  lappend blocks [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
}
if {$west_edge eq ""} {
  puts "sides: no $::env(PARTITION_MASTER) in $::env(DB_FILE)"
  exit 1
}
set middle [expr {($west_edge + $east_edge) / 2}]

# Cells west of the west column are the west strip's, east of the east column the east strip's
set channel [open $::env(SIDES_FILE) w]
foreach entry $blocks {
  lassign $entry name x
  puts $channel "[expr {$x < $middle ? "west_block" : "east_block"}] $name"
}
set counts [dict create west 0 east 0 middle 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDF|ICG)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set side [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "middle")}]
  dict incr counts $side
  puts $channel "$side [$inst getName]"
}
close $channel
puts "sides: [dict get $counts west] west, [dict get $counts east] east, [dict get $counts middle] between the columns"
