# Floorplan and scan target check

set failures 0
set passes 0

proc target {name wanted measured ok} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts [format "targets: %-34s %-30s %-44s %s" $name $wanted $measured $verdict]
  if {$ok} {
    incr ::passes
  } else {
    incr ::failures
  }
}

proc words {name} {
  if {![info exists ::env($name)]} {
    error "targets: $name is not set"
  }
  return [regexp -all -inline {\S+} $::env($name)]
}

# Read a settings file in a separate interpreter, which ignores the tool commands in it
proc read_settings {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set reader [interp create]
  $reader eval {
    proc source {args} {}
    proc unknown {args} {}
  }
  $reader eval $text
  return $reader
}

proc setting {reader name} {
  if {![$reader eval [list info exists $name]]} {
    error "targets: $name is not set in the flow's settings"
  }
  return [$reader eval [list set $name]]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "targets: no layer $name in the technology"
  }
  return [$layer getRoutingLevel]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# read the targets, the flow's settings and the placed layout
source $::env(TARGETS_FILE)
set settings [read_settings $::env(SETTINGS_FILE)]
puts "targets: $::env(DEF_FILE) against $::env(TARGETS_FILE) and $::env(SETTINGS_FILE)"

read_lef $::env(TECH_LEF)
foreach lef [concat [words SC_LEF] [words ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Outline

# count the synthesized cells and macros over the core, as the floorplan sized it
set cell_area 0.0
set unknown {}
set channel [open $::env(NETLIST)]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(} $line -> master_name]} {
    continue
  }
  if {$master_name in {module input output inout wire assign}} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    lappend unknown $master_name
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $channel
if {[llength $unknown] > 0} {
  error "targets: netlist cells without a LEF view: [lrange [lsort -unique $unknown] 0 9]"
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set utilization_setting [expr {100.0 * [setting $settings core_utilization]}]
target "utilization at the floorplan" \
  [format "%.1f%% +- %.1f" $target_utilization_pct $utilization_tolerance_pct] \
  [format "%.2f%% (%.0f um2 over %.0f um2), set %.1f%%" $utilization $cell_area $core_area $utilization_setting] \
  [expr {abs($utilization - $target_utilization_pct) <= $utilization_tolerance_pct
         && abs($utilization_setting - $target_utilization_pct) <= $utilization_tolerance_pct}]

set aspect [expr {double([$die dx]) / [$die dy]}]
set aspect_setting [setting $settings core_aspect]
target "outline aspect" [format "%.2f:1 +- %.2f" $target_aspect $aspect_tolerance] \
  [format "%.3f:1 (%.2f x %.2f um), set %.2f" $aspect [microns [$die dx]] [microns [$die dy]] $aspect_setting] \
  [expr {abs($aspect - $target_aspect) <= $aspect_tolerance && abs($aspect_setting - $target_aspect) <= $aspect_tolerance}]

# SRAMs

# collect the SRAMs west to east, with the side on which their signal pins lie
set sram_master [setting $settings sram_master]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pin_count
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set side [expr {$pin_count > 0 && $pin_x / $pin_count < $centre ? "west" : "east"}]
  lappend srams [list $inst [$box xMin] $side]
}
set srams [lsort -integer -index 1 $srams]
target "SRAM count" "$target_sram_count $sram_master" [llength $srams] \
  [expr {[llength $srams] == $target_sram_count}]

set bottoms {}
set north_gap 0.0
foreach entry $srams {
  set box [[lindex $entry 0] getBBox]
  lappend bottoms [$box yMin]
  set north_gap [expr {max($north_gap, [microns [expr {[$core yMax] - [$box yMax]}]])}]
}
set row_count [llength [lsort -unique $bottoms]]
target "SRAM row along the north edge" [format "1 row, within %.1f um" $sram_north_gap_max] \
  [format "%d row%s, %.2f um from the core edge" $row_count [expr {$row_count == 1 ? "" : "s"}] $north_gap] \
  [expr {[llength $srams] > 0 && $row_count == 1 && $north_gap <= $sram_north_gap_max}]

