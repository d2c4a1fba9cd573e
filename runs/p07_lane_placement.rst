Lane placement (p04 to p07)
===========================

After p02 the global route of the placed partition overflowed by about 3,000 tracks, mostly
horizontal, in the middle of the band below the SRAM row and at the mouths of the channels of banks 1
and 2. Both lanes sat in the middle of the band (lane 0 at x = 96 um, lane 1 at x = 102 um), although
lane 0 feeds banks 0 and 1 in the west half and lane 1 feeds banks 2 and 3 in the east half. Bank 0's
registers were pulled out of their channel towards them.

Two causes were found. Synthesis optimised across module borders, so the two lanes shared logic:
994 nets joined cells of lane 0 to cells of lane 1, and a third of the cells belonged to no module.
And the sequencer, which feeds both lanes, held them together.

Placement regions for the lanes (p04, p06) made it worse. The placer keeps every other cell out of a
region, so the bank and readout logic was packed into the channels, and the lanes still hugged the
line between their regions. Both were rejected.

Synthesis now keeps every module apart. The lanes share no logic, and placement puts lane 0 under
banks 0 and 1 (median x = 82 um) and lane 1 under banks 2 and 3 (median x = 123 um), with each bank's
logic in its own channel.

====  ===================================  ========  ===========  ==========  ==========
Run   Setting                              WNS ps    TNS ps       Overflow    Cells
====  ===================================  ========  ===========  ==========  ==========
p05   modules grouped across borders       -11.2     -21.9        1,322       36,156
p04   lane regions, full band              -197.8    -172,083.3   127,919     37,753
p06   lane regions below a 20 um strip     -109.3    -1,653.2     47,264      36,201
p07   modules kept apart                   -20.4     -3,254.6     553         36,005
====  ===================================  ========  ===========  ==========  ==========

Keeping modules apart costs 7% more cells at synthesis (33,026 against 30,822) and 1.3% more area.
The worst paths of p07 start at ``scan_en``, whose constraint leaves 270 ps after its 700 ps input
delay to reach every scan flop's SE pin (74 ps of setup). Without them the worst path is -18.8 ps,
from ``u_sequencer.high_coef[73]`` to ``g_lane[0].u_lane.result[180]``, a 12 x 48 product and its
rounding in one stage. Detailed routing of this placement has not been tried yet.
