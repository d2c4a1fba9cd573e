# Partition views for the top

source flow/ljpme_partition/setup.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set_layer_parasitics
read_sdc $::env(ABSTRACT_SDC)
estimate_parasitics -placement

# one corner is loaded, so the model carries that corner's clock-to-output alone
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "abstract: $::env(DESIGN_NAME).lef and $::env(DESIGN_NAME)_$::env(CORNER).lib"
