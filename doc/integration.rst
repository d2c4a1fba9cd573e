=================
Integration notes
=================

``ljpme_spreader`` is one hardened block of the chip, about 462 x 321 um in
ASAP7, with four copies of ``ljpme_partition`` inside it. You place it with the coordinate streamer on its west side, the FFT
block on its east side and the AXI4-Lite fabric and the clock source on its north
side. This note gives what you need to connect, constrain and run it. The ports
and registers are specified in the Interface document.


Clocks
======

============= ========== ========== ========================================================
Clock         1.0 GHz    1.1 GHz    Source and relation
============= ========== ========== ========================================================
``core_clk``  1,000 ps   909 ps     at 1.0 GHz, the DFI clock of the DDR5-4000 controllers
                                    at 1:2
``axi_clk``   2,000 ps   1,818 ps   synchronous to ``core_clk``, rising edges on every other
                                    ``core_clk`` rising edge
============= ========== ========== ========================================================

The block comes in two speed grades, 1.0 GHz and 1.1 GHz, from one GDS. Its
layout is closed at 1.1 GHz and signed off at both grades, so you choose the grade
by the clock that you deliver and the constraints that you time it with (section
Hand-off views).

Deliver both clocks from one source with their rising edges aligned at the
block's pins, because the crossings between them are timed as single-cycle paths
and carry no synchronizer. Inside the block, ``core_clk`` enters on the north
edge and feeds an H-tree to the four partitions, and the ``axi_clk`` tree is
balanced to the west strip's ``core_clk`` flops. The insertion delay from either
clock pin to any flop is held to 595 ps at the slow corner.

In scan shift both clock ports run at 10 ns from the tester. The shift mode times
``scan_en`` itself at that rate, so its transitions into and out of shift must
settle within a test cycle (2.0 ns input budget). In the functional mode
``scan_en`` must be held at 0.


Resets
======

Both resets are synchronous to their own clock and active low.

=============== ======================= ======================================================
Reset           Minimum length          After it is released
=============== ======================= ======================================================
``core_rst_n``  8 ``core_clk`` cycles   ports closed until the 260th ``core_clk`` edge, while
                                        the partitions clear their banks
``axi_rst_n``   4 ``axi_clk`` cycles    AXI ready outputs rise after the third ``axi_clk``
                                        edge
=============== ======================= ======================================================

You may assert either reset alone or both, in any order and at any time. A core
reset loses the frame in progress and clears the status registers, and keeps the
coefficient table and the AXI-side registers. An AXI reset clears the AXI-side
registers and the armed frame length, and lets the frame in progress finish.
The specification (section Resets) gives each effect cycle by cycle.


Port budgets
============

The block's budgets at its ports are the specification's limits, and they are the
same in ns at both grades. Delays are counted from the mean clock arrival inside the
block. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.

================================ =========== ============== =============== ===============
Ports                            Clock       Input max      Output max      Min (in, out)
================================ =========== ============== =============== ===============
``atom_*``, ``core_rst_n``       core_clk    450 ps         450 ps          0, 0
``grid_*``                       core_clk    400 ps         400 ps          0, 0
``axi_*``, ``axi_rst_n``         axi_clk     1.0 ns         1.0 ns          0, 0
``scan_*`` (functional mode)     core_clk    450 ps         450 ps          0, 0
every port in shift mode         10 ns       2.0 ns         2.0 ns          0, 0
================================ =========== ============== =============== ===============

Every output is driven straight from a register and every input goes to a
register near its pin. Place the west ports on the west edge, the east ports on
the east edge, AXI4-Lite and ``core_clk`` on the north edge and scan on the south
edge.

The partitions inside have budgets of their own, given under Partition port
budgets below.


Driving a frame
===============

1. After reset, wait until bit 4 of ``STATUS`` reads 0 (the bank clear is over).
2. Load the coefficients of each atom type you use: write ``TABLE_INDEX``,
   ``TABLE_DATA0`` to ``TABLE_DATA3``, then ``TABLE_CMD`` = 1, and wait for its
   B response.
