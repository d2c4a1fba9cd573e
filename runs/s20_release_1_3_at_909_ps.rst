Release 1.3's layouts timed at 909 ps (s20)
===========================================

Before any 1.1 GHz layout was built, release 1.3's routed partition (p22c) and top (t14h) were timed at a
core period of 909 ps with the 1.1 GHz configurations, to find which paths fail and by how much (design
review, finding V1). Sign-off ran its timing group alone on each level (``signoff run
signoff/ljpme_partition_1100.toml --only timing`` and the same for the top, each with its own ``--out``), and
the own flat timing (``make own-flat own-clocks OWN_GRADE_MHZ=1100``) read both levels with their extracted
parasitics. ``make failing-classes OWN_GRADE_MHZ=1100`` then sorted every failing setup endpoint of the flat
design at SS by class. The constraints were those of commit ``26103de`` (the partition's port budgets as
shares of the period, the top's in ns).

::

  partition  FAIL slack  setup/func/SS: -0.064206 ns, u_sequencer.high_coef[2] to g_lane[0].u_lane.result[25];
                         478 of 6833 endpoints miss, by 13.87 ns in all
  top        FAIL slack  setup/func/SS: -0.085673 ns, atom_valid to u_atom_fifo.head_fractions[29];
                         267 of 13976 endpoints miss, by 8.744 ns in all
             FAIL slack  min_period/func/SS: -0.072359 ns, u_part_ne/core_clk (the partition's view)
  flat       every path, setup -84.6 ps SS, 2,343 endpoints, -80,741 ps in all; hold +33.9 ps SS, +10.4 ps FF

Every other timing item passed at both levels, hold at FF included, since hold does not depend on the
period. The partition's port paths met their 909 ps budgets (500 ps input delay, 455 ps output delay), and
the neighbour paths of the flat design met setup at SS with 52.2 ps or more.

Failing paths by class
----------------------

The counts are failing endpoints of the flat design at SS in the functional mode. A partition class is
counted in all four copies and in ``u_part_sw`` alone.

==============================================  =========  ==========  ==========
Class                                           Endpoints  One copy    Worst ps
==============================================  =========  ==========  ==========
top, west inputs (``atom_valid``)               166                    -84.6
top, weight generator (``u_weights_*``)         76                     -76.9
partition, lane stages from the sequencer       1,296      324         -72.3
top, east input ``grid_ready`` to entry gates   13                     -64.7
partition, lane stages inside the lane          652        163         -62.9
top, core registers to the coefficient table    38                     -48.6
partition, bank to readout                      12         3           -39.3
partition, SRAM read data to readout            5          1           -30.2
partition, bank add from SRAM read data         76         19          -18.2
top, east outputs (``grid_spread_done``)        1                      -11.7
partition, forwarding select to the bank sum    8          2           -8.1
top, strips to partitions and back              0                      +52.2
top, AXI4-Lite slave and crossings              0                      +2.0
==============================================  =========  ==========  ==========

Diagnosis
---------

The partition's worst paths are not the bank add, as earlier records expected, but the lanes: the last
stage's 12 x 48 product from the sequencer's coefficient register into ``result`` (-72.3 ps) and the weight
products between the lane's first two stages (-62.9 ps). The bank add from SRAM read data misses by only
18.2 ps with the SRAMs clocked 30 ps ahead, and the bank and SRAM paths into the readout by up to 39.3 ps.
Release 1.3 synthesized the partition for 1 ns, so the lanes carry the cell mix of that period: 17.3% SLVT
in synthesis and 8.3% after the layout, a third of the cap.

At the top the worst path runs from ``atom_valid`` to the atom FIFO's show-ahead register. Of its 431 ps
inside the top, 240 ps are five hold cells (two ``BUFx2`` on the input's trunk, an ``HB3xp67`` and a
``BUFx2`` behind the write enable, and one at the flop), placed at the clock tree stage against the FIFO
flops whose clock arrives up to 70 ps after the mean that the input budget counts from. At FF the paths
through those cells keep 50 to 63 ps of hold slack on the routed layout, so most of that delay was padded
on estimated wires and is not needed. The weight generator's squares and the entry gates' enable from
``grid_ready`` are logic that release 1.3 synthesized for 1 ns.

Fixes taken into the first 909 ps layouts
-----------------------------------------

- Synthesis of both levels at 909 ps (the constraints' grade). The partition synthesized to 33,709 cells
  with 20.4% SLVT (release 1.3: 32,285 and 17.3%), its worst estimated path the lane's last stage at
  +5.6 ps; the top to 19,965 cells with 1.4% SLVT, its worst estimate +0.7 ps.
- The partition keeps release 1.3's outline. Sized from 53% utilization, the larger netlist gave a die of
  30,252 um², over the limit of 30,240 um².
- Repair to a margin (15 ps at placement, 10 ps after the clock tree at the partition; 15 ps after the tree
  and 10 ps on the global routes at the top), and the top's recovery of area keeps that margin.
- The partition's SRAMs clocked 50 ps ahead of its registers in place of 30 ps, for the bank add and the
  read data into the readout.

Not run here: the hold cells' removal from the west input path, the weight generator's placement, and any
change of the lanes' pipeline (design review, finding V3).
