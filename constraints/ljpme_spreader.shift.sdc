# Spreader timing, scan shift mode

# Clocks from the tester, edges aligned
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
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

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# AXI4-Lite slave and its reset
set inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_bready
                       axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$axi -max 2000 $inputs
set_input_delay {*}$axi -min 0 $inputs
set outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
                        axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$axi -max 2000 $outputs
set_output_delay {*}$axi -min 0 $outputs

# Every other port, scan included
# scan_en is left free, so that its transitions into and out of shift are timed here at the test rate.
set inputs [get_ports {atom_valid atom_data[*] core_rst_n grid_ready scan_en scan_in[*]}]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {atom_ready grid_valid grid_data[*] grid_spread_done scan_out[*]}]
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0 $outputs