# pair the SRAMs west to east: the west one of a pair faces east, the east one west
set orientations {}
set sides {}
set channels {}
set facing [expr {[llength $srams] % 2 == 0 && [llength $srams] > 0}]
set alternating $facing
foreach {west east} $srams {
  lappend orientations [[lindex $west 0] getOrient] [[lindex $east 0] getOrient]
  lappend sides "[string index [lindex $west 2] 0][string index [lindex $east 2] 0]"
  if {[[lindex $west 0] getOrient] eq [[lindex $east 0] getOrient]} {
    set alternating 0
  }
  set gap [microns [expr {[[[lindex $east 0] getBBox] xMin] - [[[lindex $west 0] getBBox] xMax]}]]
  lappend channels [format %.2f $gap]
  if {[lindex $west 2] ne "east" || [lindex $east 2] ne "west" || $gap <= 0} {
    set facing 0
  }
}
target "SRAM orientation alternates" "each pair mirrored" $orientations $alternating
target "SRAM pins face a bank channel" "pairs facing (ew)" \
  [format "%s, channels from %.2f um" $sides [expr {[llength $channels] > 0 ? [tcl::mathfunc::min {*}$channels] : 0}]] $facing

# keep rows and cells out of the halo around each SRAM
set halo_x [setting $settings sram_halo_x]
set halo_y [setting $settings sram_halo_y]
set halos {}
foreach entry $srams {
  set box [[lindex $entry 0] getBBox]
  lappend halos [list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
    [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
}
set rows_inside 0
foreach row [$block getRows] {
  foreach halo $halos {
    if {[overlaps [$row getBBox] {*}$halo]} {
      incr rows_inside
    }
  }
}
set cells_inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach halo $halos {
    if {[overlaps [$inst getBBox] {*}$halo]} {
      incr cells_inside
    }
  }
}
target "SRAM keep-outs" "halo > 0, nothing inside" \
  [format "halo %.2f x %.2f um, %d rows, %d cells inside" $halo_x $halo_y $rows_inside $cells_inside] \
  [expr {$halo_x > 0 && $halo_y > 0 && $rows_inside == 0 && $cells_inside == 0}]

# Pins

# find the edge or layer of each port's pins
proc pin_place {bterm} {
  set die [$::block getDieArea]
  set edges {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend edges east
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend edges south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend edges north
      } else {
        lappend edges inside
      }
    }
  }
  return [list [lsort -unique $edges] [lsort -unique $layers]]
}

set groups [dict create input {} output {} scan {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq $target_clock_port} {
    continue
  }
  if {[matches_any $name $scan_port_patterns]} {
    dict lappend groups scan $bterm
  } elseif {[$bterm getIoType] eq "INPUT"} {
    dict lappend groups input $bterm
  } else {
    dict lappend groups output $bterm
  }
}
foreach {group edge} {input west output east scan south} {
  set off {}
  set members [dict get $groups $group]
  foreach bterm $members {
    if {[lindex [pin_place $bterm] 0] ne $edge} {
      lappend off [$bterm getName]
    }
  }
  set measured "[expr {[llength $members] - [llength $off]}] of [llength $members] there"
  if {[llength $off] > 0} {
    append measured ", first [lindex $off 0]"
  }
  target "$group pins" "on the $edge edge" $measured [expr {[llength $members] > 0 && [llength $off] == 0}]
}

set clock [$block findBTerm $target_clock_port]
if {$clock eq "NULL"} {
  error "targets: no port $target_clock_port"
}
set clock_layers [lindex [pin_place $clock] 1]
set clock_box [[lindex [$clock getBPins] 0] getBBox]
set clock_dx [microns [expr {([$clock_box xMin] + [$clock_box xMax] - [$die xMin] - [$die xMax]) / 2.0}]]
set clock_dy [microns [expr {([$clock_box yMin] + [$clock_box yMax] - [$die yMin] - [$die yMax]) / 2.0}]]
set clock_distance [expr {hypot($clock_dx, $clock_dy)}]
target "$target_clock_port pin at the centre" \
  [format "%s, within %.1f um" $target_clock_layer $clock_centre_distance_max] \
  [format "%s, %.2f um off (%.2f, %.2f)" [join $clock_layers ,] $clock_distance $clock_dx $clock_dy] \
  [expr {$clock_layers eq $target_clock_layer && $clock_distance <= $clock_centre_distance_max}]

set supply_layers {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  lappend supplies [$bterm getName]
  lappend supply_layers {*}[lindex [pin_place $bterm] 1]
}
set supply_layers [lsort -unique $supply_layers]
target "supply pins" "on $target_supply_layer" "[join $supplies ,] on [join $supply_layers ,]" \
  [expr {[llength $supplies] > 0 && $supply_layers eq $target_supply_layer}]

