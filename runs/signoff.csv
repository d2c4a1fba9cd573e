name,figure,value
ljpme_partition,bench_cycles_per_atom,8
ljpme_partition,bench_readout_cycles,2048
ljpme_partition,bench_spread_done_cycles,31
ljpme_partition,cell_area_um2,5531.84
ljpme_partition,core_area_um2,29483.6
ljpme_partition,die_area_um2,30236.4
ljpme_partition,die_aspect,1.2947
ljpme_partition,excepted_endpoints,0
ljpme_partition,exceptions,2
ljpme_partition,hold_slack_ns,7.7e-05
ljpme_partition,period_ns,1
ljpme_partition,power_mw,60.1369
ljpme_partition,setup_slack_ns,0.01171
ljpme_partition,synth_cells,33415
ljpme_partition,timed_endpoints,15164
ljpme_partition,wire_length_um,486469
ljpme_spreader,bench_cycles_per_atom,8
ljpme_spreader,bench_readout_cycles,2048
ljpme_spreader,bench_spread_done_cycles,31
ljpme_spreader,cell_area_um2,4229.57
ljpme_spreader,core_area_um2,145066
ljpme_spreader,die_area_um2,148431
ljpme_spreader,excepted_endpoints,0
ljpme_spreader,exceptions,2
ljpme_spreader,hold_slack_ns,0.00768
ljpme_spreader,period_ns,1
ljpme_spreader,power_mw,266.684
ljpme_spreader,setup_slack_ns,0.037181
ljpme_spreader,synth_cells,20020
ljpme_spreader,timed_endpoints,28998
ljpme_spreader,wire_length_um,299381
