# Top placement

source flow/ljpme_spreader/setup.tcl
read_db $::env(RESULTS_DIR)/2_power.odb
set_layer_parasitics
read_constraints $::env(SDC_FILE)

# place once to order the scan chains by location
global_placement -density $place_density
scan_stitch_chains $scan_chains scan_in scan_out $south_pin_layer
check_constraints

# lay the spare islands, tie their inputs and keep repair off them
source flow/common/spares.tcl
place_spare_islands $spare_prefix $spare_pitch $spare_groups $clock_port
protect_spares $spare_prefix

# place for timing, then repair and legalize
global_placement -timing_driven -density $place_density -skip_initial_place
estimate_parasitics -placement

# Build the scan_en net for its fanout, slew and load with the enable free, then repair setup with it held low,
# as the functional mode is signed off. The enable switches only at the test rate.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]

# Repair to a margin, so that the clock tree and the routes take from it, not from the period
set setup_margin 15
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 3_place
check_macros {R0 MY}
check_supplies {VDD VSS}

save_stage 3_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(RESULTS_DIR)/3_place.v

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
estimate_congestion 3_place
