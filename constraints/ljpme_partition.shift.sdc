# Partition timing, scan shift mode

# core_clk from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every port
# scan_en is left free, so that its transitions into and out of shift are timed here at the test rate.
# Hold budgets as in the functional mode, since hold does not scale with the period and the skew between H-tree
# leaves is the same here. Broadcast and readout outputs carry the skew, and the scan inputs take it.
set_input_delay {*}$core -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_input_delay {*}$core -min -40 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
set_output_delay {*}$core -min -40 [get_ports {bcast_out_* rdo_out_*}]