# Routing layers

# hold every layer that the settings name to the range
set bottom_level [layer_level $target_bottom_layer]
set top_level [layer_level $target_top_layer]
set named {}
lassign [split [setting $settings signal_layers] -] signal_bottom signal_top
foreach name {signal_bottom signal_top} {
  lappend named [set $name]
}
foreach name {edge_pin_layer south_pin_layer clock_pin_layer strap_layer} {
  lappend named [setting $settings $name]
}
set outside {}
foreach name $named {
  set level [layer_level $name]
  if {$level < $bottom_level || $level > $top_level} {
    lappend outside $name
  }
}
target "routing layers in the settings" "$target_bottom_layer to $target_top_layer" \
  "signal [setting $settings signal_layers], others [join [lrange $named 2 end] ,]" [expr {[llength $outside] == 0}]

# find the highest layer that the layout's pins and wires use
set highest 0
set highest_name ""
foreach bterm [$block getBTerms] {
  foreach name [lindex [pin_place $bterm] 1] {
    if {[layer_level $name] > $highest} {
      set highest [layer_level $name]
      set highest_name $name
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
        set highest_name [$layer getName]
      }
    }
  }
}
target "routing layers in the layout" "at most $target_top_layer" "highest $highest_name" \
  [expr {$highest > 0 && $highest <= $top_level}]

# Scan chains

proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![string match $::scan_flop_pattern [$master getName]]}]
}

# Scan inputs and scan output ports that a net reaches, through buffers and inverters
proc chain_successors {start} {
  set found {}
  set pending [list $start]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    dict set ::chain_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match $::scan_flop_pattern [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        }
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# walk each chain from scan_in[i], from SI to Q or QN and on to the next SI
set chain_count [setting $settings scan_chains]
set chain_nets [dict create]
set lengths {}
set misrouted {}
set on_chain [dict create]
set twice 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend misrouted "scan_in\[$chain\] missing"
    lappend lengths 0
    continue
  }
  set nets [list [$port getNet]]
  set length 0
  set end ""
  while {1} {
    set next {}
    foreach net $nets {
      lappend next {*}[chain_successors $net]
    }
    if {[llength $next] != 1} {
      set end "[llength $next] successors"
      break
    }
    set item [lindex $next 0]
    if {[string match *dbBTerm $item]} {
      set end [$item getName]
      break
    }
    if {[dict exists $on_chain $item]} {
      incr twice
      set end "a flop twice"
      break
    }
    dict set on_chain $item $chain
    incr length
    set nets {}
    foreach iterm [$item getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  lappend lengths $length
  if {$end ne "scan_out\[$chain\]"} {
    lappend misrouted "chain $chain ends at $end"
  }
  puts "targets: chain $chain: $length flops, scan_in\[$chain\] to $end"
}
target "scan chains" "$target_scan_chains, scan_in\[i\] to scan_out\[i\]" \
  "[llength $lengths] set, [expr {[llength $lengths] - [llength $misrouted]}] complete" \
  [expr {$chain_count == $target_scan_chains && [llength $misrouted] == 0}]
foreach fault [lrange $misrouted 0 3] {
  puts "targets:   $fault"
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {([tcl::mathop::+ {*}$lengths] + 0.0) / max(1, [llength $lengths])}]
set spread [expr {$mean > 0 ? ($longest - $shortest) / $mean : 1.0}]
target "scan chain lengths" [format "spread within %.0f%%" [expr {100 * $chain_length_spread_max}]] \
  [format "%d to %d flops, %.1f%%" $shortest $longest [expr {100 * $spread}]] \
  [expr {$spread <= $chain_length_spread_max}]

# every flop is a scan flop on a chain
set scan_flops 0
set plain_flops 0
set off_chain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match $plain_flop_pattern $name]} {
    if {[string match ${spare_prefix}* [$inst getName]]} {
      continue
    }
    incr plain_flops
  } elseif {[string match $scan_flop_pattern $name]} {
    incr scan_flops
    if {![dict exists $on_chain $inst]} {
      incr off_chain
    }
  }
}
target "scan flops on a chain" "every flop" \
  "[dict size $on_chain] of $scan_flops, $plain_flops without scan" \
  [expr {$scan_flops > 0 && $off_chain == 0 && $plain_flops == 0 && $twice == 0}]

# Spare cells

