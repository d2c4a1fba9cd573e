# Top ECO

source flow/ljpme_spreader/setup.tcl
source flow/ljpme_spreader/timing.tcl
source flow/common/eco.tcl
source $::env(LAYOUT_HOOKS)
read_corner_views
read_db $::env(RESULTS_DIR)/5_route.odb
set_layer_parasitics
file delete $::env(REPORTS_DIR)/6_eco.summary.rpt

set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# time the routed layout on its extracted wires, each scene with its own port budgets
# The kit's extraction rules have one corner, whose wires every scene reads.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
eco_extract $rules $::env(RESULTS_DIR)/6_eco_routed.spef

# slow the grid outputs' port buffers where their hold at FF is thin
# The block's flat timing times these outputs against the mean arrival of every register, the partitions' too,
# which at FF comes later than the top's own mean and shares less of the clock path: grid_data[160] held +25.9 ps
# here and -3.9 ps in the flat block (run t14e). A delay cell of the buffer's footprint in its place adds the delay
# without a cell or a move, and only its two nets are routed again.
set output_hold_margin 40
set swapped {}
set delay_master [[ord::get_db] findMaster HB2xp67_ASAP7_75t_R]
global_route -start_incremental
foreach port [get_ports grid_*] {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  set paths [find_timing_paths -path_delay min -to $port -scene func_ff]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $output_hold_margin} {
    continue
  }
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
    continue
  }
  $driver swapMaster $delay_master
  lappend swapped $driver
}
foreach inst $swapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# tie the spare flops' clocks low in the same round
# On their leaves the spare flops of both levels drew 0.3 to 0.4 mW of clock power, which took the block past its
# power goal (run s16).
source flow/common/spares.tcl
set tied_nets [tie_spare_flop_clocks $spare_prefix]
foreach net $tied_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "6_eco: spare flop clocks tied low, [llength $tied_nets] nets routed again"

# take out the hold cells on paths under the setup margin where every scene keeps the hold margin without them
# Hold repair after the clock tree pads on estimated wires. On release 1.3's routed top five hold cells took 240 ps
# of the worst path from atom_valid, and the paths through them held 50 to 63 ps at FF (run record s20). A cell
# goes where the worst hold through it, less its own delay at FF with a tenth added, stays at the margin. The
# timer sees each joined net with no wire until it is routed again.
set setup_margin 10
set hold_margin 5
set block [ord::get_db_block]
set candidates {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 2000 \
    -endpoint_path_count 1 -scene func_ss] {
  foreach point [get_property $path points] {
    set name [get_full_name [[get_property $point pin] instance]]
    if {[regexp {^hold[0-9]+$} $name] && $name ni $candidates} {
      lappend candidates $name
    }
  }
}
set trimmed {}
set trimmed_nets {}
foreach name $candidates {
  set output [get_pins $name/Y]
  set worst_hold {}
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -path_delay min -through $output -scene [get_name $scene]] {
      set slack [get_property $path slack]
      if {$worst_hold eq "" || $slack < $worst_hold} {
        set worst_hold $slack
      }
    }
  }
  set delay {}
  foreach path [find_timing_paths -path_delay min -through $output -scene func_ff] {
    set arrivals [dict create]
    foreach point [get_property $path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {[dict exists $arrivals $name/A] && [dict exists $arrivals $name/Y]} {
      set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
    }
  }
  if {$worst_hold eq "" || $delay eq "" || $worst_hold - 1.1 * $delay < $hold_margin} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend trimmed_nets [$net getName]
    }
  }
  remove_buffers $name
  lappend trimmed $name
}

# destroy the wires of whichever net survived each join
foreach net_name [lsort -unique $trimmed_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "6_eco: [llength $trimmed] of [llength $candidates] hold cells on paths under $setup_margin ps of setup taken out"

global_route -end_incremental
if {[llength $swapped] + [llength $tied_nets] + [llength $trimmed] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_outputs.drc.rpt -verbose 0
  eco_extract $rules $::env(RESULTS_DIR)/6_eco_outputs.spef
}
puts "6_eco: [llength $swapped] grid output buffers made delay cells"
set summary [open $::env(REPORTS_DIR)/6_eco.summary.rpt a]
puts $summary "output_buffers_delayed [llength $swapped]"
puts $summary "spare_clock_nets_rerouted [llength $tied_nets]"
puts $summary "hold_cells_on_setup_paths [llength $candidates]"
puts $summary "hold_cells_taken_out [llength $trimmed]"
close $summary

# fix hold to the top's repair margin, and slew, capacitance and fanout, then fill the rows
# Setup below 10 ps is sized up too: the block's flat timing read the top's input paths 3 ps worse than the top
# alone, and the top's routed setup came within 2 ps of zero on atom_valid (run t14h).
eco_repair 6_eco $hold_margin $rules $clock_layers $setup_margin
filler_placement FILLER*
global_connect

save_stage 6_eco
