# Partition timing, functional mode

# Grade
# GRADE_MHZ selects the speed grade, 1100 (909 ps) by default or 1000 (1 ns), and every period and budget follows.
set grade_mhz [expr {[info exists ::env(GRADE_MHZ)] ? $::env(GRADE_MHZ) : 1100}]
set core_period [expr {round(1.0e6 / $grade_mhz)}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the bank SRAMs by 10%, because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Hold scan_en low, as in operation
# The shift mode times the scan paths and the enable's transitions at the test rate.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Broadcast, readout, reset and straps
# Setup budgets are shares of the period. Hold outputs until 40 ps after the mean clock edge, and let inputs change
# from the edge on. The driving side then carries the skew between H-tree leaves at the fast corner, which its flop
# and port buffer cover without hold cells.
set inputs [get_ports {core_rst_n pos_x pos_y bcast_in_* rdo_in_*}]
set_input_delay {*}$core -max [expr {round(0.55 * $core_period)}] $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {bcast_out_* rdo_out_*}]
set_output_delay {*}$core -max [expr {round(0.50 * $core_period)}] $outputs
set_output_delay {*}$core -min -40 $outputs

# Scan
# Inputs arrive by 60% of the period. The path to the first flop of a chain must both hold past the -40 ps minimum
# at FF and meet setup at SS, and at 70% of 1 ns that window was too narrow for hold repair to reach its margin.
set inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max [expr {round(0.60 * $core_period)}] $inputs
set_input_delay {*}$core -min -40 $inputs
set outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core -max [expr {round(0.70 * $core_period)}] $outputs
set_output_delay {*}$core -min 0 $outputs
