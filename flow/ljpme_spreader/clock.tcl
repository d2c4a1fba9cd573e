# Top clock tree

source flow/ljpme_spreader/setup.tcl
source flow/ljpme_spreader/timing.tcl
source flow/common/clock_tree.tcl
source $::env(LAYOUT_HOOKS)
read_corner_views
read_db $::env(RESULTS_DIR)/3_place.odb
set_layer_parasitics

# Make the estimates foretell extraction. With the platform's layer values alone the strips' trees read 50 ps
# slower at global route than once routed, and were balanced on that.
estimate_as_extracted $::env(PLATFORM_DIR)/rcx_patterns.rules
read_modes

# put each macro's clock gate beside its clock pin, in a size that drives the pin
set sram_gates [dict create clk [macro_clock_gates $table_master clk]]
foreach pin {wclk rclk} {
  dict set sram_gates $pin [macro_clock_gates $fifo_master $pin]
}
dict for {pin pairs} $sram_gates {
  place_macro_clock_gates $pairs $pin ICGx4_ASAP7_75t_R
}

# take the SRAMs' gates off, so that neither the H-tree nor the tree builder takes them as sinks
dict for {pin pairs} $sram_gates {
  detach_clock_pins [lmap pair $pairs {lindex $pair 0}] CLK
}

# build the H-tree, and hang the strips' sinks on their taps
source flow/ljpme_spreader/htree.tcl
detailed_placement

