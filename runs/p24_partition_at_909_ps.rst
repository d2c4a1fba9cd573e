Partition closed at 909 ps (p23, p24)
=====================================

Run record s20 put the partition's failing paths at 909 ps in its lanes (-72.3 ps from the sequencer's
coefficient register into the last stage's product, -62.9 ps between the lane's first two stages), with the
bank add from SRAM read data at -18.2 ps and the paths into the readout at up to -39.3 ps. Both runs build the
partition from a netlist synthesized at 909 ps, at release 1.3's outline, on eight threads.

p23: synthesis, margins and the SRAMs' lead
-------------------------------------------

Synthesis at 909 ps gave 33,709 cells with 20.4% SLVT (release 1.3: 32,285 and 17.3%), its worst estimated
path the lane's last stage at +5.6 ps. Sized from 53% utilization as before, that netlist would have made a
die of 197.96 x 152.82 um (30,252 um²), over the limit of 30,240 um², so the floorplan now keeps release 1.3's
core of 194.99 x 150.12 um, which the netlist fills to 53.4%. Repair aimed 15 ps past zero at placement and
10 ps after the clock tree, and the SRAMs were hung 50 ps ahead of the registers in place of 30 ps.

The partition met 909 ps: +5.3 ps at SS in the flow, and the sign-off command's timing group alone read setup
+13.3 ps at SS and hold +12.1 ps at FF (``--only timing``). But it took 45,385 cells and 5,620.8 um² of standard cells (5,733.5 um² in the
flow's figure, which counts the tap cells too), over the goals of 44,375 cells and 5,568.7 um². ``make cell-causes-partition`` put the excess in repair: 8,311 repair
buffers and 227 um² of upsized cells, against 6,799 and 111 um² in release 1.3. Most of both came from the
repair rounds on the global routes, which added 5,206 cells (release 1.3: 4,009) while SLVT was barred there,
so that every SLVT cell that a round touched became a larger LVT or RVT cell and the share fell from 27.7% to
12.0%.

p24: sizing alone, then SLVT swapped back by slack
--------------------------------------------------

Three repairs of p23's global routes were tried from its clock tree database. Areas in this record are the
flow's, tap cells included; sign-off's cell area leaves them out and reads about 113 um² less.

====================================================  =======  ========  ===========  =======
Repair on the global routes                           WNS ps   Cells     Area um²     SLVT
====================================================  =======  ========  ===========  =======
p23: buffering and sizing, SLVT barred                -29.6    45,376    5,732.9      12.0%
sizing alone, SLVT barred                             -22.7    44,123    5,622.7      13.2%
sizing alone, SLVT barred, then power recovery        -13.4    44,123    5,622.7      13.2%
sizing alone, SLVT free                               -28.6    43,523    5,520.4      31.0%
p24: sizing alone, SLVT free, then ``relax_slvt``     -24.9    43,523    5,520.4      21.0%
====================================================  =======  ========  ===========  =======

Power recovery changed no cell. With SLVT free the sizing swaps thresholds, which costs no area, in place of
upsizing, but leaves 31% SLVT. ``relax_slvt`` (``flow/common/repair.tcl``) then swaps SLVT cells to their LVT
twins, most slack first in batches of 200 that are timed again each time, down to 21% of the cells; it swapped
4,318 cells and the worst slack did not move. It runs again after the repair on extracted wires (4 cells).

==========================  =================  =================
Figure at 909 ps            p23                p24
==========================  =================  =================
setup at SS, flow           +5.3 ps            +13.6 ps
hold at FF, flow            +12.3 ps           +12.7 ps
placed cells                45,385             43,535
standard-cell area          5,733.5 um²        5,521.2 um²
SLVT share                  12.0%              21.1%
hold cells                  3,009, 3.5%        3,018, 3.6%
==========================  =================  =================

p24's clock tree stage equals p23's (the same WNS, cells and hold cells), since only the route stage changed.
The sign-off figures of p24 are in run record s21. Not tried: lower repair margins (a trial with 5 ps at
placement and after the tree reached the tree with +6.0 ps and 39,320 cells, and was not routed), and any
change of the lanes' pipeline.