3. Arm the frame: write its atom count to ``FRAME_ATOMS``.
4. Send exactly that many records on the west port. ``atom_ready`` stays low at
   the frame boundary until the frame is armed.
5. Wait for the ``grid_spread_done`` pulse and take the 2,048 beats on the east
   port. The beats are already cleared inside the block.
6. Read ``SAT_FLAGS`` and ``RANGE_ERRORS`` and clear them by writing ones.

Bits 5 and 6 of ``STATUS`` summarize the two registers of step 6, so a driver that
polls ``STATUS`` at the end of a frame learns from the same read whether it needs
them. ``SAT_FLAGS`` and ``RANGE_ERRORS`` still tell which grid saturated and how
many atoms were out of range.

The flags, and ``STATUS`` bits 5 and 6, gather every atom since they were last
cleared. A frame whose records already wait in the FIFO is checked and spread
from the previous frame's last READ packet on, before that frame's last beat, so
to charge the flags to one frame, read and clear them after its last beat and
before you arm the next frame.

Arm the next frame once bit 1 of ``STATUS`` (armed) reads 0 again, which is as soon
as the frame's first atom has been accepted. Its records then wait in the atom
FIFO while the previous grid is read out. At 8 cycles an atom, a frame of n atoms
takes about 8 n cycles to spread, and, when its last atom is accepted with the
atom FIFO empty and no readout under way, at most 32 cycles to spread-done after
it, and 2,048 cycles to read out with ``grid_ready`` held high.


Clock tree
==========

``core_clk`` enters on M7 at the north edge and runs to the H-tree root buffer at
the crossing of the channels. The H-tree is drawn by ``flow/ljpme_spreader/htree.tcl``,
which the top's clock stage reads: a trunk on M6 along the horizontal channel to a
buffer under each column, and drops on M7 to the four partition clock pins. Every
tap is the same length of wire from the root. The strips' own trees branch from the
root's feed and are balanced to the partitions' mean flop arrival.

To rebuild the tree after a change of the script or of the partition's views, run
``make finish-top``. Each stage is redone when the content of its inputs changes,
so the clock stage, routing and finish of the top are redone and placement is
kept.

The figures below are from the flat clock check (``make own-clocks``) of run record s16, on the routed top of
run t14h with the routed partitions of run p22c, with extracted parasitics at both levels. The spare flops,
whose clocks the ECO stage ties low, are not counted.

============================================ ============ ============ ==========
Figure                                       SS           FF           Limit
============================================ ============ ============ ==========
H-tree tap arrival, late                     191.6 to     121.2 to
                                             192.1 ps     121.8 ps
H-tree tap arrival spread                    0.5 ps       0.5 ps       15 ps
insertion from a tap to partition flops      262 to 303   148 to 175
                                             ps           ps
clock pin to any flop                        495.5 ps     296.6 ps     595 ps
flat ``core_clk`` skew, both levels          48.8 ps      48.4 ps      100 ps
spread of the mean arrivals, strips and      7.1 ps       17.2 ps      70 ps SS,
partitions                                                             48 ps FF
============================================ ============ ============ ==========


Power
=====

The block is fed from a bump array over its whole area, on M9. The bumps of one
rail stand 28.8 um apart in both directions, and each VSS bump sits in the middle
of four VDD bumps, so the two rails interleave at 20.4 um. The pads are 12 um
square, and each stands on an M9 strap of its own rail, 3.6 um wide, with three
strap pairs to a bump pitch. The array of runs t11 and t12 holds 176 VDD and 150 VSS bumps.
This array assumes a fine-pitch micro-bump process, which the specification does
not state, so confirm the pitch and the pad size with the package before you place
the block. ``make power-sources`` writes the bump positions as the sign-off drop
analysis reads them (``signoff/ljpme_spreader.sources.toml``).

M8 carries the current across the die, and M7 and M6 bring it down to the strips'
rails and to the partitions' M5 supply pins. Over each row of partitions an M6 and
an M8 strap pair run along the middle line of the partitions' supply pins, and M7
stands twice as dense over the partitions as over the strips. M6 is kept clear
around each partition clock pin for the H-tree drops.

