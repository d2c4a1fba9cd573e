# Top floorplan

source flow/ljpme_spreader/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

# size the die from the partition outline, the strips and the channels
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

set core_x0 $core_margin
set core_y0 $core_margin
set west_x [snap_up [expr {$core_x0 + $west_strip}] $partition_grid_x]
set east_x [expr {[snap_up [expr {$west_x + $partition_width + $channel}] $partition_grid_x] - $partition_grid_x}]
set channel_x [expr {$east_x - $west_x - $partition_width}]
set south_y [snap_up $core_y0 $partition_grid_y]
set north_y [expr {[snap_up [expr {$south_y + $partition_height + $channel}] $partition_grid_y] - $partition_grid_y}]
set channel_y [expr {$north_y - $south_y - $partition_height}]
set core_width [snap_up [expr {$east_x + $partition_width + $east_strip - $core_x0}] $site_width]
set core_height [snap_up [expr {$north_y + $partition_height - $core_y0}] $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]
puts [format "floorplan: die %.2f x %.2f um, channels %.2f um and %.2f um, east strip %.2f um" \
  $die_width $die_height $channel_x $channel_y [expr {$core_x1 - $east_x - $partition_width}]]
if {$channel_x > $channel || $channel_y > $channel} {
  error "floorplan: a channel is wider than $channel um"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# place the partitions unmirrored, found by their master and named by their corner
set corners [dict create sw [list $west_x $south_y] nw [list $west_x $north_y] \
  se [list $east_x $south_y] ne [list $east_x $north_y]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set corner [string range [$inst getName] end-1 end]
  if {![dict exists $corners $corner]} {
    error "floorplan: no place for partition [$inst getName]"
  }
  place_macro -macro_name [$inst getName] -location [dict get $corners $corner] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend partitions $inst
}
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 partitions, found [llength $partitions]"
}

# put the table SRAM upright against the west edge at mid height, its pins facing the strip's logic,
# and the two FIFO register files below it
proc instances_of {master_name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort $names] {$block findInst $name}]
}
set table [lindex [instances_of $table_master] 0]
set table_height [expr {double([[$table getMaster] getHeight]) / $dbu}]
set table_y [snap_up [expr {$core_y0 + ($core_height - $table_height) / 2}] $row_height]
place_macro -macro_name [$table getName] -location [list $core_x0 $table_y] -orientation MY -exact
align_macro_pins $table
$table setPlacementStatus FIRM

set fifo_y $table_y
foreach fifo [instances_of $fifo_master] {
  set fifo_height [expr {double([[$fifo getMaster] getHeight]) / $dbu}]
  set fifo_y [expr {$row_height * floor(($fifo_y - $macro_halo - $fifo_height) / $row_height)}]
  place_macro -macro_name [$fifo getName] -location [list $core_x0 $fifo_y] -orientation MY -exact
  align_macro_pins $fifo
  $fifo setPlacementStatus FIRM
}

# keep rows clear around the macros, then tap the rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep the channels for routing, repeaters and the clock tree
create_blockage -soft -region [list [expr {$west_x + $partition_width}] $core_y0 $east_x $core_y1]
create_blockage -soft -region [list $west_x [expr {$south_y + $partition_height}] \
  [expr {$east_x + $partition_width}] $north_y]

# west ports below the FIFO, east ports along the middle of the east edge
set west_ports [concat [port_bits atom_data*] {atom_valid atom_ready core_rst_n}]
set slots [pin_slots $edge_pin_layer [expr {$core_y0 + 4}] [expr {$fifo_y - $macro_halo}] [llength $west_ports]]
place_ports_on_slots left $edge_pin_layer $west_ports $slots

set east_ports [concat {grid_valid grid_ready grid_spread_done} [port_bits grid_data*]]
set slots [pin_slots $edge_pin_layer [expr {$core_y0 + 0.2 * $core_height}] [expr {$core_y0 + 0.8 * $core_height}] \
  [llength $east_ports]]
place_ports_on_slots right $edge_pin_layer $east_ports $slots

# AXI on the north edge above the west strip, core_clk above the channel between the columns
set north_ports [port_bits axi_*]
set slots [pin_slots $north_pin_layer [expr {$core_x0 + 1}] [expr {$west_x - 1}] [llength $north_ports]]
place_ports_on_slots top $north_pin_layer $north_ports $slots
set clock_x [nearest_track $clock_pin_layer [expr {$west_x + $partition_width + $channel_x / 2}]]
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $clock_x $die_height] -force_to_die_boundary

# scan on the south edge: the south row's chains below their own pins, the north row's and scan_en below
# the channel between the columns, and the top's chains below the strips
# Rows stop at the partitions, so a wire over a partition can't be buffered. The north row's scan nets run
# down the channel instead, where repeaters can stand.
proc pin_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc scan_port {inst pin} {
  foreach bterm [[[$inst findITerm $pin] getNet] getBTerms] {
    return [$bterm getName]
  }
  error "floorplan: [$inst getName]/$pin reaches no port"
}
set channel_ports [dict create w {} e {}]
foreach inst $partitions {
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^scan_(in|out)\[} $pin]} {
      lappend pins $pin
    }
  }
  foreach pin [lsort -dictionary $pins] {
    if {[string index [$inst getName] end-1] eq "n"} {
      dict lappend channel_ports [string index [$inst getName] end] [scan_port $inst $pin]
    } else {
      place_pin -pin_name [scan_port $inst $pin] -layer $south_pin_layer -location [list [pin_x $inst $pin] 0] \
        -force_to_die_boundary
    }
  }
}
set channel_ports [concat [dict get $channel_ports w] [list $scan_enable] [dict get $channel_ports e]]
set slots [pin_slots $south_pin_layer [expr {$west_x + $partition_width + 1}] [expr {$east_x - 1}] \
  [llength $channel_ports]]
place_ports_on_slots bottom $south_pin_layer $channel_ports $slots
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$chain < $scan_chains / 2 ? $core_x0 + 4 + 6 * $chain : $core_x1 - 4 - 6 * ($chain - $scan_chains / 2)}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $south_pin_layer -location [list [expr {$x + 1.44}] 0] \
    -force_to_die_boundary
}

check_pins_placed

# swap to scan flops
scan_swap_flops $scan_enable

report_stage 1_floorplan 0
save_stage 1_floorplan
