# Block views for the level above

source flow/common/libraries.tcl
source flow/common/corners.tcl
set_thread_count $::env(NUM_CORES)
read_libraries
read_corner_libraries
read_db $::env(VIEW_DB)
set_layer_parasitics

# one corner is loaded, so the model carries that corner's clock-to-output alone
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

set corner [lindex [env_words CORNERS] 0]
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
puts "views: ${name}_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
  puts "views: $name.lef"
}
