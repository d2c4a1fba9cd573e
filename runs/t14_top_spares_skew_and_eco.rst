Top with spare cells, strips balanced at SS and its ECO stage (t14)
===================================================================

Release 1.3 lays 26 islands of spare cells in the top's strips, balances the strips' clock trees again,
and adds the ECO stage. The top is placed over the partition of run p22b, on 8 threads, from the
synthesized netlist of release 1.2 (20,070 cells).

Skew
----

Release 1.2's flat skew at SS was 99.1 ps of its 100 ps limit, because the east strip's registers came
47 ps after the partitions' mean at SS. The clock stage had read each strip's gap to the partitions on
global routes and measured its delay chain on the placement estimates. On global routes the east
strip's tree read 40 ps faster than once routed, while the estimates came within 11 ps, so the chain
was 40 ps too long. The east strip's gated tree, 12 ps short in sum at both corners, also took a whole
buffer of 59 ps.

The clock stage now reads gaps and chains on the placement estimates alone, adds a buffer or takes one
out only while the error at SS plus half the error at FF falls, and balances a second time once the
chains are in. The chains load the H-tree's feed less than the strips' roots did, which made the
partitions 12 ps earlier at SS than the first reading::

  clock: the gaps clock_tap_east 144.8 and 82.4 ps, clock_tap_east_gates 14.0 and 24.7 ps, clock_tap_west 114.0 and 64.1 ps
  clock: the gaps clock_tap_east 7.6 and 8.9 ps, clock_tap_east_gates -28.5 and 0.2 ps, clock_tap_west 7.5 and 6.1 ps
  clock: 0 delay buffers added and 1 taken out in front of clock_tap_east_gates_buffer/A, -38.7 ps at ss and -20.8 ps at ff

Cells
-----

With the strips on the partitions' mean, the repairs had less setup slack to trade for area, and the
first layouts placed far more cells than release 1.2 (24,595) and the 1.3 goal (25,090):

Figures are those of the finish stage, or of the route stage for t14d and t14f, whose ECO and finish were not
run.

======  ===================================================================  ===========  =========  ========
Run     Change                                                               Setup, flow  Hold       Cells
======  ===================================================================  ===========  =========  ========
t14a    spares, strips balanced once on the estimates, partition of p22b's   +46.8 ps     1,122      27,730
        route stage
t14b    strips balanced twice, add or take out                               +21.6 ps     1,151      27,791
t14c    setup on global routes by sizing alone                               +43.3 ps     1,188      26,305
t14d    and slack given back for area after the clock tree                   +39.4 ps     1,069      25,340
t14e    and hold on global routes padded only where it misses 5 ps           +39.8 ps     789        25,061
t14f    t14e with FF errors at full weight in the balance                    +15.7 ps     n/a        25,298
t14g    t14e with the grid outputs' port buffers made delay cells (ECO)      +39.8 ps     789        25,061
t14h    t14g over the partition p22c, spare flops tied, setup sized (ECO)    +9.5 ps      803        25,034
======  ===================================================================  ===========  =========  ========

In t14a and t14b the setup repair on global routes sized the paths from -15 to +41 ps and then added
1,700 buffers on slew and wire length (``load_slew``, ``max_length``), most of them on the coefficient
table's read data in the west strip and in the east strip, and gave 26 ps back. A trial without the
per-corner port budgets added 1,730, so the budgets were not the cause; sizing alone added 29 hold
buffers and left +43 ps. After the clock tree the setup repair started at +18 ps, where release 1.2's
started at +48 ps and took out 969 placement buffers, and it took out none; ``repair_timing
-recover_power 50`` took out 672 and left +9.8 ps (100 took out the same). Padding the hold ends that met
the 5 ps margin, for coupling, took 280 more hold cells on global routes than padding only those that
missed it. Padding only the missed ends at the clock tree stage as well gave 25,103 cells and was not
kept. Trials t14c to t14e other than the kept steps ran from t14b's databases, and t14e was then built
by make from the place stage on.

The ECO stage of t14e found nothing to fix, but the own flat check read hold at FF of -3.9 ps on the grid
outputs (``u_collector.grid_data[160]`` to ``grid_data[160]``), which the top alone read at +25.9 ps. The flat
block times these outputs against the mean arrival of every register, the partitions' included, which at FF
comes later than the top's own and shares less of the clock path. t14f counted the balance errors at FF at
full weight, which kept the east gated tree's buffer and lifted those outputs, but placed 25,298 cells, over
the goal. t14g kept t14e and made the ECO stage turn the grid outputs' ``BUFx2`` port buffers with hold under
40 ps at FF into ``HB2xp67`` delay cells of the same footprint (410 of them): flat hold at FF +10.2 ps, no
cell added.

t14h is the release layout. Over the partition p22c, whose views changed with its tied spare flops, the top's
routed setup came to +1.9 ps on ``atom_valid`` (-1.2 ps flat). The ECO stage ties the top's spare flops,
delays 421 grid output buffers, and now frees the cells of the paths under 10 ps of setup for sizing::

  6_eco: spare flop clocks tied low, 43 nets routed again
  6_eco: 421 grid output buffers made delay cells
  6_eco: before, worst setup 1.9 ps, worst hold 10.9 ps, 0 electrical violations
  6_eco: after, worst setup 9.5 ps, worst hold 13.0 ps, 0 electrical violations
  6_eco: 22 cells added, 7 resized, 64 nets rerouted

Before and after
----------------

=========================================  ==================  ==================
Figure                                     Release 1.2, t13e   Release 1.3, t14h
=========================================  ==================  ==================
placed cells, spares included              24,595              25,034 (390 spares)
setup at SS, sign-off                      +90.3 ps            +5.3 ps
hold at FF, sign-off                       +9.2 ps             +12.3 ps
hold cells                                 800                 803
flat skew at SS, own check                 99.1 ps             48.8 ps
flat skew at FF, own check                 35.9 ps             48.4 ps
flat setup at SS, own check                +9.7 ps             +6.4 ps
flat hold at FF, own check                 +8.2 ps             +10.4 ps
=========================================  ==================  ==================

Sign-off figures of t14h are those of run record s16's ``--only`` run; the flat figures are the own checks on
p22c and t14h.

The east strip now comes about 20 ps before the partitions at FF, where skew has room, to sit on them at
SS. The top's setup at SS fell from +90.3 to +5.3 ps at sign-off, because the strips no longer come late for
the readout into the east strip, the repairs gave slack back for area, and the worst path from
``atom_valid`` carries three hold buffers.

Not done
--------

The cause of the 1,700 buffers of the setup repair with buffering free was not found beyond where they
stand. The trials that ran outside make (t14c, t14d and t14f's steps, the variants at 4 threads) are not
repeatable from a commit. The hold buffers on ``atom_valid``, which now bound the top's setup, were not
taken out.
