# Partition floorplan and scan targets

# outline
set target_utilization_pct 53.0
set utilization_tolerance_pct 1.0
set target_aspect 1.3
set aspect_tolerance 0.03

# memories
set target_sram_count 8
set sram_north_gap_max 2.0

# pins
set scan_port_patterns {scan_en scan_in* scan_out*}
set target_clock_port core_clk
set target_clock_layer M5
set clock_centre_distance_max 5.0
set target_supply_layer M5

# routing
set target_bottom_layer M1
set target_top_layer M5

# scan
set target_scan_chains 8
set chain_length_spread_max 0.05
set scan_flop_pattern SDF*
set plain_flop_pattern DFF*

# spare cells
# The island count, mix and reach are the specification's (section Spare cells).
set spare_prefix spare_
set target_spare_islands 38
set target_island_cells {flop 1 nand2 2 nor2 2 inv 2 ao21 1 oa21 1 xor2 1 mux2 1 buf 1 tiehi 1 tielo 2}
set spare_tie_pattern TIELO*
set spare_control_units {u_sequencer u_readout u_command u_clear}
set spare_distance_max 25.0
