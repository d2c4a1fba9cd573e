# Spreader timing, functional mode

# Grade
# GRADE_MHZ selects the speed grade, 1100 (909 ps) by default or 1000 (1 ns). The port budgets below are the
# neighbors' and stay in ps at both grades.
set grade_mhz [expr {[info exists ::env(GRADE_MHZ)] ? $::env(GRADE_MHZ) : 1100}]
set core_period [expr {round(1.0e6 / $grade_mhz)}]

# Clocks
# axi_clk rises with every other core_clk edge, so crossings between them are timed as single-cycle paths.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period [expr {2 * $core_period}] [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the table SRAM and FIFO register files by 10%, because their Liberty has a typical view only
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Hold scan_en low, as in operation
# The shift mode times the scan paths and the enable's transitions at the test rate.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# West port and core reset
set inputs [get_ports {atom_valid atom_data[*] core_rst_n}]
set_input_delay {*}$core -max 450 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 450 [get_ports atom_ready]
set_output_delay {*}$core -min 0 [get_ports atom_ready]

# East port
set_input_delay {*}$core -max 400 [get_ports grid_ready]
set_input_delay {*}$core -min 0 [get_ports grid_ready]
set outputs [get_ports {grid_valid grid_data[*] grid_spread_done}]
set_output_delay {*}$core -max 400 $outputs
set_output_delay {*}$core -min 0 $outputs

# AXI4-Lite slave and its reset
set inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_bready
                       axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$axi -max 1000 $inputs
set_input_delay {*}$axi -min 0 $inputs
set outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
                        axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$axi -max 1000 $outputs
set_output_delay {*}$axi -min 0 $outputs

# Scan
set inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 450 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Scan inputs of the partitions
# Each partition scan input reaches only the scan input of its chain's first flop, which the own scan check
# proves on the routed partition, and scan_en at 0 never selects that input here. These paths therefore get ten
# core cycles, no more than the 10 ns of the shift mode, which times them at the test rate.
# The paths are named through the pins, which holds both where the partition is an abstract (the pins end the
# paths) and where it is read as a netlist (the pins are the module's, and the paths end at the first flops).
set scan_pins [get_pins {u_part_*/scan_in[*]}]
set_multicycle_path -setup 10 -through $scan_pins
set_multicycle_path -hold 9 -through $scan_pins
