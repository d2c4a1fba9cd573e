# Cell mix and utilization of a routed level

source [file dirname [info script]]/limits.tcl

set failures 0

proc verdict {name wanted measured ok} {
  set word [expr {$ok eq "" ? "REPORT" : ($ok ? "PASS" : "FAIL")}]
  puts [format "levels: %-16s %-30s %-26s %-54s %s" $::level $name $wanted $measured $word]
  if {$ok ne "" && !$ok} {
    incr ::failures
  }
}

foreach name {DB_FILE LEVEL} {
  if {![info exists ::env($name)]} {
    puts "levels: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
if {![file exists $::env(DB_FILE)]} {
  puts "levels: no layout $::env(DB_FILE)"
  puts "levels: $level FAIL"
  exit 1
}
# Read a database, or a DEF with its LEF views
if {[file extension $::env(DB_FILE)] eq ".def"} {
  foreach lef [regexp -all -inline {\S+} "$::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)"] {
    read_lef $lef
  }
  read_def $::env(DB_FILE)
} else {
  read_db $::env(DB_FILE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "levels: $level from $::env(DB_FILE)"

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Count every cell once, by kind
set standard 0
set slvt 0
set standard_area 0.0
set macro_area 0.0
set macros 0
set hold_by_name 0
set hold_by_cell 0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set standard_area [expr {$standard_area + [area $master]}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr standard
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }

  # hold cells: repair names them hold<N> and takes the HB delay cells for them
  set named [regexp {^hold[0-9]+$} [$inst getName]]
  set delay [string match HB*xp67_ASAP7_75t_* $name]
  incr hold_by_name $named
  incr hold_by_cell $delay
  if {$named || $delay} {
    incr hold_count
    set hold_area [expr {$hold_area + [area $master]}]
  }
}
if {$standard == 0} {
  puts "levels: no standard cells in $::env(DB_FILE)"
  puts "levels: $level FAIL"
  exit 1
}

set share [expr {100.0 * $slvt / $standard}]
verdict "SLVT share" [format "at most %.0f%% of cells" $slvt_share_max_pct] \
  [format "%.1f%% (%d of %d)" $share $slvt $standard] [expr {$share <= $slvt_share_max_pct}]

set share [expr {100.0 * $hold_area / $standard_area}]
verdict "hold cell area" [format "at most %.0f%% of cell area" $hold_cell_share_max_pct] \
  [format "%.2f%% (%.1f of %.1f um2, %d cells)" $share $hold_area $standard_area $hold_count] \
  [expr {$share <= $hold_cell_share_max_pct}]
puts "levels: $level hold cells: $hold_by_name named hold<N>, $hold_by_cell HB delay cells, $hold_count together"

# Utilization: standard cells (taps included, fill left out) and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($standard_area + $macro_area) / $core_area}]
verdict "utilization, routed" "no limit after the floorplan" \
  [format "%.2f%% (%.0f + %.0f of %.0f um2, %d macros)" $utilization $standard_area $macro_area $core_area $macros] ""

# The starting utilization counts the synthesized cells and the macros over the same core.
if {[info exists ::env(TARGETS_FILE)]} {
  source $::env(TARGETS_FILE)
  if {![info exists ::env(SYNTH_NETLIST)] || ![file exists $::env(SYNTH_NETLIST)]} {
    puts "levels: no synthesized netlist for the starting utilization"
    incr failures
  } else {
    set db [ord::get_db]
    set synthesized 0.0
    set unknown {}
    set channel [open $::env(SYNTH_NETLIST)]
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
      set synthesized [expr {$synthesized + [area $master]}]
    }
    close $channel
    if {[llength $unknown] > 0} {
      puts "levels: cells without a view: [lrange [lsort -unique $unknown] 0 4]"
      incr failures
    }
    set start [expr {100.0 * $synthesized / $core_area}]
    verdict "utilization, start" [format "%.1f%% +- %.1f" $target_utilization_pct $utilization_tolerance_pct] \
      [format "%.2f%% (%.0f um2 synthesized)" $start $synthesized] \
      [expr {[llength $unknown] == 0 && abs($start - $target_utilization_pct) <= $utilization_tolerance_pct}]
  }
}

if {$failures > 0} {
  puts "levels: $level FAIL"
  exit 1
}
puts "levels: $level PASS"
exit 0
