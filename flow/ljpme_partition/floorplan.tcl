# Partition floorplan

source flow/ljpme_partition/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# size the core from the cell area, counted as standard cells and macros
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

set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 8} {
  error "floorplan: expected 8 $sram_master, found [llength $srams]"
}

set core_area $frozen_core_area
set core_width [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $core_aspect / $row_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height [expr {100.0 * $cell_area / $core_width / $core_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# group the SRAMs into banks by their parent instance
set banks [dict create]
foreach name [lsort -dictionary $srams] {
  set parent [join [lrange [split $name .] 0 end-2] .]
  dict lappend banks $parent $name
}
if {[dict size $banks] != 4} {
  set banks [dict create]
  foreach {low high} [lsort -dictionary $srams] {
    dict set banks $low [list $low $high]
  }
}

# place the banks west to east along the north edge, each pair facing its own channel
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set pair_width [expr {$site_width * floor($core_width / 4 / $site_width)}]
set channel [expr {$pair_width - 2 * $sram_width}]
set sram_y [expr {$core_y0 + $row_height * floor(($core_height - $sram_height) / $row_height)}]
puts [format "floorplan: SRAM pairs %.2f um wide, bank channels %.2f um, SRAM row from y %.2f um" \
  $pair_width $channel $sram_y]

set pair 0
dict for {bank members} $banks {
  set x [expr {$core_x0 + $pair * $pair_width}]
  lassign $members facing_east facing_west
  place_macro -macro_name $facing_east -location [list $x $sram_y] -orientation MY -exact
  place_macro -macro_name $facing_west -location [list [expr {$x + $pair_width - $sram_width}] $sram_y] \
    -orientation R0 -exact
  puts "floorplan: bank $bank at x [format %.2f $x] um"
  incr pair
}
foreach name $srams {
  align_macro_pins [$block findInst $name]
  [$block findInst $name] setPlacementStatus FIRM
}

# keep rows clear around the SRAMs, then tap the rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# place the pins on the band below the SRAM row
# Outputs leave east on the same tracks as the inputs that they feed in the east neighbour, so channel wires run straight.
set pin_low [expr {$core_y0 + 2.0}]
set pin_high [expr {$sram_y - $sram_halo_y}]

set readout_own [port_bits rdo_out_data*]
set readout_forwarded [lrange $readout_own 0 223]
set readout_own [lrange $readout_own 224 end]
set readout_flags {rdo_out_valid rdo_out_done}
set readout_flags [concat $readout_flags [port_bits rdo_out_sat*]]
set broadcast_fields {valid op* last index* weight* coef*}

set east_ports $readout_forwarded
set west_ports [lrange [lrepeat 224 ""] 0 end]
foreach bit $readout_own {
  lappend east_ports $bit
}
foreach bit [port_bits rdo_in_data*] {
  lappend west_ports $bit
}
foreach flag $readout_flags {
  lappend east_ports $flag
  lappend west_ports [string map {rdo_out rdo_in} $flag]
}
foreach field $broadcast_fields {
  foreach bit [port_bits bcast_out_$field] {
    lappend east_ports $bit
    lappend west_ports [string map {bcast_out bcast_in} $bit]
  }
}
foreach port {core_rst_n pos_x pos_y} {
  lappend west_ports $port
}

set slot_count [expr {max([llength $east_ports], [llength $west_ports])}]
set slots [pin_slots $edge_pin_layer $pin_low $pin_high $slot_count]
place_ports_on_slots right $edge_pin_layer $east_ports $slots
place_ports_on_slots left $edge_pin_layer $west_ports $slots

# put scan on the south edge, each chain's pins at the middle of its band of columns
# The north edge is lined with SRAMs and the west and east edges carry the buses, while the top's scan ports
# lie on its south edge, so the chains start and end there.
set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $core_width / $scan_chains}]
  lappend scan_ports [list "scan_in\[$chain\]" [expr {$x - 0.48}]] [list "scan_out\[$chain\]" [expr {$x + 0.48}]]
}
lappend scan_ports [list $scan_enable [expr {$core_x0 + $core_width / 2}]]
foreach entry $scan_ports {
  lassign $entry port x
  place_pin -pin_name $port -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
}

# put the clock pin at the middle of the outline, in the gap between a VDD and a VSS strap
set strap_index [expr {floor(($core_width / 2 - $strap_offset) / $strap_pitch)}]
set clock_x [expr {$core_x0 + $strap_offset + $strap_index * $strap_pitch + $strap_pitch / 4 + $strap_width / 2}]
set clock_x [nearest_track $clock_pin_layer $clock_x]
set clock_y [expr {$core_y0 + $core_height / 2}]
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $clock_x $clock_y] -pin_size {0.024 0.576}
puts [format "floorplan: %s at %.3f %.3f um on %s" $clock_port $clock_x $clock_y $clock_pin_layer]

check_pins_placed

# swap to scan flops
scan_swap_flops $scan_enable

report_stage 1_floorplan 0
save_stage 1_floorplan
