# Partition views from its clock tree

source flow/ljpme_partition/setup.tcl
read_db $::env(PARTITION_DB)
set_layer_parasitics
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# one corner is loaded, so the model carries that corner's clock-to-output alone
write_timing_model -library_name ljpme_partition_$::env(CORNER) $::env(VIEW_DIR)/ljpme_partition_$::env(CORNER).lib
puts "views: ljpme_partition_$::env(CORNER).lib from $::env(PARTITION_DB)"
