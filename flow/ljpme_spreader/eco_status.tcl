# Top ECO of release 1.4: STATUS summary bits

source flow/ljpme_spreader/setup.tcl
source flow/ljpme_spreader/timing.tcl
source flow/common/eco.tcl
source $::env(LAYOUT_HOOKS)
read_corner_views
read_db $::env(START_DB)
set_layer_parasitics
set block [ord::get_db_block]
set stage 6_eco
file delete $::env(REPORTS_DIR)/$stage.summary.rpt

set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# note every cell's master, place and orientation
set cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

# read the plan
set channel [open $::env(ECO_PLAN)]
set plan {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ni {join cut}} {
    error "eco: plan line not understood: $line"
  }
  lappend plan $line
}
close $channel
puts "$stage: [llength $plan] connections in $::env(ECO_PLAN)"

# join the spares' pins and cut the read data inputs over to their new nets
# A joined input leaves its island's tie-off net, which is routed again without it.
global_route -start_incremental
set changed [dict create]
set left [dict create]
set created 0
set untouched {}
foreach line $plan {
  lassign $line action inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  if {$action eq "join" && ![string match ${spare_prefix}* $inst_name]} {
    error "eco: $inst_name is not a spare cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  # Spares and their tie-off nets are dont_touch, which bars the edit; they are kept so again once routed.
  set touched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set old_touched 0
  if {$old ne "NULL"} {
    set old_touched [$old isDoNotTouch]
    $old setDoNotTouch 0
    if {$action eq "join" && ![string match ${spare_prefix}*tie* [$old getName]]} {
      error "eco: $inst_name/$pin is on [$old getName], not on a tie-off"
    }
    dict set changed [$old getName] $old
    dict set left [$old getName] $old
    $iterm disconnect
  } elseif {$action eq "cut"} {
    error "eco: $inst_name/$pin is on no net"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  $iterm connect $net
  dict set changed $net_name $net
  lappend untouched [list $inst $touched]
  if {$old ne "NULL"} {
    lappend untouched [list $old $old_touched]
  }
}

# unroute the nets that left a pin, whose wire would reach a pin of another net now
# A net that only gained a pin keeps its wire, and the router adds the branch: unrouted whole, its pins were
# entered afresh, and the router moved a neighbour's via on a shared cell to make way.
set unrouted 0
dict for {name net} $left {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "$stage: $created nets created, [dict size $changed] nets changed, $unrouted of them unrouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$stage.drc.rpt -verbose 0
foreach pair [lreverse $untouched] {
  lassign $pair object touched
  $object setDoNotTouch $touched
}

# check that no cell was added, removed, moved or resized
set differences 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![dict exists $cells $name]} {
    puts "$stage: cell $name added"
    incr differences
    continue
  }
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]} {
    puts "$stage: cell $name changed from [dict get $cells $name]"
    incr differences
  }
  dict unset cells $name
}
incr differences [dict size $cells]
if {$differences > 0} {
  error "eco: $differences cells added, removed, moved or resized"
}

# time the new paths on the extracted layout
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
eco_extract $rules $::env(RESULTS_DIR)/$stage.spef
set summary [open $::env(REPORTS_DIR)/$stage.summary.rpt a]
foreach scene {func_ss func_ff} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -through [get_nets eco_status_read*] -scene $scene] 0]
    set slack [expr {[get_property $path slack]}]
    set line [format "new paths %s %s: %.1f ps, from %s to %s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
      $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    puts "$stage: $line"
    puts $summary "new_paths_[expr {$delay eq "max" ? "setup" : "hold"}]_${scene}_ps [format %.1f $slack]"
  }
}
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts [format "%s: %s setup %.1f ps, hold %.1f ps" $stage $name [sta::worst_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name]]
}
puts $summary "cells_added 0"
puts $summary "nets_created $created"
puts $summary "nets_changed [dict size $changed]"
close $summary
report_checks -path_delay max -through [get_nets eco_status_read*] -scene func_ss -format full_clock_expanded \
  > $::env(REPORTS_DIR)/$stage.new_paths.rpt

save_stage $stage