proc spare_type {inst} {
  if {[regexp "^${::spare_prefix}i(\\d+)_(\[a-z0-9\]+)_\\d+\$" [string map {\\ ""} [$inst getName]] -> island type]} {
    return [list $island $type]
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# sort the spares into islands and count each island's cell types
set spares {}
set spare_islands [dict create]
set spare_centres [dict create]
set misnamed {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  lappend spares $inst
  set parts [spare_type $inst]
  if {$parts eq "" || ![dict exists $target_island_cells [lindex $parts 1]]} {
    lappend misnamed [$inst getName]
    continue
  }
  lassign $parts island type
  dict update spare_islands $island cells {
    dict incr cells $type
  }
  dict lappend spare_centres $type [centre $inst]
}
set off_mix {}
foreach island [lsort -dictionary [dict keys $spare_islands]] {
  set cells [dict get $spare_islands $island]
  foreach type [lsort -unique [concat [dict keys $cells] [dict keys $target_island_cells]]] {
    set count [expr {[dict exists $cells $type] ? [dict get $cells $type] : 0}]
    if {$count != [dict get $target_island_cells $type]} {
      lappend off_mix "i$island $type $count"
    }
  }
}
set island_cells [tcl::mathop::+ {*}[dict values $target_island_cells]]
set measured [format "%d islands, %d cells, %d islands off the mix" [dict size $spare_islands] [llength $spares] \
  [llength [lsort -unique [lmap entry $off_mix {lindex $entry 0}]]]]
if {[llength $misnamed] > 0} {
  append measured ", [llength $misnamed] misnamed"
}
target "spare islands" "$target_spare_islands islands of $island_cells cells" $measured \
  [expr {[dict size $spare_islands] == $target_spare_islands && [llength $off_mix] == 0 && [llength $misnamed] == 0}]
foreach fault [lrange [concat $off_mix $misnamed] 0 3] {
  puts "targets:   $fault"
}

# measure each control register's Manhattan distance, centre to centre, to the nearest spare of each type
# Registers in the bank channels, above the SRAM row's lower edge, are counted apart: no island may stand there.
set row_bottom Inf
foreach entry $srams {
  set row_bottom [expr {min($row_bottom, [[[lindex $entry 0] getBBox] yMin] - $halo_y * $dbu)}]
}
set channel_registers 0
set reach_types [lsearch -all -inline -not [dict keys $target_island_cells] tielo]
set control_registers 0
set beyond 0
set beyond_units [dict create]
set farthest 0.0
set farthest_name "none"
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {!([string match $scan_flop_pattern $master_name] || [string match $plain_flop_pattern $master_name])} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[string match ${spare_prefix}* $name] || [lindex [split $name .] 0] ni $spare_control_units} {
    continue
  }
  lassign [centre $inst] x y
  if {$y > $row_bottom} {
    incr channel_registers
    continue
  }
  incr control_registers
  set worst 0.0
  set worst_type ""
  foreach type $reach_types {
    set nearest Inf
    if {[dict exists $spare_centres $type]} {
      foreach point [dict get $spare_centres $type] {
        lassign $point spare_x spare_y
        set nearest [expr {min($nearest, abs($x - $spare_x) + abs($y - $spare_y))}]
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_type $type
    }
  }
  set worst [expr {$worst / $dbu}]
  if {$worst > $spare_distance_max} {
    incr beyond
    dict incr beyond_units [lindex [split $name .] 0]
  }
  if {$worst > $farthest} {
    set farthest $worst
    set farthest_name "$name to $worst_type"
  }
}
set measured [format "%d of %d beyond, worst %.1f um, %d in the channels" $beyond $control_registers $farthest \
  $channel_registers]
if {[llength $spares] == 0} {
  set measured "no spares, $control_registers registers"
}
target "spares near control registers" [format "every type within %.1f um below the SRAMs" $spare_distance_max] $measured \
  [expr {[llength $spares] > 0 && $control_registers > 0 && $beyond == 0}]
if {$beyond > 0} {
  puts "targets:   beyond: [join [lmap {unit count} $beyond_units {list $unit $count}] {, }]"
  puts "targets:   worst $farthest_name"
}

# keep every island out of the SRAM halos and below the SRAM row, since the bank channels open upwards from there
set island_boxes [dict create]
foreach inst $spares {
  set parts [spare_type $inst]
  if {$parts eq ""} {
    continue
  }
  set island [lindex $parts 0]
  set box [$inst getBBox]
  if {[dict exists $island_boxes $island]} {
    lassign [dict get $island_boxes $island] x0 y0 x1 y1
    dict set island_boxes $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set island_boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set in_halo 0
set above_row 0
set highest -Inf
set misplaced {}
dict for {island box} $island_boxes {
  lassign $box x0 y0 x1 y1
  set highest [expr {max($highest, $y1)}]
  if {$y1 > $row_bottom} {
    incr above_row
    lappend misplaced [format "i%s at (%.2f, %.2f)" $island [microns $x0] [microns $y0]]
  }
  foreach halo $halos {
    lassign $halo hx0 hy0 hx1 hy1
    if {$x0 < $hx1 && $hx0 < $x1 && $y0 < $hy1 && $hy0 < $y1} {
      incr in_halo
      lappend misplaced [format "i%s at (%.2f, %.2f) in a halo" $island [microns $x0] [microns $y0]]
      break
    }
  }
}
set measured [format "%d in a halo, %d above, highest top %.2f um" $in_halo $above_row [microns $highest]]
if {[dict size $island_boxes] == 0} {
  set measured "no islands"
}
target "spare islands clear of the SRAMs" [format "outside halos, below %.2f um" [microns $row_bottom]] $measured \
  [expr {[dict size $island_boxes] > 0 && [llength $srams] > 0 && $in_halo == 0 && $above_row == 0}]
foreach island [lrange $misplaced 0 3] {
  puts "targets:   $island"
}

# tie every spare input to a spare TIELO that drives nothing else, and leave every output open
proc spare_tie_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
  if {[llength $drivers] != 1} {
    return 0
  }
  set inst [[lindex $drivers 0] getInst]
  return [expr {[string match ${::spare_prefix}* [$inst getName]]
                && [string match $::spare_tie_pattern [[$inst getMaster] getName]]}]
}

# Whether a net hangs on the clock port, through repeaters and clock gates
proc on_clock {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::target_clock_port} {
        return 1
      }
    }
    set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
    if {[llength $drivers] != 1} {
      return 0
    }
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set inputs [lmap iterm [$inst getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
      set net [[lindex $inputs 0] getNet]
    } else {
      return 0
    }
  }
  return 0
}

