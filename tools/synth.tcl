# Synthesis of one level

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return [regexp -all -inline {\S+} $::env($name)]
  }
  return {}
}

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# read libraries, standard cells first for the units
foreach lib [env_list LIB_FILES] {
  read_liberty $lib
}
read_lef [env_list TECH_LEF]
read_lef [concat [env_list SC_LEF] [env_list ADDITIONAL_LEFS]]
set_dont_use [env_list DONT_USE_CELLS]
set_thread_count $::env(NUM_CORES)

# Price the leakiest threshold higher than the default, to hold SLVT under a quarter of the cells.
set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE)]

# keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# keep every module apart: lanes then share no logic, and the layout finds each module's cells by name
set_keep_hierarchy -all

# name the sources
foreach box [env_list BLACKBOXES] {
  read_rtl -blackbox $box
}
read_rtl -top $top [env_list RTL_FILES]
link_design $top

# keep the clock gates that the RTL places, also those held open
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "synthesis: [llength $gates] clock gates kept"

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v

# report area, cells and the threshold mix
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv

set counts [dict create R 0 L 0 SL 0 macro 0 flops 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[string match DFF* $ref]} {
    dict incr counts flops
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts macro
  }
}
set std [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set share [expr {100.0 * [dict get $counts SL] / max(1, $std)}]
set report [open $out_dir/vt.rpt w]
puts $report [format "standard_cells %d" $std]
puts $report [format "rvt %d" [dict get $counts R]]
puts $report [format "lvt %d" [dict get $counts L]]
puts $report [format "slvt %d" [dict get $counts SL]]
puts $report [format "other %d" [dict get $counts macro]]
puts $report [format "flops %d" [dict get $counts flops]]
puts $report [format "slvt_share_pct %.1f" $share]
close $report
puts [format "synthesis: %d standard cells, SLVT %.1f%%" $std $share]