# build the strips' trees below their taps, and the AXI tree, with the gated branches listed too
set tree_nets [concat [lmap net [dict values $tap_nets] {$net getName}] [[[$block findBTerm axi_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets
in_every_mode {set_propagated_clock [all_clocks]}
detailed_placement

# keep repair off the spare flops too, now that they hang on the tree
source flow/common/spares.tcl
protect_spares $spare_prefix 1

# Balance a tree by a chain of buffers in front of its root's input pin, so that the mean arrival at its registers
# moves by given gaps at the slow and the fast corner
# A buffer is added, or a chain buffer taken out, only while that lowers the error at SS plus half the error at FF.
# Skew binds at SS, where the flat skew of release 1.2 came within 1 ps of its limit, while FF kept two thirds of
# its own; a tree balanced at SS alone came 60 ps early at FF and took hold cells (run record p21), so FF still
# counts. Each buffer drives only the next, so the steps stay small and the root keeps driving its own net.
proc balance_tree {pin_name pins gap_ss gap_ff} {
  set block [ord::get_db_block]
  set start_ss [lindex [arrival_figures func_ss $pins] 0]
  set start_ff [lindex [arrival_figures func_ff $pins] 0]
  set inst [$block findInst [file dirname $pin_name]]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set name [string map {/ _} $pin_name]_delay
  set moved_ss 0.0
  set moved_ff 0.0
  set added 0
  set removed 0
  while {1} {
    set cost [expr {abs($gap_ss - $moved_ss) + 0.5 * abs($gap_ff - $moved_ff)}]
    set step [expr {($gap_ss - $moved_ss) + 0.5 * ($gap_ff - $moved_ff) > 0 ? "add" : "remove"}]
    if {$step eq "add"} {
      insert_delay_buffer $pin_name $name $location
    } else {
      set driver [[[[get_pin_iterm $pin_name] getNet] getFirstOutput] getInst]
      if {![string match ${name}* [$driver getName]]} {
        break
      }
      remove_delay_buffer $driver
    }
    estimate_parasitics -placement
    set new_ss [expr {[lindex [arrival_figures func_ss $pins] 0] - $start_ss}]
    set new_ff [expr {[lindex [arrival_figures func_ff $pins] 0] - $start_ff}]
    if {abs($gap_ss - $new_ss) + 0.5 * abs($gap_ff - $new_ff) >= $cost} {
      if {$step eq "add"} {
        remove_delay_buffer [[[[get_pin_iterm $pin_name] getNet] getFirstOutput] getInst]
      } else {
        insert_delay_buffer $pin_name $name $location
      }
      estimate_parasitics -placement
      break
    }
    set moved_ss $new_ss
    set moved_ff $new_ff
    incr [expr {$step eq "add" ? "added" : "removed"}]
  }
  puts [format "clock: %d delay buffers added and %d taken out in front of %s, %.1f ps at ss and %.1f ps at ff for gaps of %.1f and %.1f ps" \
    $added $removed $pin_name $moved_ss $moved_ff $gap_ss $gap_ff]
  return [list $moved_ss $moved_ff]
}

proc get_pin_iterm {pin_name} {
  set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
  return [$inst findITerm [file tail $pin_name]]
}

proc insert_delay_buffer {pin_name name location} {
  insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $pin_name] -location $location \
    -buffer_name $name -net_name $name
}

# Take a buffer out of its net again, its loads back on its input's net
proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Gaps of each strip's tree to the partitions' mean register arrival, at SS and FF
proc strip_gaps {partition_clock_pins tap_nets} {
  measure_htree $partition_clock_pins
  set gaps [dict create]
  foreach corner {ss ff} {
    lassign [dict get $::partition_insertion $corner] insertion
    set taps [dict values [dict get $::htree_arrivals $corner]]
    set partition_mean [expr {([tcl::mathop::+ {*}[lmap arrival $taps {lindex $arrival 0}]] \
      + [tcl::mathop::+ {*}[lmap arrival $taps {lindex $arrival 1}]]) / 2 / [llength $taps] + $insertion}]
    foreach net [lmap net [dict values $tap_nets] {$net getName}] {
      dict lappend gaps $net [expr {$partition_mean - [lindex [arrival_figures func_$corner [tree_register_pins $net]] 0]}]
    }
    puts [format "clock: partitions' registers at %.1f ps at %s on the placement estimates" $partition_mean $corner]
  }
  puts "clock: the gaps [join [lmap {net gap} $gaps {format "%s %.1f and %.1f ps" $net {*}$gap}] {, }]"
  return $gaps
}

# judge the gaps on the placement estimates, by which the chains are measured too
# Gaps read on global routes and chains measured on the estimates left the east strip 47 ps late at SS in
# release 1.2: its tree read 40 ps faster on global routes than once routed, where the estimates came within 11 ps.
set delay_buffer BUFx4_ASAP7_75t_R
estimate_parasitics -placement
set gaps [strip_gaps $partition_clock_pins $tap_nets]

# balance each strip to the partitions' mean register arrival, then once more
# The chains hang on the feed, which is lifted out of dont_touch for them alone. A chain's first buffer loads the
# feed less than the strip's root did, so the H-tree and the partitions come earlier once the chains are in, by
# 12 ps at SS in the first trial, and the second pass takes that back.
unset_dont_touch [get_nets htree_feed]
dict for {net gap} $gaps {
  balance_tree [dict get $tap_cells $net]/A [tree_register_pins $net] {*}$gap
}
detailed_placement
estimate_parasitics -placement
dict for {net gap} [strip_gaps $partition_clock_pins $tap_nets] {
  balance_tree [dict get $tap_cells $net]/A [tree_register_pins $net] {*}$gap
}
set_dont_touch [get_nets htree_feed]

# balance the AXI tree to the west strip
set west_pins [strip_register_pins core_clk west $root_x]
set axi_pins [strip_register_pins axi_clk all $root_x]
set axi_gaps [lmap corner {ss ff} {
  expr {[lindex [arrival_figures func_$corner $west_pins] 0] - [lindex [arrival_figures func_$corner $axi_pins] 0]}
}]
set axi_root [lindex [lmap iterm [[[$block findBTerm axi_clk] getNet] getITerms] {$iterm getInst}] 0]
balance_tree [$axi_root getName]/A $axi_pins {*}$axi_gaps
detailed_placement

# hang the SRAMs' gates on the west strip's tree, so that the SRAMs are clocked ahead of the registers
# The lead is set at the fast corner, where hold binds, as in the partition.
set sram_clock_lead 30
dict for {pin pairs} $sram_gates {
  attach_macro_clocks $pairs CLK $pin clock_tap_west func_ff $sram_clock_lead BUFx12f_ASAP7_75t_R
}
detailed_placement

# time the ports against the built tree
set ::clock_tree_built 1
read_modes
in_every_mode {set_propagated_clock [all_clocks]}
estimate_parasitics -placement

# put a buffer on every input and output, so that no port meets logic or a partition pin straight
# The whole sign-off of run t09 found 45 ports that met logic with no buffer between.
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement
measure_htree $partition_clock_pins
report_clock_figures 4_cts_tree $root_x

# repair setup in the functional mode, then hold in both modes at both corners
# Hold is padded by 5 ps. At 10 ps the skid FIFO's scan links, which cross between clock gates, took the hold cells
# past a tenth of the standard-cell area.
set setup_margin 15
repair_timing -setup -setup_margin $setup_margin

# give the setup slack beyond the margin back for area
# The strips balanced to the partitions left the repair at +18 ps where release 1.2 had +48, so it kept the
# placement's repair buffers (900 of them taken out in 1.2); this took out about 700. At 909 ps it keeps the
# repair's margin, since at 1 ns it left release 1.3's top at +5 ps after routing.
repair_timing -recover_power 50 -setup_margin $setup_margin
set hold_margin 5
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_cts
note_stage_figure 4_cts functional_setup_ps [format %.1f [functional_setup_slack]]
report_clock_figures 4_cts $root_x
check_macros {R0 MY}
check_supplies {VDD VSS}

save_stage 4_cts
