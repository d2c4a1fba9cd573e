Timing repair at placement (p01, p02)
=====================================

The first placement of the partition missed setup by 64 ps. The failing paths were the lane's
multiplier stages, for example::

  Startpoint: g_lane[0].u_lane.stage2_weight_z[2]
  Endpoint: g_lane[0].u_lane.stage3_weight[47]
  _61558_/Y (XNOR2x2_ASAP7_75t_SL)   fanout 32   64.2 ps
  slack (VIOLATED)                                -64.2

The path had about 30 ps of wire. The rest was logic, with a Booth select driving 32 loads, which
placement alone does not size. ``repair_timing -setup`` now follows ``repair_design`` in the placement
stage, before detailed placement.

========  =======  ===========  ==============  ============
Run       WNS ps   TNS ps       Cell area um2   SLVT share
========  =======  ===========  ==============  ============
p01       -64.2    -9,875.6     not kept        12.6%
p02       -10.3    -26.8        5,018.1         16.5%
========  =======  ===========  ==============  ============

Repair rebuilt 290 cones of logic. The equivalence check of the placed netlist still passed in
about ten seconds, so pin swapping and rebuilding stay allowed. Both runs used an RTL that changed
later, so their figures do not compare with later runs.
