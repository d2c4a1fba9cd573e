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

============= ========= ===================================================================
Clock         Period    Source and relation
============= ========= ===================================================================
``core_clk``  1.0 ns    DFI clock of the DDR5-4000 controllers at 1:2
``axi_clk``   2.0 ns    synchronous to ``core_clk``, rising edges on every other
                        ``core_clk`` rising edge
============= ========= ===================================================================

Deliver both clocks from one source with their rising edges aligned at the
block's pins, because the crossings between them are timed as single-cycle paths
and carry no synchronizer. Inside the block, ``core_clk`` enters on the north
edge and feeds an H-tree to the four partitions, and the ``axi_clk`` tree is
balanced to the west strip's ``core_clk`` flops. The insertion delay from either
clock pin to any flop is held to 595 ps at the slow corner.

In scan shift both clock ports run at 10 ns from the tester, and ``scan_en`` is 1.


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

The block's budgets at its ports are the specification's limits. Delays are
counted from the mean clock arrival inside the block. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.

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

Inside the block, the partitions are constrained with 550 ps of input delay and
500 ps of output delay on their data ports, with input minimum -40 ps and output
minimum 0, and 700 ps on their scan ports. These budgets matter only if you
rebuild the top from the partition views.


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

Arm the next frame once bit 1 of ``STATUS`` (armed) reads 0 again, which is as soon
as the frame's first atom has been accepted. Its records then wait in the atom
FIFO while the previous grid is read out. At 8 cycles an atom, a frame of n atoms
takes about 8 n cycles to spread, at most 32 cycles to spread-done after its last
atom, and 2,048 cycles to read out with ``grid_ready`` held high.


Hand-off views
==============

============ ======================================= ===============================================
View         Levels                                  Use
============ ======================================= ===============================================
GDS          top, with the partitions merged in      the block's layout
LEF          top and partition                       abstract for placement and routing above
Liberty      top and partition, at each corner       timing model of the block at its ports
netlist      top and partition                       gate-level Verilog for simulation and checks
SPEF         top and partition                       extracted parasitics for flat timing
SDC          top and partition, per mode             constraints of ``func`` and ``shift``
============ ======================================= ===============================================

The views are written from the routed database of each level. Flat timing of the
block uses the top netlist with the partition netlists and the SPEF of both
levels.


Not yet signed off
==================

No level has been routed, so every figure that comes from a layout (timing,
IR drop, area and utilization) is still open, and so are the hand-off views.
The outline and the die follow the placed but unrouted partition, so they may
still move. The SRAM models are typical only, so
any timing that rests on them stays an estimate. The top's IR analysis has no
load for the four partitions until a power figure for the partition as a macro is
locked in the specification's limits.
