# Partition fill, checks and final layout

source flow/ljpme_partition/setup.tcl
source flow/common/modes.tcl
source flow/common/clock_tree.tcl
source flow/common/repair.tcl
source flow/common/routing.tcl
source $::env(LAYOUT_HOOKS)
read_corner_views
read_db $::env(RESULTS_DIR)/6_eco.odb
set_layer_parasitics

set ::clock_tree_built 1
read_modes
in_every_mode {set_propagated_clock [all_clocks]}

# check the filled rows
check_placement -verbose
check_macros {R0 MY}
check_supplies {VDD VSS}

# The kit's technology LEF has no antenna rules, so this check can find nothing and no repair is run.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_final.antenna.rpt]
puts "finish: $antennas antenna violations, by a LEF without antenna rules"

# check the routing afresh
set drc_report $::env(REPORTS_DIR)/6_final.drc.rpt
check_routes $drc_report
set violations [count_violations $drc_report]
puts "finish: $violations routing violations"

# save the database before extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R [lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]] \
  $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc

# time the extracted layout at both corners
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
read_modes_by_corner
report_stage 6_final
note_figure 6_final drc $violations 6
note_figure 6_final antenna_violations $antennas
set sram_inputs [get_pins -of_objects [get_cells *.u_macro] -filter "direction == input"]
foreach corner {ss ff} {
  set hold [expr {min([sta::worst_slack -min -scene func_$corner], [sta::worst_slack -min -scene shift_$corner])}]
  note_figure 6_final setup_${corner}_ps [format %.1f [sta::worst_slack -max -scene func_$corner]]
  note_figure 6_final hold_${corner}_ps [format %.1f $hold]
  note_figure 6_final shift_hold_${corner}_ps [format %.1f [sta::worst_slack -min -scene shift_$corner]]
  note_figure 6_final sram_input_hold_${corner}_ps [format %.1f [worst_hold_to $sram_inputs func_$corner]]
}
report_clock_tree 6_final {func_ss func_ff} $sram_master clk
report_hold_cells 6_final
if {$violations > 0} {
  error "finish: $violations routing violations, see $drc_report"
}

# stream the layout with the kit's cell layouts
# The fakeram has no layout in the kit, so its cell stays empty and sign-off takes it as a black box.
set cell_layouts [glob $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds]
write_layout_gds $::env(RESULTS_DIR)/6_final.gds $::env(PLATFORM_DIR)/KLayout/asap7.lyt $cell_layouts fakeram.*
puts "finish: $::env(RESULTS_DIR)/6_final.gds"
