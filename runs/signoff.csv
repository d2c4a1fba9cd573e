name,figure,value
ljpme_partition,bench_cycles_per_atom,8
ljpme_partition,bench_readout_cycles,2048
ljpme_partition,bench_spread_done_cycles,31
ljpme_partition,cell_area_um2,5408.51
ljpme_partition,core_area_um2,29272.5
ljpme_partition,die_area_um2,30022.6
ljpme_partition,die_aspect,1.29468
ljpme_partition,excepted_endpoints,0
ljpme_partition,exceptions,1
ljpme_partition,hold_slack_ns,0.011547
ljpme_partition,period_ns,1
ljpme_partition,power_mw,46.8601
ljpme_partition,setup_slack_ns,0.058976
ljpme_partition,synth_cells,33709
ljpme_partition,timed_endpoints,18122
ljpme_partition,wire_length_um,485291
ljpme_partition_1100,bench_cycles_per_atom,8
ljpme_partition_1100,bench_readout_cycles,2048
ljpme_partition_1100,bench_spread_done_cycles,31
ljpme_partition_1100,cell_area_um2,5408.51
ljpme_partition_1100,core_area_um2,29272.5
ljpme_partition_1100,die_area_um2,30022.6
ljpme_partition_1100,die_aspect,1.29468
ljpme_partition_1100,excepted_endpoints,0
ljpme_partition_1100,exceptions,1
ljpme_partition_1100,hold_slack_ns,0.011547
ljpme_partition_1100,period_ns,0.909
ljpme_partition_1100,power_mw,51.4188
ljpme_partition_1100,setup_slack_ns,0.020043
ljpme_partition_1100,synth_cells,33709
ljpme_partition_1100,timed_endpoints,18122
ljpme_partition_1100,wire_length_um,485291
ljpme_spreader,bench_cycles_per_atom,8
ljpme_spreader,bench_readout_cycles,2048
ljpme_spreader,bench_spread_done_cycles,31
ljpme_spreader,cell_area_um2,4184.2
ljpme_spreader,core_area_um2,144460
ljpme_spreader,die_area_um2,147818
ljpme_spreader,excepted_endpoints,64
ljpme_spreader,exceptions,3
ljpme_spreader,hold_slack_ns,0.012053
ljpme_spreader,multicycles,19
ljpme_spreader,period_ns,1
ljpme_spreader,power_mw,200.301
ljpme_spreader,setup_slack_ns,0.118155
ljpme_spreader,synth_cells,19965
ljpme_spreader,timed_endpoints,35053
ljpme_spreader,wire_length_um,316405
ljpme_spreader_1100,bench_cycles_per_atom,8
ljpme_spreader_1100,bench_readout_cycles,2048
ljpme_spreader_1100,bench_spread_done_cycles,31
ljpme_spreader_1100,cell_area_um2,4184.2
ljpme_spreader_1100,core_area_um2,144460
ljpme_spreader_1100,die_area_um2,147818
ljpme_spreader_1100,excepted_endpoints,64
ljpme_spreader_1100,exceptions,3
ljpme_spreader_1100,hold_slack_ns,0.012053
ljpme_spreader_1100,multicycles,19
ljpme_spreader_1100,period_ns,0.909
ljpme_spreader_1100,power_mw,219.772
ljpme_spreader_1100,setup_slack_ns,0.027155
ljpme_spreader_1100,synth_cells,19965
ljpme_spreader_1100,timed_endpoints,35053
ljpme_spreader_1100,wire_length_um,316405
ljpme_spreader_eco,bench_cycles_per_atom,8
ljpme_spreader_eco,bench_readout_cycles,2048
ljpme_spreader_eco,bench_spread_done_cycles,31
ljpme_spreader_eco,cell_area_um2,4131.11
ljpme_spreader_eco,core_area_um2,144460
ljpme_spreader_eco,die_area_um2,147818
ljpme_spreader_eco,excepted_endpoints,64
ljpme_spreader_eco,exceptions,3
ljpme_spreader_eco,hold_slack_ns,0.012308
ljpme_spreader_eco,multicycles,19
ljpme_spreader_eco,period_ns,1
ljpme_spreader_eco,power_mw,199.7
ljpme_spreader_eco,setup_slack_ns,0.005327
ljpme_spreader_eco,synth_cells,20384
ljpme_spreader_eco,timed_endpoints,35053
ljpme_spreader_eco,wire_length_um,315915
