name,figure,value
ljpme_partition,bench_cycles_per_atom,8
ljpme_partition,bench_readout_cycles,2048
ljpme_partition,bench_spread_done_cycles,31
ljpme_partition,cell_area_um2,5531.84
ljpme_partition,core_area_um2,29483.6
ljpme_partition,die_area_um2,30236.4
ljpme_partition,excepted_endpoints,0
ljpme_partition,exceptions,2
ljpme_partition,hold_slack_ns,7.7e-05
ljpme_partition,period_ns,1
ljpme_partition,power_mw,60.1369
ljpme_partition,setup_slack_ns,0.01171
ljpme_partition,synth_cells,33415
ljpme_partition,timed_endpoints,15164
ljpme_partition,wire_length_um,486469
