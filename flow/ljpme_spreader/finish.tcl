# Top fill, checks and final layout

source flow/ljpme_spreader/setup.tcl
source flow/ljpme_spreader/timing.tcl
source $::env(LAYOUT_HOOKS)
read_corner_views
read_db $::env(RESULTS_DIR)/6_eco.odb
set_layer_parasitics
set ::clock_tree_built 1
read_modes
in_every_mode {set_propagated_clock [all_clocks]}

set block [ord::get_db_block]
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partition_clock_pins [$inst getName]/$clock_port
  }
}
set root_box [[$block findInst htree_root] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]

# check the filled rows
check_placement -verbose
check_macros {R0 MY}
check_supplies {VDD VSS}

# check the routing afresh
set drc_report $::env(REPORTS_DIR)/6_final.drc.rpt
check_routes $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "finish: $violations routing violations"

# save the database before extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R [lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]] \
  $::env(RESULTS_DIR)/6_final.v

# time the extracted layout in both modes at both corners
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_modes_by_corner
report_stage 6_final
note_stage_figure 6_final drc $violations 6
note_stage_figure 6_final functional_setup_ps [format %.1f [functional_setup_slack]]
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  note_stage_figure 6_final setup_${scene}_ps [format %.1f [sta::worst_slack -max -scene $scene]]
  note_stage_figure 6_final hold_${scene}_ps [format %.1f [sta::worst_slack -min -scene $scene]]
}
measure_htree $partition_clock_pins
report_clock_figures 6_final $root_x
report_hold_figures 6_final

# estimate the static drop from the bumps, with the partitions at their SRAMs' power alone
# The platform gives M8 and M9 no resistance, so they take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set partition_sram_mw 32.0
set supply_volts 0.63
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_sram_mw / 1000.0}] -corner func_ss
  }
}
set channel [open $::env(RESULTS_DIR)/bumps.csv]
set bumps [lmap line [split [string trim [read $channel]] "\n"] {split [string map {" " ""} $line] ,}]
close $channel
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set sources $::env(RESULTS_DIR)/6_final.$net.vsrc
  set channel [open $sources w]
  foreach bump [lsearch -all -inline -index 0 $bumps $net] {
    lassign $bump bump_net x y size
    puts $channel "$x, $y, $size, $volts"
  }
  close $channel
  analyze_power_grid -net $net -corner func_ss -vsrc $sources -error_file $::env(REPORTS_DIR)/6_final.$net.grid.rpt \
    -voltage_file $::env(REPORTS_DIR)/6_final.$net.voltage.csv
}

if {$violations > 0} {
  error "finish: $violations routing violations, see $drc_report"
}

# stream the layout with the kit's cell layouts and the partition's cell empty
# The fakeram and fakeregfile have no layout in the kit, so their cells stay empty and sign-off takes them as black boxes.
set gds $::env(RESULTS_DIR)/6_final.gds
set cell_layouts [glob $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds]
write_layout_gds $gds $::env(PLATFORM_DIR)/KLayout/asap7.lyt $cell_layouts "fake.*|$partition_master"

# read the partition's layout into its cell, once it has one
# The partition's GDS holds its own copies of the kit's cells and of the top's vias. The GDS writer would add their
# shapes to the top's copies, so KLayout reads the partition in and keeps the top's copy of every cell that both hold.
if {[file exists $::env(PART_GDS)]} {
  puts [exec klayout -b -rd top_gds=$gds -rd block_gds=$::env(PART_GDS) -r flow/common/merge_gds.py 2>@1]
} else {
  puts "finish: no partition layout yet, so its cell stays empty"
}
puts "finish: $gds"
