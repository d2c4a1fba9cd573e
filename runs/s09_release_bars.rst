Outline goals and release bars on p19 and t11 (s09)
===================================================

The specification's limits now hold the outline of the RTL freeze: the partition's die area at most
30,240 um² with a width over height from 1.25 to 1.35, and the top's die area at most 148,440 um². Both
levels were signed off again on the layouts of runs p19 and t11, with the release bars
(``signoff run signoff/NAME.toml --release -j 8``, partition first), at commit ``0a00770``.

Verdicts
--------

The first partition run failed only its record check, since the new goal's figure had no row yet::

  PASS  goals        3 of 3 items passed, 0 s
  FAIL  record       16 of 17 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
  SIGNOFF FAIL ljpme_partition (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/ljpme_partition.toml --only placement,goals --record`` then wrote the figure
(``die_aspect`` 1.2947) to ``runs/signoff.csv``. The top::

  PASS  drc          3 of 3 items passed, 1925 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail ljpme_partition: /var/cache/ljpme-build/so_rel_part/report.json says FAIL
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       5 of 5 items passed, 161 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL ljpme_spreader (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

The top's levels check reads the latest sign-off report of the partition, which was the failed run above,
so it failed with it. Every other check of the top passed in 34 min 50 s.

Every other check of the partition passed in 15 min 40 s. The clean run s10 repeats both levels with the
release bars from a fresh clone, the partition first with its record row in place.

=========================  ================  ==================  ============
Goal                       Limit             Measured            Level
=========================  ================  ==================  ============
``die_area_um2``           at most 30,240    30,236.4            partition
``die_aspect``             1.25 to 1.35      1.2947              partition
``die_area_um2``           at most 148,440   148,431.0           top
=========================  ================  ==================  ============

The release bars opened nothing beyond the missing record row: ``signoff/pending`` is empty, so no item
is open, and neither level has an extra bench.

What the passes rest on
-----------------------

The checks pass with these notes, the same in runs s08 and s09:

- DRC ran the flow's deck on a sample of windows of 10 um: 64 of the partition's 320 and 311 of the
  top's 1,551. The other windows were not checked. In them, 21,199 markers (partition) and 367,863
  (top) lie in rules that stock blocks break too, which sign-off does not judge.
- LVS holds each cell's layout to its library's and traces the GDS's metal and vias to every pin,
  supplies included. The kit has no LVS deck, so no device is extracted. At the top the partition is
  traced to its pins and not checked inside.
- The rtl check proves the partition's netlist against the RTL except for 704 of its 10,606 compare
  points, the lanes' product registers (``g_lane[*].u_lane.result``), which rest on 64 random runs of
  20,000 cycles with no difference. The top's proof is complete.
- Antenna is not applicable at either level, because the kit has no antenna rules.
- Timing through the SRAMs rests on their typical-only views, derated by 10% at SS and FF, and every
  power and drop figure on the specification's per-macro SRAM power (4 mW and 1.5 mW at full activity).
  Sign-off marks both as estimates.
- Sign-off times the top with the partition's Liberty views, not flat. ``make own-flat`` times the
  top flat with both levels' SPEF beside it.

Neighbor hold, flat
-------------------

``make own-flat`` on t11 with p19 (commit ``df61c19``) now reports the neighbor paths in four groups,
with the worst path of each on pass too, and counts clock gate enables as endpoints. The worst readout
hold ends at the east partition's forward clock gate enable, which the register-only groups had missed.
The shift mode gives the same hold slack and endpoint as the functional mode.

======================================  =========  =========  ==================================================
Group                                   Hold, SS   Hold, FF   Worst hold endpoint at FF
======================================  =========  =========  ==================================================
west strip to partitions                +220.5 ps  +107.3 ps  ``u_part_nw/u_broadcast.weight[138]``
west to east partitions, broadcast      +381.8 ps  +201.5 ps  ``u_part_ne/u_broadcast.coef[42]``
west to east partitions, readout        +273.0 ps  +122.3 ps  enable of ``u_part_ne/u_readout.u_forward_gate``
partitions to east strip                +114.8 ps  +48.3 ps   ``u_collector.g_entry[6].value[439]``
======================================  =========  =========  ==================================================

Setup on the same groups is at least 148.4 ps at SS.

Thin margins
------------

``make margins`` reads both margins in the routed partition at SS and FF in both modes, and the same
scan input in the flat top (``scripts/report_thin_margins.tcl``, a report and not a check). Its figures
come from the flow's extraction. The path lines below are sign-off's, read by the same script on
sign-off's export and extraction of p19 (run s08).

Hold on ``scan_in[3]`` at FF, +0.08 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both partition modes give ``scan_in[*]`` an input minimum of -40 ps against the register nearest the
partition's mean clock arrival, so that the receiving partition carries the skew between H-tree leaves
(the specification, section Hold at the partition boundaries). The path is the port buffer, six hold
cells and short wires to the first flop of chain 3, ``g_lane[0].u_lane.stage4_top[68]``, 40.3 um from
the port, clocked by the leaf ``clkbuf_leaf_0_g_lane_0__u_lane__00450_`` behind the lane gate
``g_lane[0].u_lane.g_gate[3]``::

         21.81    3.84  135.90 ^ g_lane[1].u_lane.stage2_weight_xy[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                -40.00   95.90 v input external delay
  1.22    7.24    1.11   97.01 v scan_in[3] (in)
  4.60    7.66   10.08  107.09 v input9621/Y (BUFx6f_ASAP7_75t_L)
  ...     six hold cells, 67.36 ps
          8.46    0.05  176.99 v g_lane[0].u_lane.stage4_top[68]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
 33.23   20.52   19.24  155.37 ^ clkbuf_leaf_0_g_lane_0__u_lane__00450_/Y (BUFx16f_ASAP7_75t_L)
         23.43    4.23  159.60 ^ g_lane[0].u_lane.stage4_top[68]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                  8.00  167.60   clock uncertainty
                  9.31  176.91   library hold time
                          0.08   slack (MET)

The check asks 23.70 + 40 + 8.00 + 9.31 = 81.01 ps from the input edge to SI, and the path has 81.09 ps.
Of the 23.70 ps between the early reference and the late capture clock, 1.4 ps is skew and the rest
the 5% derates; with the derates at 1.0 the slack is +19.1 ps. The same path has +60.3 ps of hold and
+31.6 ps of setup at SS, so it sits at the bottom of a window about 16 ps wide at FF. The flow's own
final report, which took another reference register, read it at -1.6 ps: its hold repair on extracted
wires stopped short of its 10 ps margin ("Unable to repair all hold checks within margin"), which was
not followed up.

In the flat top the same pin is driven from a top scan port through one or two buffers, and the top's
input minimum is 0, so it keeps far more:

=============  ===============  ===========  ===========  ===========  ===========
Partition      Top port         Hold FF      Hold FF      Hold SS      Hold SS
                                shift        func         shift        func
=============  ===============  ===========  ===========  ===========  ===========
``u_part_ne``  ``scan_in[31]``  +96.2 ps     +96.4 ps     +198.4 ps    +197.6 ps
``u_part_nw``  ``scan_in[15]``  +93.6 ps     +93.8 ps     +189.0 ps    +188.2 ps
``u_part_se``  ``scan_in[23]``  +77.8 ps     +78.0 ps     +172.2 ps    +171.4 ps
``u_part_sw``  ``scan_in[7]``   +71.7 ps     +71.9 ps     +159.9 ps    +159.2 ps
=============  ===============  ===========  ===========  ===========  ===========

The thin figure belongs to the partition's budget, not to the assembled block. Almost any later change
of the partition would break it: a rebuilt clock tree, which moves the reference register (it moved
2.6 ps between the flow's final session and sign-off), the first flop on a later leaf or nearer the
port, one hold cell fewer or a faster one (the smallest gives 8.9 ps), or an input minimum below
-40.08 ps.

Port skew, 28.2 ps against 50 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's bar for port skew is 50 ps at the 1.0 ns period (``port_skew/func/SS/core_clk: 0.028178 ns
(at most 0.05)``), not the 30 ps that run record s02 and the README gave until now. The latest port
registers, 48 of them more than 20 ps late, all hang on one leaf, ``clkbuf_leaf_6_u_broadcast__0293_``,
behind the broadcast field gate, 12 to 29 um from the clock pin. The earliest stand 107 um from it, so
distance from the pin does not set the spread. The broadcast gate stands 58 um west of the latest
registers, and its subtree root drives one 121 um net to seven leaves, which gives the far leaf a 65 ps
input slew at SS against 24 ps for the readout leaf. The gate outputs arrive within 2 ps of each other:
the 49 ps between the latest and the earliest register comes from the stages below the gates.

===========  ============  =================================  ==========================================
Corner       Mean          Latest port register               Earliest port register
===========  ============  =================================  ==========================================
SS           256.6 ps      +28.2 ps ``u_broadcast.coef[0]``   -16.9 ps ``u_readout.forward_data[69]``
FF           147.2 ps      +20.6 ps ``u_broadcast.coef[0]``   -11.0 ps ``u_readout.own_sat[4]``
===========  ============  =================================  ==========================================

A slower broadcast subtree would break it first: more registers on that leaf, the broadcast registers
further from their gate, or a weaker root driver on the same single net.

Not run
-------

The TT corner of the margins report, and why the flow's last hold repair stopped short of its margin.
