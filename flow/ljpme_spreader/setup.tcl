# Top settings

source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

set_thread_count $::env(NUM_CORES)
read_libraries

# outline: west strip, two columns of partitions, east strip
set west_strip 30.0
set east_strip 20.0
set channel 12.0
set core_margin 2.16
set partition_master ljpme_partition

# Partition corners go on a grid of 0.432 um in x and 2.16 um in y, so that their M4 and M5 pins sit on
# the top's tracks and their rows on the top's rows.
set partition_grid_x 0.432
set partition_grid_y 2.16

# memories of the west strip
set table_master fakeram_256x128
set fifo_master fakeregfile_64x64
set macro_halo 2.0

# routing and pins
set signal_layers M2-M7
set clock_layers M4-M7
set htree_layers M6-M7
set routing_adjustment 0.25
set edge_pin_layer M4
set north_pin_layer M5
set south_pin_layer M5
set clock_pin_layer M7
set clock_port core_clk

# power
set supply_pin_layer M9
set htree_gap 4.0

# Bumps of one rail stand 28.8 um apart, three M9 strap pairs to a bump pitch, so that every bump sits on a strap
# of its own rail, and the two rails interleave at 20.4 um, which a fine-pitch micro-bump process can make. Fed at
# bumps 43.2 um apart on 1.6 um M9 straps, sign-off read 1.57% on VDD and 1.87% on VSS on run t10, against the
# top's 1.5%: the register files at the west edge took their VSS current 30 um along M8 from the first VSS column.
set bump_pitch 28.8
set bump_size 12.0
set top_strap_width 1.6
set bump_strap_width 3.6

# scan
set scan_chains 4
set scan_enable scan_en
set scan_ports {scan_en scan_in*}

# placement
set place_density 0.6

# spare cells
# Islands stand 30 um apart along each strip, with more beside the register map, the scheduler's control and the
# collector's control (specification, section Spare cells).
set spare_prefix spare_
set spare_pitch 30.0
set spare_groups {
  registers {u_axi.* u_registers.*} 4
  scheduler {u_scheduler.beat* u_scheduler.atom_* u_scheduler.bcast_index* u_scheduler.bcast_valid* u_scheduler.bcast_op* u_scheduler.bcast_last*} 3
  collector {u_collector.beat_count* u_collector.write_select* u_collector.read_select* u_collector.skid_count* u_collector.readout_end* u_collector.sat_events*} 3
}
