Partition with spare cells and its ECO stage (p22)
===================================================

Release 1.3 lays 38 islands of spare cells in the partition before its timing-driven placement, reads each
mode's constraints again with its own scene alone in view once the clock tree is built and after each
extraction, and adds an ECO stage between routing and the finish stage. The RTL, the outline and the
synthesized netlist (32,285 cells) are those of release 1.2. All runs are on 4 threads.

Cause
-----

Release 1.2's partition held +11.8 ps of hold at FF in its flow and +5.1 ps at sign-off, on
``rdo_in_data[5]``. The port budgets reference the register nearest the mean clock arrival, which the
constraints pick when they are read. The flow read them once, before any wire was estimated and with
every scene in view, and so picked ``g_lane[0].u_lane.result[10]`` for every corner, while sign-off, one
corner at a time on extracted wires, picked ``u_sequencer.stage_select[2]`` at FF. Read again per scene
on the extracted wires of release 1.2's routed partition, the flow gave +5.8 ps at FF, within 0.7 ps of
sign-off. The stage reports also printed hold of the functional SS scene only.

Runs
----

p22a placed the islands before the rule that keeps an island out of a channel's mouth. Its target check
found two islands (``i31``, ``i37``) 0.4 to 0.9 um into the band below the SRAM row that the bank
channels open onto, so the channel test now widens an island by its keep-out. Routed, p22a held
+11.1 ps at FF in the flow and +10.6 ps at sign-off (``--only`` slack, clocks, constrained,
electrical, structure and placement, all passing), with 5,352.4 um² of cells. Its ECO stage found
nothing to fix.

p22b is the release layout. Its route stage repaired hold to the 10 ps margin in every scene, and the
ECO stage then padded hold to 11 ps, 0.5 ps more than p22a's gap between flow and sign-off:

::

  6_eco: before, worst setup 18.6 ps, worst hold 10.0 ps, 0 electrical violations
  6_eco: after, worst setup 18.6 ps, worst hold 13.8 ps, 0 electrical violations
  6_eco: 441 cells added, 0 resized, 865 nets rerouted

==========================  ===============  ===============  ===============
Stage, p22b                 Setup            Hold, every      Cells
                                             scene
==========================  ===============  ===============  ===============
place                       +58.1 ps         -37.8 ps         35,444
clock tree                  +21.8 ps         +10.0 ps         37,717
global route, round 2       +9.0 ps          +10.4 ps         41,726
route                       +18.6 ps         +10.0 ps         41,740
ECO                         +18.6 ps         +13.8 ps         42,181
==========================  ===============  ===============  ===============

The placement overflowed by 160 tracks (195 in release 1.2), and global routing by none.

The ECO stage on release 1.2
----------------------------

Run on a copy of release 1.2's routed partition, the stage read +5.8 ps at FF and padded it to
+15.9 ps with 542 hold cells and 1,010 nets rerouted, at an unchanged setup of +9.7 ps. A first try of
the stage timed the wires of ``extract_parasitics`` without writing and reading them back as SPEF and
read hold of -28.6 ps and setup of +58.2 ps, so the stage now reads its extraction back from SPEF, as
the route and finish stages do.

Before and after
----------------

=====================================  ==================  ==================
Figure (flow, 6_final)                 Release 1.2, p21e   Release 1.3, p22b
=====================================  ==================  ==================
placed cells, spares included          42,266              42,181 (570 spares)
standard-cell area, taps included      5,412.6 um²         5,411.5 um²
setup, func SS                         +9.7 ps             +18.6 ps
hold, every scene                      +11.8 ps            +13.8 ps
hold cells                             2,493               2,929
register skew at SS, midway            47.7 ps             38.7 ps
register skew at FF, midway            23.2 ps             22.1 ps
mean register latency at FF            132.4 ps            149.5 ps
=====================================  ==================  ==================

The 441 hold cells of the ECO stage are the cost of sign-off's 10 ps at FF. The SRAMs' gated clocks at
FF, against the aim of 30 ps before the registers' mean (149.5 ps):

=====================  =============  =============
Bank                   p21e           p22b
=====================  =============  =============
0 (high, low)          0.5, 1.1       17.7, 5.8
1                      38.4, 37.7     34.4, 28.9
2                      30.8, 30.0     36.6, 33.1
3                      -22.1, -19.0   14.4, 14.9
=====================  =============  =============

Banks 0 and 3 still come later than their aim, but none now comes after the registers' mean.

p22c
----

Sign-off showed that the spare flops on their leaves drew about 0.1 mW of clock power in each partition
(run record s16). The ECO stage of p22c ties their clocks low and routes the 52 changed nets again, then
pads hold as in p22b, with 522 hold cells this time: 42,262 placed cells, setup +22.9 ps at SS and hold
+13.6 ps at FF at sign-off, 46.74 mW. p22c is the release layout.

Not done
--------

The ECO stage has only seen hold to fix; no slew or capacitance violation was left at either level to
try its repair of those. The 66 control registers that the placer puts inside the bank channels are up
to about 90 um from the nearest spare, since no island may stand in a channel.
