run,level,stage,grade_mhz,wns_ps,tns_ps,hold_ps,overflow,drc,standard_cell_area_um2,utilization_pct,note
p01,ljpme_partition,place,1000,-64.2,-9875.6,-44.9,,,,55.3,flat synthesis; no timing repair at placement
p02,ljpme_partition,place,1000,-10.3,-26.8,-44.4,3154,,5018.1,55.5,repair_timing added after repair_design
p03,ljpme_partition,place,1000,-75.5,-17168.0,-45.2,4981,,5034.6,55.5,placement density 0.45 against 0.62
p04,ljpme_partition,place,1000,-197.8,-172083.3,-25.2,127919,,,55.7,lane regions over the band below the SRAMs; rejected
p05,ljpme_partition,place,1000,-11.2,-21.9,-43.4,1322,,4863.1,55.4,modules grouped across borders; no regions
p06,ljpme_partition,place,1000,-109.3,-1653.2,-45.3,47264,,4879.4,55.4,lane regions below a 20 um strip; rejected
p07,ljpme_partition,place,1000,-20.4,-3254.6,-44.0,553,,4897.3,54.8,modules kept apart in synthesis; -18.8 ps without scan_en paths
p08,ljpme_partition,place,1000,-0.3,-0.3,-43.7,139,,4944.0,55.0,RTL of the second landing; 36628 cells
t01,ljpme_spreader,place,1000,-436.9,-64262.5,-2.7,,,,87.4,first top placement; -82.3 ps without scan inputs
t02,ljpme_spreader,place,1000,-299.2,-443857.7,-2.7,1,,4230.2,87.5,top scan pins moved to their chain ends; -100.4 ps and -1661.9 ps without scan inputs
t03,ljpme_spreader,place,1000,-429.4,-48105.0,-2.7,0,,4072.1,87.3,north row's scan pins below the channel; -92.3 ps and -1987.2 ps without scan inputs
p09,ljpme_partition,place,1000,7.9,0.0,-42.9,311,,4898.3,54.9,SRAM pins moved onto the M4 tracks; every pin has an access point
t04,ljpme_spreader,place,1000,-106.1,-7769.6,-5.5,2,,4124.2,87.4,table and FIFO pins on the M4 tracks, views of p09; -86.2 ps and -816.9 ps without scan inputs
p10,ljpme_partition,place,1000,-38.4,-3249.8,-43.6,1430,,5044.9,55.2,done countdown one cycle shorter; -38.4 ps and -1046.7 ps without scan inputs
t05,ljpme_spreader,place,1000,-186.9,-5196.5,-3.3,7,,4310.3,87.6,weight generator rebalanced over its four stages; -5.8 ps and -5.8 ps without scan inputs
p10,ljpme_partition,cts,1000,0.2,0.0,-11.0,,,,55.7,first tree; SRAM clocks on the nearest leaf nets; skew 56 ps at SS; 1499 hold cells (2.5%)
p11,ljpme_partition,cts,1000,2.3,0.0,5.3,,,,56.3,clock gates moved to their registers; SRAM lead set at SS; skew 76 ps; 3512 hold cells (5.5%)
p12,ljpme_partition,cts,1000,13.4,0.0,10.0,,,,55.7,tree evened out by the timer; SRAM lead set at FF; skew 76 ps; 1478 hold cells (2.4%)
p13,ljpme_partition,cts,1000,6.9,0.0,10.1,,,5155.2,55.6,tree evened out again after the SRAMs were hung; skew 41 ps SS and 32 ps FF; 1333 hold cells (2.3%)
p14,ljpme_partition,global_route,1000,-110.0,-467.7,8.5,2317,,,56.2,one repair then a full reroute at 0.25 adjustment; overflow counted against the adjusted capacity
p15,ljpme_partition,global_route,1000,-36.3,-177.9,10.8,886,,,56.4,three repair rounds with incremental reroutes at 0.25 adjustment; overflow counted against the adjusted capacity
p16,ljpme_partition,global_route,1000,-3.8,-3.9,10.8,0,,5315.9,56.1,three repair rounds at 0.12 adjustment; 110 tracks over the adjusted capacity all on free tracks
p16,ljpme_partition,final,1000,12.1,0.0,11.5,,0,5316.9,56.1,routed M2 to M5 and filled; hold 26.5 ps SS and 11.5 ps FF; 2535 hold cells (3.6%); SLVT 20.3%
t06,ljpme_spreader,place,1000,-362.7,-8013.3,-2.6,1,,4311.4,87.6,M8 and M9 straps every 14.4 um under a 43.2 um bump array; 16.8 ps without scan inputs
t07,ljpme_spreader,final,1000,31.4,0.0,13.1,0,0,,88.1,H-tree and strip trees balanced on uncalibrated global-route estimates; strips 36 ps early once routed; flat skew 91.6 ps; 8154 hold cells (10.4%); rejected
t08,ljpme_spreader,cts,1000,-30.0,-38.5,5.0,,,4491.3,87.8,H-tree by script; strips balanced on estimates that foretell extraction; 5.1 ps without scan ports; hold padded by 5 ps
t08,ljpme_spreader,global_route,1000,-13.8,-13.8,8.7,0,,4651.3,87.9,10.1 ps without scan ports; 7 tracks over the adjusted capacity all on free tracks
t08,ljpme_spreader,final,1000,0.2,0.0,4.4,0,0,4651.3,87.9,routed M2 to M7 on the routed partition views; 18.7 ps without scan ports; tap spread 0.5 ps SS; flat skew 40.5 ps SS; 3616 hold cells (4.8%)
f01,ljpme_spreader,flat_ss,1000,12.1,0.0,26.5,,,,,top t08 with four p16 partitions flat on extracted parasitics; shift setup 7470.1 ps; tap spread 0.5 ps; flat skew 38.5 ps; clock pin to flop 483.8 ps
f01,ljpme_spreader,flat_ff,1000,239.0,0.0,0.7,,,,,same at FF; hold 0.7 ps at the grid_data[65] output; shift hold 1.3 ps; tap spread 0.3 ps; flat skew 33.7 ps
p17,ljpme_partition,final,1000,0.5,0.0,0.1,,0,,56.3,scan inputs and outputs timed at one cycle as sign-off times them; a buffer on every input; SLVT 31.0%
p18,ljpme_partition,cts,1000,2.0,0.0,-1.7,,,5160.1,55.6,as p17 at the clock tree; skew 41 ps SS and 32 ps FF; 1201 hold cells (1.9%)
p18,ljpme_partition,global_route,1000,-24.7,-97.0,-0.4,0,,5482.7,56.7,SLVT barred from the repairs on the global routes; 236 tracks over the adjusted capacity all on free tracks
p18,ljpme_partition,final,1000,-2.5,-2.5,1.6,,0,5483.6,56.7,SLVT free again for the routed repair; scan_in[7] misses setup; hold 22.9 ps SS and 1.6 ps FF; 2345 hold cells (3.2%); SLVT 9.5%
p19,ljpme_partition,cts,1000,2.1,0.0,-1.7,,,,56.1,as p18 with a buffer on every output too; skew 41 ps SS
p19,ljpme_partition,global_route,1000,-37.1,-277.5,,0,,5643.7,57.3,169 tracks over the adjusted capacity all on free tracks
p19,ljpme_partition,final,1000,1.5,0.0,-1.9,,0,5644.9,57.3,sign-off slack and electrical pass (setup 11.7 ps, hold 0.08 ps); hold 25.4 ps SS and -1.9 ps FF by the flow; 2249 hold cells (3.0%); SLVT 8.8%
t09,ljpme_spreader,cts,1000,18.1,0.0,5.1,,,,87.6,new core_registers and atom_fifo RTL; H-tree cells named apart from their nets; memories and partitions on grids of their own; M8 straps every 7.2 um
t09,ljpme_spreader,global_route,1000,,,,0,,,87.7,clock stage's congestion markers dropped before each route; 2 tracks over the adjusted capacity all on free tracks
t09,ljpme_spreader,final,1000,7.2,0.0,12.1,,0,4523.4,87.8,routed on the p19 views; hold 36.9 ps SS and 12.1 ps FF; tap spread 0.6 ps SS; flat skew 59.2 ps SS; 5295 hold cells (7.7%); sign-off static drop 1.52% VDD and 2.02% VSS at the north partitions, over the 1.5% share
t10,ljpme_spreader,cts,1000,17.1,0.0,7.9,,,4330.6,87.6,partitions' current fed up from their pins' middle line (M6 and M8 pairs on it; M7 doubled over the partitions and quadrupled over the memories); every top port buffered
t10,ljpme_spreader,global_route,1000,21.9,0.0,7.3,0,,4380.6,87.7,3 tracks over the adjusted capacity
t10,ljpme_spreader,final,1000,24.9,0.0,6.6,,0,4380.6,87.7,hold 28.3 ps SS and 6.6 ps FF; tap spread 0.5 ps SS; flat skew 48.2 ps SS; 2210 hold cells (3.2%); SLVT 3.8%; sign-off static drop 0.76% VDD and 0.65% VSS; port buffers pass
t11,ljpme_spreader,cts,1000,17.9,0.0,8.3,,,4330.9,87.7,bump array of 28.8 um per rail on M9 straps 3.6 um wide; sign-off fed at the bumps
t11,ljpme_spreader,global_route,1000,28.1,0.0,6.7,0,,4448.0,87.7,3 tracks over the adjusted capacity
t11,ljpme_spreader,final,1000,26.1,0.0,5.4,,0,4448.0,87.7,hold 24.7 ps SS and 5.4 ps FF; tap spread 0.4 ps SS; flat skew 51.1 ps SS; 3390 hold cells (4.7%); SLVT 3.8%
p20,ljpme_partition,place,1000,32.3,0.0,-38.1,117,,4807.9,54.8,SRAM clock gates; scan chains by clock gate; sticky bit from trailing zeros; outputs carry the 40 ps hold budget
p20,ljpme_partition,cts,1000,20.6,0.0,10.4,,,5013.3,55.5,SRAM gates ICGx4 hung at 115 to 142 ps FF; 1213 hold cells
p20,ljpme_partition,global_route,1000,3.0,0.0,10.8,0,,5436.2,57.0,46 tracks over the adjusted capacity
p20,ljpme_partition,final,1000,21.6,0.0,10.1,,0,5440.1,57.0,42386 cells; 2089 hold cells (2.6%); SLVT 6.7%; hold repair reaches its 10 ps margin
t12,ljpme_spreader,place,1000,-456.4,-88281.4,2.7,2,,4282.2,87.4,over p20; SRAM clock gates; scan chains by clock gate; before the tree
t12,ljpme_spreader,cts,1000,-28.9,-97.7,10.9,,,4271.8,87.4,scan inputs -28.9 ps against the partition's 600 ps
t12,ljpme_spreader,global_route,1000,-4.3,-4.3,12.0,0,,4332.0,87.4,10 tracks over the adjusted capacity
t12,ljpme_spreader,final,1000,2.9,0.0,13.0,,0,4335.3,87.4,25097 cells; 1392 hold cells (2.2%); tap spread 0.8 ps SS; flat skew 66.3 ps SS; SLVT 11.2%; partition GDS merged once
p21c,ljpme_partition,global_route,1000,-703.4,-52253.7,-71.9,0,,,56.6,trial; SRAM row flipped and a clock spine; 1106 tracks over the adjusted capacity; stopped
p21d,ljpme_partition,global_route,1000,-146.9,-227.3,11.0,0,,5419.9,57.1,trial; scan_en low in synthesis and setup repair; 593 tracks over the adjusted capacity; stopped
p21e,ljpme_partition,final,1000,9.7,0.0,11.8,,0,5412.6,56.9,trial; p21d from p20's synthesized netlist; 42266 cells; 2493 hold cells (2.9%); SLVT 8.7%
t13a,ljpme_spreader,final,1000,44.9,0.0,9.4,,0,,87.5,trial over p21e; scan_en low in synthesis and setup repair; 26268 cells; 2448 hold cells (3.6%); SLVT 5.6%
t13b,ljpme_spreader,final,1000,12.3,0.0,9.4,,0,4377.2,87.5,trial; and the SRAM gates hung early; 25837 cells; 2051 hold cells (3.0%); SLVT 2.2%
t13d,ljpme_spreader,final,1000,9.4,0.0,7.2,,0,4331.9,87.4,trial; and the strips balanced at SS and FF together; 24940 cells; 987 hold cells (1.5%); SLVT 7.2%
t13e,ljpme_spreader,final,1000,82.5,0.0,9.2,,0,4314.0,87.4,trial; and the partitions' scan pins given ten cycles in the functional mode; 24595 cells; 800 hold cells (1.2%); SLVT 6.7%
p21f,ljpme_partition,place,1000,38.3,0.0,,1699,,,,trial; scan_en low in synthesis on the candidate's flow; 34807 cells; 1677 tracks above the SRAM row; not routed
p21g,ljpme_partition,place,1000,40.4,0.0,,2812,,,,trial; and the SRAM pin nets weighted 5; reverted; not routed
p21h,ljpme_partition,place,1000,46.1,0.0,,534,,,,trial; p21f with the SRAM row a halo below the core's top edge; 35097 cells; not routed
p21i,ljpme_partition,place,1000,48.5,0.0,,496,,,,trial; and density held to 50% at the bank channel mouths; 34792 cells; SLVT 26.5%; not routed
s15,ljpme_partition,final,1000,18.5,0.0,5.1,,0,5299.8,56.9,release 1.2 clean sign-off of fbf7970; layout p21e rebuilt bit for bit; 42266 cells; SIGNOFF PASS under the release bars
s15,ljpme_spreader,final,1000,90.3,0.0,9.2,,0,4095.7,87.4,release 1.2 clean sign-off of fbf7970; layout t13e rebuilt; DEF equal; 24595 cells; SIGNOFF PASS under the release bars
p22a,ljpme_partition,final,1000,16.2,0.0,11.1,,0,5352.4,57.1,spare islands before the channel-mouth rule; sign-off --only hold +10.6 ps FF; 42320 cells; ECO nothing to fix
p22b,ljpme_partition,final,1000,18.6,0.0,13.8,0,0,5298.8,56.9,release 1.3 partition; 38 spare islands; ECO padded hold to 11 ps with 441 cells; 42181 cells
t14a,ljpme_spreader,final,1000,46.8,0.0,9.9,0,0,,87.6,spares; strips balanced once on the estimates; 1701 buffers at global route; 27730 cells
t14b,ljpme_spreader,final,1000,21.6,0.0,8.7,0,0,,87.6,strips balanced twice; 27791 cells
t14c,ljpme_spreader,final,1000,43.3,0.0,11.2,0,0,,87.5,setup on global routes by sizing alone; 26305 cells
t14d,ljpme_spreader,route,1000,39.4,0.0,12.6,0,0,,87.4,and slack given back for area after the tree; 25340 cells; not finished
t14e,ljpme_spreader,final,1000,39.8,0.0,11.4,0,0,,87.4,and hold padded only where it misses 5 ps; 25061 cells; flat hold -3.9 ps at FF on grid outputs
p22c,ljpme_partition,final,1000,22.9,0.0,13.6,0,0,5303.5,56.9,release 1.3 partition; ECO ties the spare flops' clocks and pads hold with 522 cells; 42262 cells; sign-off --only
t14f,ljpme_spreader,route,1000,15.7,0.0,10.2,0,0,,87.4,t14e with FF balance errors at full weight; 25298 cells; not kept
t14g,ljpme_spreader,final,1000,39.8,0.0,11.4,0,0,4131.3,87.4,t14e with 410 grid output buffers made delay cells; flat hold FF +10.2 ps; block 200.13 mW over its goal
t14h,ljpme_spreader,final,1000,5.3,0.0,12.3,0,0,4131.1,87.4,release 1.3 top over p22c; spare flops tied; setup sized in the ECO; 25034 cells; sign-off --only
s17,ljpme_partition,final,1000,22.9,0.0,13.6,,0,5303.5,56.9,release 1.3 rebuild of bd5a8bd from a fresh clone; DEF and GDS equal to s16; whole sign-off with --record; SIGNOFF PASS without the release bars
s17,ljpme_spreader,final,1000,5.3,0.0,12.3,,0,4131.1,87.4,release 1.3 rebuild of bd5a8bd from a fresh clone; DEF equal to s16; whole sign-off with --record; SIGNOFF PASS without the release bars; block 199.70 mW
s18,ljpme_partition,final,1000,22.9,0.0,13.6,,0,5303.5,56.9,release 1.3 at 01dee61 from a fresh clone; make signoff RELEASE=1; SIGNOFF PASS with the release bars; record compared
s18,ljpme_spreader,final,1000,5.3,0.0,12.3,,0,4131.1,87.4,release 1.3 at 01dee61 from a fresh clone; make signoff RELEASE=1; SIGNOFF PASS with the release bars; own checks and their faults pass
e01,ljpme_spreader_eco,final,1000,5.3,0.0,12.3,,0,4131.1,87.4,release 1.4 ECO of t14h: STATUS bits 5 and 6 on 8 spares; 24 nets rerouted; no cell changed; whole sign-off with --record; SIGNOFF PASS
s19,ljpme_spreader_eco,final,1000,5.3,0.0,12.3,,0,4131.1,87.4,release 1.4 at 0d1f0f9 from a fresh clone; make signoff RELEASE=1 rebuilds 1.3 and applies the ECO; SIGNOFF PASS at all three configurations with the release bars; own checks and faults pass
s20,ljpme_partition,final,1100,-64.2,-13870.0,13.6,,,5303.5,56.9,release 1.3 partition p22c timed at 909 ps by sign-off's timing group; 478 of 6833 endpoints miss; worst in the lanes
s20,ljpme_spreader,final,1100,-85.7,-8744.0,12.3,,,4131.1,87.4,release 1.3 top t14h timed at 909 ps; 267 of 13976 endpoints miss; worst atom_valid through five hold cells; flat -84.6 ps over 2343 endpoints
f03,ljpme_spreader,bench,1000,,,,,,,,four broken RTL copies for the STATUS reads around resets and clears (U4); each fails the bench at its read; the partial clear only in random runs 1 and 2; faults 25 of 25 caught
p23,ljpme_partition,final,1100,5.3,0.0,12.3,0,0,5733.5,58.0,synthesized at 909 ps; release 1.3 outline; repair margins 15 and 10 ps; SRAM lead 50 ps; sign-off timing +13.3 ps SS; 45385 cells over the goal
p24,ljpme_partition,final,1100,13.6,0.0,12.7,0,0,5521.2,57.2,p23 with sizing alone on the global routes and SLVT swapped back to 21%; 43535 cells
t15,ljpme_spreader,final,1100,26.9,0.0,12.8,0,0,4402.5,87.5,top over p24 synthesized at 909 ps; repair margins 15 and 10 ps kept through the area recovery; ECO hold-cell trim found nothing under 10 ps; 25331 cells; 1036 hold cells
s21,ljpme_partition,final,1100,20.0,0.0,11.5,0,0,5408.5,57.2,p24 whole sign-off ljpme_partition_1100 with --record; SIGNOFF PASS; 51.42 mW; two earlier whole runs failed on the workload's period
s21,ljpme_spreader,final,1100,27.2,0.0,12.1,0,0,4184.2,87.5,t15 whole sign-off ljpme_spreader_1100 with --record; SIGNOFF PASS; block 219.77 mW; 25 faults caught
s21,ljpme_partition,final,1000,59.0,0.0,11.5,0,0,5408.5,57.2,p24 whole sign-off ljpme_partition with --record; SIGNOFF PASS; 46.86 mW
s21,ljpme_spreader,final,1000,118.2,0.0,12.1,0,0,4184.2,87.5,t15 whole sign-off ljpme_spreader with --record; SIGNOFF PASS; block 200.30 mW; own checks pass at both grades
s22,ljpme_partition,final,1100,20.0,0.0,11.5,0,0,5408.5,57.2,release run from a fresh clone of ec85cd7; ljpme_partition_1100 SIGNOFF PASS with the release bars; record 18 of 18; 51.42 mW
s22,ljpme_partition,final,1000,59.0,0.0,11.5,0,0,5408.5,57.2,release run from a fresh clone of ec85cd7; ljpme_partition SIGNOFF PASS with the release bars; record 18 of 18; 46.86 mW
s22,ljpme_spreader,final,1100,27.2,0.0,12.1,0,0,4184.2,87.5,release run from a fresh clone of ec85cd7; ljpme_spreader_1100 SIGNOFF PASS with the release bars; faults 25 of 25; block 219.77 mW
s22,ljpme_spreader,final,1000,118.2,0.0,12.1,0,0,4184.2,87.5,release run from a fresh clone of ec85cd7; ljpme_spreader SIGNOFF PASS with the release bars; faults 25 of 25; block 200.30 mW; own checks pass at both grades; make handoff of the same commit passed
