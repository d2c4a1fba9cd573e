# Partition settings

source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

set_thread_count $::env(NUM_CORES)
read_libraries

# outline
# The core keeps release 1.3's size, which 53% utilization gave then, so that the top's floorplan and grid stay as
# they are. A later netlist fills it to the utilization that the floorplan reports.
set core_utilization 0.53
set frozen_core_area 29248.0
set core_aspect 1.3
set core_margin 1.08

# memories
set sram_master fakeram_256x128
set sram_halo_x 2.0
set sram_halo_y 2.0

# routing and pins
set signal_layers M2-M5
set routing_adjustment 0.25
set edge_pin_layer M4
set south_pin_layer M5
set clock_pin_layer M5
set clock_port core_clk

# power
set strap_layer M5
set strap_width 0.12
set strap_pitch 4.32
set strap_offset 1.08

# scan
set scan_chains 8
set scan_enable scan_en
set scan_ports {scan_en scan_in*}

# placement
set place_density 0.62

# spare cells
# Islands stand 20 um apart over the logic below the SRAM row, with more beside the control logic, so that every
# register has each spare type within about 20 um (specification, section Spare cells).
set spare_prefix spare_
set spare_pitch 20.0
set spare_groups {
  sequencer {u_sequencer.*} 3
  readout {u_readout.*} 3
  bank_control {u_command.* u_clear.* g_bank*.u_bank.*address*} 4
}
