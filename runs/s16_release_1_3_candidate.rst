Sign-off of the release 1.3 candidate (s16)
===========================================

The candidate is the partition of run record p22 and the top of run record t14, with spare cells at both
levels and the ECO stage in each flow. Its sign-off ran in three steps, each of which changed the
candidate.

Partition, spare flops on their clock leaves
--------------------------------------------

The whole sign-off of p22b passed, with the 1.3 goals and ``--record``::

  SIGNOFF PASS ljpme_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It read setup +22.8 ps at SS, hold +13.6 ps at FF (``rdo_in_data`` and the SRAM inputs no longer bind), 42,181
placed cells, 5,298.8 um² and 46.82 mW. The structure, equivalence and rtl checks passed with the spares in
the netlist, and so did the target check in CI. The check ``timed_endpoints`` stayed at 18,122, since the
spare flops' data inputs are tied.

On a copy of the routed partition with the 38 spare flops' clocks moved from their leaves to the islands'
tie nets, ``--only clocks,constrained,structure`` passed too, so sign-off left the choice to the design.

Top, and the block's power
--------------------------

The top of t14e, with its grid output buffers made delay cells by the ECO stage, passed every timing and
layout check that ran (``--only``, 15 checks), but not the goals::

  fail power_mw: 200.13 (at most 200)

Against release 1.2 the block drew 0.61 mW more. In each partition the clock power rose from 0.974 to
1.089 mW and the sequential power from 1.369 to 1.422 mW, and at the top the clock power from 1.566 to
1.682 mW: the spare flops on their leaves and the leaves that the tree builder placed for them. The ECO
stage of each level now ties the spare flops' clocks low and routes the changed leaves again. The leaves
stay beside the islands for a later fix. This changed the partition (p22c) and, through its views, the
top, whose setup at SS then fell to +1.9 ps in the flow and to -1.2 ps in the flat block, on
``atom_valid`` through three hold buffers. The top's ECO stage now frees the cells of paths under a 10 ps
setup margin for sizing, which gave +9.5 ps in the flow with 7 cells resized and +6.4 ps flat (t14h).

Candidate figures
-----------------

Both levels ran again with ``--only`` 15 timing, layout, power and goal checks, all passing but the goals.
The top's run left out the ``levels`` check, since p22c had no whole run of its own yet, and without it the
power check counted the top's own cells alone (12.76 mW), so neither its power nor its goals stand and its
``--record`` was not kept. The record figures are renewed by the clean sign-off of run record s17 instead,
with ``--record`` added to its flags.

=====================================  ======================  ======================
Figure                                 Partition, p22c         Top, t14h
=====================================  ======================  ======================
setup at SS, sign-off                  +22.9 ps                +5.3 ps
hold at FF, sign-off                   +13.6 ps                +12.3 ps
placed cells (goal)                    42,262 (42,920)         25,034 (25,090)
cell area (goal)                       5,303.5 um² (5,373.7)   4,131.1 um² (4,146.8)
power on the workload (goal)           46.74 mW (47.0)         see below
static drop                            0.55%                   0.66%
=====================================  ======================  ======================

The partition's static drop rose from 0.28% in release 1.2 to 0.55%, at a cluster of clock buffers under
the middle of the SRAM row (``clkbuf_0_core_clk`` and the SRAM gates' buffers at about (97, 64.5) um),
within its 1.0% limit.

The own flat checks on p22c and t14h passed at SS and FF in both modes: setup +6.4 ps at SS on
``atom_valid``, hold +10.4 ps at FF on the grid outputs, flat skew 48.8 ps at SS and 48.4 ps at FF, and the
neighbor hold of every boundary (west strip to partitions +61.9 ps at FF, partitions to the east strip
+88.7 ps at FF).

Not done
--------

DRC, LVS, the bench, coverage, mutants, gate-level simulation, equivalence and the rtl check ran on p22b in
the first step and not again on p22c and t14h; they run in the clean sign-off of run record s17.
