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

# Delay a tree by a chain of buffers in front of its root's input pin, until the mean arrival at its registers has
# grown by given gaps at the slow and the fast corner, counted together
# Each buffer of the chain drives only the next, so the steps stay small and the root keeps driving its own net.
# A tree balanced at SS alone came 60 ps early at FF, where its outputs then took hold cells (run record p21).
# A buffer that leaves the sum further from its gap than before is taken out again: the east strip's gated tree,
# 12 ps behind in sum, took a buffer of 59 ps and came 38 ps late at SS (release 1.2).
proc delay_tree {pin_name pins gap_ss gap_ff} {
  set block [ord::get_db_block]
  set start_ss [lindex [arrival_figures func_ss $pins] 0]
  set start_ff [lindex [arrival_figures func_ff $pins] 0]
  set inst [$block findInst [file dirname $pin_name]]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set name [string map {/ _} $pin_name]_delay
  set gap [expr {$gap_ss + $gap_ff}]
  set added 0.0
  set added_ss 0.0
  set added_ff 0.0
  set count 0
  while {$gap - $added > 0} {
    set before [lmap inst [$block getInsts] {expr {[string match ${name}* [$inst getName]] ? [$inst getName] : [continue]}}]
    insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $pin_name] -location $location \
      -buffer_name $name -net_name $name
    estimate_parasitics -placement
    set new_ss [expr {[lindex [arrival_figures func_ss $pins] 0] - $start_ss}]
    set new_ff [expr {[lindex [arrival_figures func_ff $pins] 0] - $start_ff}]
    set new_added [expr {$new_ss + $new_ff}]
    if {$new_added <= $added} {
      error "clock: a delay buffer in front of $pin_name added no delay"
    }
    if {abs($gap - $new_added) >= abs($gap - $added)} {
      foreach inst [$block getInsts] {
        if {[string match ${name}* [$inst getName]] && [$inst getName] ni $before} {
          remove_delay_buffer $inst
        }
      }
      estimate_parasitics -placement
      break
    }
    incr count
    set added $new_added
    set added_ss $new_ss
    set added_ff $new_ff
  }
  puts [format "clock: %d delay buffers in front of %s add %.1f ps at ss and %.1f ps at ff for gaps of %.1f and %.1f ps" \
    $count $pin_name $added_ss $added_ff $gap_ss $gap_ff]
  return [list $added_ss $added_ff]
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

# judge the gaps on the placement estimates, by which the chains are measured too
# Gaps read on global routes and chains measured on the estimates left the east strip 47 ps late at SS in
# release 1.2: its tree read 40 ps faster on global routes than once routed, where the estimates came within 11 ps.
set delay_buffer BUFx4_ASAP7_75t_R
estimate_parasitics -placement
measure_htree $partition_clock_pins
set gaps [dict create]
foreach corner {ss ff} {
  lassign [dict get $partition_insertion $corner] insertion
  set taps [dict values [dict get $htree_arrivals $corner]]
  set partition_mean [expr {([tcl::mathop::+ {*}[lmap arrival $taps {lindex $arrival 0}]] \
    + [tcl::mathop::+ {*}[lmap arrival $taps {lindex $arrival 1}]]) / 2 / [llength $taps] + $insertion}]
  foreach net [lmap net [dict values $tap_nets] {$net getName}] {
    dict lappend gaps $net [expr {$partition_mean - [lindex [arrival_figures func_$corner [tree_register_pins $net]] 0]}]
  }
  puts [format "clock: partitions' registers at %.1f ps at %s on the placement estimates" $partition_mean $corner]
}
set west_pins [strip_register_pins core_clk west $root_x]
set axi_pins [strip_register_pins axi_clk all $root_x]
set west_means [lmap corner {ss ff} {lindex [arrival_figures func_$corner $west_pins] 0}]
set axi_means [lmap corner {ss ff} {lindex [arrival_figures func_$corner $axi_pins] 0}]
puts "clock: the gaps [join [lmap {net gap} $gaps {format "%s %.1f and %.1f ps" $net {*}$gap}] {, }]"

# balance each strip to the partitions' mean register arrival, and the AXI tree to the west strip
# The chains hang on the feed, which is lifted out of dont_touch for them alone.
estimate_parasitics -placement
unset_dont_touch [get_nets htree_feed]
set added [dict create]
dict for {net gap} $gaps {
  dict set added $net [delay_tree [dict get $tap_cells $net]/A [tree_register_pins $net] {*}$gap]
}
set_dont_touch [get_nets htree_feed]
set axi_gaps [lmap west $west_means axi $axi_means west_added [dict get $added clock_tap_west] {
  expr {$west + $west_added - $axi}
}]
set axi_root [lindex [lmap iterm [[[$block findBTerm axi_clk] getNet] getITerms] {$iterm getInst}] 0]
delay_tree [$axi_root getName]/A $axi_pins {*}$axi_gaps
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
repair_timing -setup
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
