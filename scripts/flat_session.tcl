# Flat design of the top and its hardened blocks, with extracted parasitics

proc env_list {name} {
  if {![info exists ::env($name)]} {
    error "flat: $name is not set"
  }
  return [regexp -all -inline {\S+} $::env($name)]
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "flat: no file $path"
    puts "flat: FAIL"
    exit 1
  }
  return $path
}

# Read one corner's views and both levels' final netlists, and link the top flat
set corner $::env(CORNER)
foreach lef [concat [env_list TECH_LEF] [env_list SC_LEF] [env_list ADDITIONAL_LEFS]] {
  read_lef [need_file $lef]
}
foreach lib [env_list LIB_FILES] {
  read_liberty [need_file $lib]
}
read_verilog [need_file $::env(TOP_NETLIST)]
read_verilog [need_file $::env(PART_NETLIST)]
link_design -hier $::env(TOP_NAME)

# Read the top's parasitics, then each block copy's own under its instance path
# Linking keeps the hierarchy and gives each copy of the block a module of its own, named after the instance.
set partitions {}
set master $::env(PARTITION_MASTER)
foreach inst [get_cells *] {
  set module [get_property $inst ref_name]
  if {[get_property $inst is_hierarchical] && ($module eq $master || [string match ${master}_* $module])} {
    lappend partitions [get_full_name $inst]
  }
}
set partitions [lsort $partitions]
read_spef [need_file $::env(TOP_SPEF)]
foreach partition $partitions {
  read_spef -path $partition [need_file $::env(PART_SPEF)]
}
puts "flat: $corner, [llength [get_cells -hierarchical *]] cells, blocks [join $partitions {, }]"
if {[llength $partitions] == 0} {
  puts "flat: no instance of $master"
  puts "flat: FAIL"
  exit 1
}

# Read the mode's constraints once the tree counts as built, so that the port budgets take the flat mean arrival
proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc [need_file $sdc]
  set_propagated_clock [all_clocks]
}

# Name of the block copy that holds an instance, or the top's side from the sides file
proc read_sides {file} {
  set sides [dict create]
  set channel [open [need_file $file]]
  while {[gets $channel line] >= 0} {
    lassign $line side name
    dict set sides $name $side
  }
  close $channel
  return $sides
}

# Print one figure against its limit, and count a failure
set failures 0
proc verdict {tag name wanted measured ok} {
  set word [expr {$ok eq "" ? "REPORT" : ($ok ? "PASS" : "FAIL")}]
  puts [format "%s: %-4s %-40s %-24s %-44s %s" $tag $::corner $name $wanted $measured $word]
  if {$ok ne "" && !$ok} {
    incr ::failures
  }
}

# Drivers with loads but no parasitics, which would leave their wires out of the timing
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      lappend missing $name
      continue
    }
    set cell [get_cells -of_objects $pin]
    foreach load [get_fanout -from $pin -flat -pin_levels 1] {
      if {[get_cells -of_objects $load] ne $cell} {
        lappend missing $name
        break
      }
    }
  }
  return $missing
}

# Instances of each kind of register in the flat design, from the sides file
proc register_groups {file} {
  set sides [read_sides $file]
  set groups [dict create west {} east {} middle {} west_blocks {} east_blocks {}]
  set blocks [dict create]
  dict for {name side} $sides {
    if {[string match *_block $side]} {
      dict set blocks $name [string map {_block _blocks} $side]
    }
  }
  foreach cell [all_registers -cells -edge_triggered] {
    set name [get_full_name $cell]
    set slash [string first / $name]
    if {$slash > 0 && [dict exists $blocks [string range $name 0 $slash-1]]} {
      dict lappend groups [dict get $blocks [string range $name 0 $slash-1]] $cell
    } elseif {[dict exists $sides $name]} {
      dict lappend groups [dict get $sides $name] $cell
    }
  }
  return $groups
}