set spare_inputs 0
set untied {}
set spare_outputs 0
set driving {}
set spare_flops 0
set unclocked {}
foreach inst $spares {
  set tie [string match $spare_tie_pattern [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "[$inst getName]/[$mterm getName]"
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] eq "CLK"} {
      incr spare_flops
      if {![on_clock [$iterm getNet]]} {
        lappend unclocked $pin
      }
    } elseif {[$mterm getIoType] eq "INPUT"} {
      incr spare_inputs
      if {![spare_tie_net [$iterm getNet]]} {
        lappend untied $pin
      }
    } elseif {!$tie} {
      incr spare_outputs
      if {[$iterm getNet] ne "NULL"} {
        lappend driving $pin
      }
    }
  }
}
target "spare tie-offs" "inputs tied low, outputs open" \
  [format "%d/%d inputs untied, %d/%d outputs on a net" [llength $untied] $spare_inputs [llength $driving] \
    $spare_outputs] \
  [expr {$spare_inputs > 0 && $spare_outputs > 0 && [llength $untied] == 0 && [llength $driving] == 0}]
foreach pin [lrange [concat $untied $driving] 0 3] {
  puts "targets:   $pin"
}
target "spare flops on the clock" "CLK on the $target_clock_port tree" \
  [format "%d of %d on the clock" [expr {$spare_flops - [llength $unclocked]}] $spare_flops] \
  [expr {$spare_flops > 0 && [llength $unclocked] == 0}]
foreach pin [lrange $unclocked 0 3] {
  puts "targets:   $pin"
}

# keep every spare pin off the nets that the chain walk above passed through
set on_chain_nets {}
dict for {net flag} $chain_nets {
  foreach iterm [$net getITerms] {
    if {[string match ${spare_prefix}* [[$iterm getInst] getName]]} {
      lappend on_chain_nets "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
target "spares off the scan chains" "no spare pin on a chain net" \
  [format "%d spare pins on %d chain nets" [llength $on_chain_nets] [dict size $chain_nets]] \
  [expr {[llength $spares] > 0 && [dict size $chain_nets] > 0 && [llength $on_chain_nets] == 0}]
foreach pin [lrange $on_chain_nets 0 3] {
  puts "targets:   $pin"
}

puts "targets: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