Each partition draws 46.6 mW on the sustained workload at the typical corner, its
SRAMs included, at its M5 supply pins (run s12). The whole block draws 199.3 mW
(run s12). Each SRAM's clock is gated by its own enable, so an idle SRAM draws no
clock power. The 2.5% static drop per rail is shared out as 1.0% for the partition
and 1.5% for the top, because their drops add.

=================== ========== ============================ =========
Level               Share      Measured, static drop        Run
=================== ========== ============================ =========
``ljpme_partition`` 1.0%       0.22% VDD, 0.26% VSS         s12
                               (1.8 mV)
``ljpme_spreader``  1.5%       0.56% VDD, 0.61% VSS         s12
                               (4.2 mV)
=================== ========== ============================ =========

The SRAMs are counted at 4 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeregfile_64x64`` at full activity at 1.0 GHz, and at 4.4 mW and 1.65 mW at
1.1 GHz, which are the specification's estimates.


Partition port budgets
======================

Each partition is constrained at its own ports as below, by mode. The functional
maximums are shares of the period (55% at the inputs, 50% at the outputs, 60% at the
scan inputs and 70% at the scan outputs), given as 1.0 GHz / 1.1 GHz, and the
minimums are the same at both grades. Every delay is counted from the mean arrival
of ``core_clk`` at the partition's flops, which is 223.3 ps at SS and 132.4 ps at FF
from its clock pin (run s15). Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
outputs see 5 fF.

==================================================== ===== ============= ========== ============= ==========
Ports                                                Mode  Input max     Input min  Output max    Output min
==================================================== ===== ============= ========== ============= ==========
``bcast_in_*``, ``rdo_in_*``, ``core_rst_n``,        func  550 / 500 ps  0
``pos_x``, ``pos_y``
``bcast_out_*``, ``rdo_out_*``                       func                           500 / 455 ps  -40 ps
``scan_en``, ``scan_in[*]``                          func  600 / 545 ps  -40 ps
``scan_out[*]``                                      func                           700 / 636 ps  0
``scan_en``, ``scan_in[*]``                          shift 2.0 ns        -40 ps
every other input                                    shift 2.0 ns        0
``bcast_out_*``, ``rdo_out_*``                       shift                          2.0 ns        -40 ps
every other output                                   shift                          2.0 ns        0
==================================================== ===== ============= ========== ============= ==========

The broadcast and readout outputs hold for 40 ps after the partition's mean clock
edge, and the inputs may change from the edge on. The driving partition then
carries the skew between H-tree leaves and the on-chip variation of the unshared
tree at the fast corner, which its output flop and port buffer cover without hold
cells. With the 8 ps hold uncertainty of the driving side, the budgets cover a
receiving mean clock up to 48 ps later than the driving one. The scan inputs,
which the top drives from its own ports, keep the minimum of -40 ps on their side.
Hold does not scale with the period, so the shift mode keeps the same minimums.
The flat timing of the block checks the real skew across both levels.

The scan inputs arrive by 60% of the period in the functional mode. Their path to
the first flop of a chain must hold past -40 ps at the fast corner and meet setup at
the slow one, and at 700 ps (release 1.0) that window was too narrow for the hold
repair to reach its margin.

The input and output maximums leave 80 ps of the 1.0 ns period, and 76 ps of the
909 ps period, for the channel wire and the skew between neighbors at the slow
corner. The functional mode holds ``scan_en`` at 0, and the shift mode leaves it
free within its 2.0 ns budget.

A top that drives the partitions' scan inputs may time those paths over ten
cycles in its functional mode, as this top does (``set_multicycle_path -setup 10
-hold 9 -through`` the partition pins). Each scan input reaches only the scan
input of its chain's first flop, which ``scan_en`` at 0 never selects, and the
shift mode times the same paths at the test rate. The partition's scan input
budget then binds only inside the partition.

These budgets matter if you rebuild the top from the partition views. The
specification (section Hold at the partition boundaries) derives them.


Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/``, with a
``SHA256SUMS`` file. Each view is written from the routed database of its level,
and each Liberty view in a session of its own, for one corner.

