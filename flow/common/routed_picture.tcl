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
close $out
puts "picture: [llength $tree_nets] clock tree nets ([join [lsort [lmap net $tree_nets {$net getName}]] {, }]),\
  $segments segments, [llength [lsort -unique $tree_cells]] buffers"
