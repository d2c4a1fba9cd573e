# Partition power grid

source flow/ljpme_partition/setup.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

# join every supply pin to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 over the whole core, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# SRAMs: the core straps cross each macro and drop onto its M4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen

report_stage 2_power 0
save_stage 2_power