Both grades take the same GDS, LEF, netlist, SPEF and Liberty views. Only the
functional constraints differ, so each level's folder holds one functional SDC
for each grade, with the grade set in the file, beside one shift SDC for both
grades (``ljpme_spreader.shift.sdc``, ``ljpme_partition.shift.sdc``). The Liberty
views at SS, TT and FF are one set for both grades, because the clock period does
not enter their arcs and checks: written again with the constraints read at
1.0 GHz, each level's views at each corner equal those written at 1.1 GHz byte for
byte (``make views-grades``, run record s22). Time the block with the SDC of the
grade that you deliver.

=========== ======================================================================
Grade       Functional SDC
=========== ======================================================================
1.0 GHz     ``ljpme_spreader.func_1000.sdc``, ``ljpme_partition.func_1000.sdc``
1.1 GHz     ``ljpme_spreader.func_1100.sdc``, ``ljpme_partition.func_1100.sdc``
=========== ======================================================================

============ ======================================= =================================================
View         Levels                                  Written from
============ ======================================= =================================================
GDS          top, with the partitions merged in,     the routed database of each level
             and the partition alone
LEF          top and partition                       the routed database
Liberty      top and partition, at SS, TT and FF     the routed database with its SPEF, one corner a
                                                     session; the top's with the partition's view of
                                                     the same corner
netlist      top and partition                       the routed database
SPEF         top and partition                       extraction of the routed database, one set of RC
                                                     rules for every corner
SDC          top and partition, ``func`` for each    the constraints of each mode, the
             grade and ``shift``                     functional ones with the grade set
H-tree       top                                     ``flow/ljpme_spreader/htree.tcl``
============ ======================================= =================================================

The Liberty views leave out the driving cells of the SDC, which the model would
otherwise count into every arc. Flat timing of the block uses the top netlist with
the partition netlists, the SPEF of both levels and the SDC of the grade.

The SRAM macros have typical-only timing views, derated by 10% at the slow and
fast corners. So every arc, check and slack that runs through an SRAM is an
estimate, and so is every power figure, since the SRAMs are counted at the
specification's per-macro power.


Spare cells and ECOs
====================

Both levels carry islands of spare cells in their base layers, so that a late
functional fix can be made in the metal layers alone. Each partition has 38
islands below its SRAM row, and the top has 26 in its west and east strips. Every
island holds a flop, two NAND2, two NOR2, two inverters, an AO21, an OA21, an
XOR2, an AO22 (with an inverter, the 2:1 multiplexer that the kit lacks), a
buffer, a tie-high cell and two tie-low cells. The specification (section Spare
cells) derives the mix and the count, and ``make spares`` lists the islands and
the distance from each unit's registers to the nearest spare of each type.

Every spare instance is named ``spare_i<island>_<type>_<index>``, is locked in
place and is marked dont_touch, so that no repair of either level touches it. Its
inputs are tied low through its island's own tie-low cells and its outputs are
open. To use a spare, disconnect the inputs that the fix needs from the tie net,
connect them and the output to the new nets, and route the changed nets. The
spare flops' clocks are tied low too, beside a leaf of the clock tree that the
tree builder placed for them, so a fix that uses a spare flop joins its clock pin
to that leaf with a short wire. Sign-off's clock and constraint checks pass with
the spare flops on the tree and with their clocks tied (run record s16).

Each level's flow ends its layout with an ECO stage (``make eco-partition``,
``make eco-top``) that fixes hold below the repair margin, slew, capacitance and
fanout on the routed database with every other cell locked, and reroutes only the
nets that changed. Its summary (``reports/6_eco.summary.rpt``) lists the cells
that it added and resized and the nets that it rerouted.

Unclocked registers in the west partitions
==========================================

The four partitions are identical, so each west partition holds the 224 readout
input registers that only an east partition uses. The top ties the readout input
valid low at the west partitions, so the clock gate of those registers never
opens, and 448 registers in all (224 in each of ``u_part_nw`` and ``u_part_sw``)
see no clock edge in the functional mode. They are the cost of identical
partitions, and they draw only leakage. The flat clock check reports them
(``make own-clocks``, "224 without a clock edge" for each west partition). In
scan shift they shift with their chains.
