# Clock tree shapes for the routed picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SHAPES_FILE) w]

proc microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# write one box per spare-cell island (spare_i07 for spare_i07_nand2_1), less an offset in DEF units
proc write_spare_islands {out level block {offset {0 0}}} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $offset dx dy
  set islands [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[^_]+)_} [$inst getName] -> island]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $islands $island]} {
      lassign [dict get $islands $island] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set islands $island $corners
  }
  dict for {island corners} $islands {
    lassign $corners x0 y0 x1 y1
    set corners [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 - $dx}] [expr {$y1 - $dy}]]
    puts $out [list spare $level $island {*}[lmap value $corners {expr {double($value) / $dbu}}]]
  }
  return [dict size $islands]
}

# list the partition and the macros with their sizes, since the macros have no layout of their own
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      set kind [expr {[$master getName] eq $::env(PARTITION) ? "partition" : "macro"}]
      puts $out [list $kind [$master getName] [expr {double([$master getWidth]) / $dbu}] \
        [expr {double([$master getHeight]) / $dbu}]]
    }
  }
}

# walk back from every partition clock pin through the tree's buffers to the clock port
set tree_nets {}
set tree_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
    continue
  }
  puts $out [list instance [$inst getName] [$inst getOrient] {*}[microns [$inst getBBox]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    puts $out [list pin [$inst getName]/[[$iterm getMTerm] getName] {*}[microns [$iterm getBBox]]]
    while {$net ni $tree_nets} {
      lappend tree_nets $net
      if {[llength [$net getBTerms]] > 0} {
        foreach bterm [$net getBTerms] {
          puts $out [list pin [$bterm getName] {*}[microns [$bterm getBBox]]]
        }
        break
      }
      set driver [[$net getFirstOutput] getInst]
      lappend tree_cells $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set net [$input getNet]
          break
        }
      }
    }
  }
}
foreach inst [lsort -unique $tree_cells] {
  puts $out [list cell [$inst getName] {*}[microns [$inst getBBox]]]
}

# write the wire segments of the tree's nets, vias left out
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set segments 0
foreach net $tree_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [odb::dbWirePathShape_layer_get $path_shape]
      puts $out [list wire [$net getName] [$layer getName] {*}[microns $shape]]
      incr segments
    }
  }
}
set top_islands [write_spare_islands $out top $block]

# read the partition's DEF for its own islands, which the top's DEF does not hold
# The partition goes into a database of its own, because the top's database holds one design only.
set part_db [odb::dbDatabase_create]
odb::read_lef $part_db $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  odb::read_lef $part_db $lef
}
set part_block [[odb::read_def [$part_db getTech] $::env(PARTITION_DEF_FILE)] getBlock]
set part_master [[ord::get_db] findMaster $::env(PARTITION)]
set part_die [$part_block getDieArea]
set part_dbu [$part_block getDbUnitsPerMicron]
if {[$part_block getName] ne $::env(PARTITION) || $part_master eq "NULL" ||
    abs(double([$part_die dx]) / $part_dbu - double([$part_master getWidth]) / $dbu) > 1e-3 ||
    abs(double([$part_die dy]) / $part_dbu - double([$part_master getHeight]) / $dbu) > 1e-3} {
  error "picture: $::env(PARTITION_DEF_FILE) does not match the abstract of $::env(PARTITION) in the top"
}
# place the partition's islands from its die's lower left corner, which is the abstract's origin
set part_islands [write_spare_islands $out partition $part_block [list [$part_die xMin] [$part_die yMin]]]
close $out

puts "picture: [llength $tree_nets] clock tree nets ([join [lsort [lmap net $tree_nets {$net getName}]] {, }]),\
  $segments segments, [llength [lsort -unique $tree_cells]] buffers"
puts "picture: $top_islands spare islands in the top, $part_islands in $::env(PARTITION)"
