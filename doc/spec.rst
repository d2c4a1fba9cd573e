==================================
LJ-PME dispersion grid spreader
==================================

The spreader takes atom records from the coordinate streamer and spreads each
atom onto the seven dispersion grids of the chip's 16 x 16 x 16 point cube (halo
included). One set of fourth-order B-spline weights serves all seven grids, each
grid with its own coefficient from the atom's type. When a frame is complete the
spreader streams the grids to the FFT block and clears them as they are read.

The design is built in ASAP7 as one top level, ``ljpme_spreader``, holding four
identical hardened partitions, ``ljpme_partition``, and one layout of each level
serves two speed grades, 1.0 GHz and 1.1 GHz. It is planned at
about 123,000 placed cells and 35 SRAMs: 11,000 cells and 3 macros at the top, and
28,000 cells and 8 macros in each partition. The cell counts are estimates until
synthesis gives them. The top's estimate predates the exact weight generator
(three copies) and the skid FIFO (3,584 flops), which take the top well above
11,000 cells.

The ports and registers are specified in the Interface document, and the
hand-off to the chip in the Integration notes.


Levels, clocks and modes
========================

=================== ================= ==================================================
Level               Kind              Contents
=================== ================= ==================================================
``ljpme_spreader``  top               west strip, east strip, H-tree, partitions
                                      ``u_part_sw``, ``u_part_nw``, ``u_part_se``,
                                      ``u_part_ne``
``ljpme_partition`` hardened block    one x/y parity class, ``LANES`` lanes, four
                                      z-banks of two SRAMs each
=================== ================= ==================================================

A partition owns the grid points whose x parity equals its strap ``pos_x`` and
whose y parity equals ``pos_y``. That is 16 of the 64 stencil points of every
atom, and 1,024 of the cube's 4,096 points.

============ =========== =========== ==============
Instance     ``pos_x``   ``pos_y``   Column and row
============ =========== =========== ==============
u_part_sw    0           0           west, south
u_part_nw    0           1           west, north
u_part_se    1           0           east, south
u_part_ne    1           1           east, north
============ =========== =========== ==============

============= ===================== ========== ========== ==========================================
Clock         Ports                 1.0 GHz    1.1 GHz    Use
============= ===================== ========== ========== ==========================================
``core_clk``  top and partition     1,000 ps   909 ps     everything except the AXI4-Lite slave
``axi_clk``   top only              2,000 ps   1,818 ps   AXI4-Lite slave and its registers
scan shift    both clock ports      10 ns      10 ns      ``shift`` mode
============= ===================== ========== ========== ==========================================

Each level has one layout for both grades. It is built and closed at 1.1 GHz and
signed off at 1.0 GHz and at 1.1 GHz, so that both parts are the same GDS. The
functional constraints of both levels read the grade from ``GRADE_MHZ`` (1100 or
1000), which the flow sets to 1100 unless it is given, and each sign-off
configuration sets its own. The core period is 10^6 / ``GRADE_MHZ`` ps rounded to
the picosecond, and ``axi_clk`` has twice that period at either grade.

At 1.0 GHz ``core_clk`` is the DFI clock of the DDR5-4000 controllers at 1:2.
``axi_clk`` is synchronous to it and its rising edges coincide with every other
rising edge of ``core_clk``. No clock is asynchronous, so the crossings between
the two domains are timed as single-cycle paths and carry no synchronizer.
``axi_clk`` keeps half the core's rate at 1.1 GHz too, because a 500 MHz bus beside
a 1.1 GHz core would be asynchronous to it (design review, finding V2).

Two modes are signed off at each grade:

* ``func``, with both clocks at the grade's periods.
* ``shift``, scan shift at 100 MHz (10 ns on both clock ports), with ``scan_en``
  free and its transitions timed at that rate. While ``scan_en`` is 1 every clock
  gate passes the clock. Each partition has 8
  chains and the top has 4, so the top has 36 scan inputs and outputs.


Data flow
=========

Data flows from west to east.

::

                     AXI4-Lite (north)
                           |
                    +------------+    +-----------+    +-----------+    +------------+
   atoms (west) --> | west strip | -> | u_part_nw | -> | u_part_ne | -> | east strip | --> grid (east)
                    |            |    +-----------+    +-----------+    |            |
                    |            | -> | u_part_sw | -> | u_part_se | -> |            |
                    +------------+    +-----------+    +-----------+    +------------+

The west strip turns atoms into broadcast packets, one copy for each partition
row. The west partitions use each packet and forward it to their east neighbor
one cycle later. During readout the east partition merges its own point with the
point forwarded from the west partition, and the east strip sends the beat out.

West strip, in pipeline order:

1. West port and the 128-entry atom FIFO, held in two ``fakeregfile_64x64``
   macros, with a show-ahead output register. The atom that completes a frame
   is marked last in bit 63 of its FIFO word.
2. Coefficient lookup in the ``fakeram_256x128`` table, addressed by the type.
3. B-spline weight generator, at most 4 cycles, overlapped with the lookup.
4. Range check. An atom that would spread outside the cube is not spread.
5. Broadcast scheduler and broadcast register. The scheduler also issues the
   read-and-clear commands of the readout.
6. AXI4-Lite slave and registers on ``axi_clk``, at the north end.

Partition, in pipeline order:

1. Broadcast input register, which also drives ``bcast_out_*``.
2. Point sequencer. Each atom has four points in each z-bank (bank ``z mod 4``).
3. Lanes, each forming the point weight and seven rounded products, in 5 stages
   behind clock gates.
4. Four banks, each two ``fakeram_256x128`` with a read-modify-write datapath
   (forwarding select, seven saturating adders, sum register).
5. Readout register and the ``rdo_in`` register, which drive ``rdo_out_data``.

East strip: the skid FIFO, the east port registers and the spread-done register.

The partition pipeline never stalls and its latencies are fixed, so the west
strip schedules every packet from counts alone.


Number formats
==============

In this specification Qm.n counts the sign bit in m, so a Qm.n value is m + n bits
wide. This is the convention of "Fixed-Point Multiplier in Verilog: Q-Format
Multiply with Code", section "Q-format and the binary point". Note that "Phase 2
— Numerics", section "Q-format, properly explained", counts the sign apart and
would write the accumulator as Q6.25.

====================== ================================ ===================================
Quantity               Format                           Notes
====================== ================================ ===================================
grid coordinate        unsigned Q4.14, 18 bits          integer part i = u[17:14], fraction F = u[13:0]
coefficient            signed Q1.11, 12 bits            range [-1, 1)
weight                 unsigned Q0.16                   at most 43,691 (2/3 of 1.0)
point weight           unsigned Q0.48                   wx * wy * wz, exact
product                signed Q1.59, 60 bits            c * pw, exact
increment              signed, 25 fraction bits         product rounded once, \|r\| < 2^24
accumulator            signed Q7.25, 32 bits            range [-64, 64), saturating
====================== ================================ ===================================

The atom record is ``x = [17:0]``, ``y = [35:18]``, ``z = [53:36]``,
``type = [61:54]``. Bits 63:62 are reserved and ignored.

Weights
-------

An atom with integer part i and fraction F on an axis touches points i to i + 3
of that axis, and point i + k gets weight w_k. With the numerators over 6 * 2^42

::

   P0 = (2^14 - F)^3
   P1 = 3 F^3 - 6 * 2^14 * F^2 + 4 * 2^42
   P2 = -3 F^3 + 3 * 2^14 * F^2 + 3 * 2^28 * F + 2^42
   P3 = F^3

the weight is w_k = P_k / (3 * 2^27), rounded to nearest with ties to even. The
division never meets an exact tie: P0 and P3 are cubes, whose power of two is a
multiple of 3 and never 26, and P1 and P2 leave 1 when divided by 3. The four
weights are rounded one by one, so their sum can differ from 1.0 by an LSB (at
F = 0 they sum to 65,537).

The hardware divides by 3 as a multiply and shift, as "Integer & Fixed-Point
Math", section "Divide by a Constant Without Dividing", describes. With
H = P >> 26 (under 2^19), D = (H * 174763) >> 19 equals floor(H / 3) for every
H < 2^19. Then q = D >> 1, the half bit is D[0], the sticky bit is
(H mod 3 != 0) or (P[25:0] != 0), and w = q + (half and (sticky or q[0])). The
model checks this form against the direct division at all 16,384 fractions.

Products and rounding
---------------------

The point weight pw = wx * wy * wz is exact (48 bits), and so is the product
p = c * pw (60 bits). Each product is rounded once, to nearest with ties to even,
to the accumulator's LSB of 2^-25:

::

   q = p >>> 34          (floor)
   m = p[33:0]           (unsigned remainder)
   r = q + 1   if m > 2^33, or m == 2^33 and q is odd
   r = q       otherwise

This is the quantizer of "Rounding and Quantization", section "One signed
nearest-even quantizer", with the floor quotient and unsigned remainder of its
note on why the remainder is never negative. Ties go to the even neighbour on both
sides of zero, as in its section "Worked example: two negative ties". Do not use
the round-half-up of "Fixed-Point Multiplier in Verilog", section "Rounding vs
truncation", or the round-half-away-from-zero of "Phase 2 — Numerics", section
"The requantization pipeline, step by step". Both give other results at ties,
which the case ``product_ties.case`` shows.

Saturating accumulation
-----------------------

Each grid value is a 32-bit two's complement accumulator. The sum s = acc + r is
formed exactly and then clamped:

* s > 2^31 - 1 gives 2^31 - 1, and the grid's saturation event fires.
* s < -2^31 gives -2^31, and the grid's saturation event fires.
* Otherwise the result is s.

The clamp is applied to the wide sum before it is narrowed, as "Fixed-Point
Multiplier in Verilog", section "The single overflow value and saturation",
requires. Each event sets the grid's sticky flag in ``SAT_FLAGS``, which stays
set until software clears it.

Saturating addition is not associative. The updates to one point are therefore
applied in the order in which the atoms were accepted at the west port, and the
model follows the same order. The case ``saturation.case`` shows a frame whose
result changes with that order.

Range check
-----------

An atom whose integer part is above 12 on any axis would touch a point beyond 15,
so it is not spread. It is counted in ``RANGE_ERRORS``, sets the range flag, and
still sends an empty packet (op EMPTY), so that a frame whose last atom is out of
range still ends. An atom with integer part 12 reaches point 15 and is in range.


Pipeline and latencies
======================

Cycle numbers below count ``core_clk`` cycles. An atom is accepted in cycle a when
``atom_valid`` and ``atom_ready`` are both high at the rising edge that ends
cycle a.

West strip
----------

========================================================== ===========================
Step                                                       Cycle
========================================================== ===========================
handshake at the west port                                 a
record in the show-ahead register by bypass, popped        a + 1
coefficient lookup and weights, overlapped                 a + 2 to a + 4
broadcast register drives the west partitions              a + 5
========================================================== ===========================

This is the timing with a free broadcast slot and an empty FIFO. An atom is
popped only in a cycle in which its broadcast slot is reserved, so no atom waits
between the pop and the broadcast register. Pops are ``ATOM_SLOT`` cycles apart
at least (8 at ``LANES`` = 2, 16 at ``LANES`` = 1).

Partition
---------

A packet is on a partition's ``bcast_in`` pins in cycle c.

======================================================= ============ ============
Event                                                   ``LANES`` 2  ``LANES`` 1
======================================================= ============ ============
``bcast_out_*`` carries the packet                      c + 1        c + 1
input register holds the packet                         c + 1        c + 1
first bank read                                         c + 5        c + 5
last bank read                                          c + 12       c + 20
last bank write (3 cycles after its read)               c + 15       c + 23
``rdo_out_done`` (``PART_DONE_LATENCY``)                c + 16       c + 24
READ: own point on ``rdo_out_data[447:224]``            c + 4        c + 4
======================================================= ============ ============

An EMPTY packet issues no points but keeps the same done timing. For a READ
packet the input register holds it in c + 1, the command register puts the
address on the SRAM pins in c + 2, the data returns in c + 3, and the readout
register holds the point in c + 4 (``PART_READ_LATENCY``). Saturation events
reach ``rdo_out_sat`` a fixed few cycles after the add, and their exact latency
is free.

The top must keep these packet rules:

* SPREAD and EMPTY packets start at least ``ATOM_SLOT`` cycles apart and an even
  number of cycles apart.
* The first READ after the last SPREAD or EMPTY comes at least
  ``READ_GAP`` = ``PART_DONE_LATENCY`` - 2 cycles later (14 at ``LANES`` = 2).
* READ packets come in beat order, at most one a cycle, with gaps of any length.
* The first SPREAD after a READ comes at least one cycle after it.
* No packet comes while the partition clears its banks after reset.

East strip
----------

The east partitions' outputs are registered inside the partitions, so the east
strip takes them without a further input register. A done pulse from either east
partition loads the ``grid_spread_done`` register, and a beat loads the
``grid_data`` register or, when the port is stalled, the skid FIFO. Both are one
cycle from the partition pins to the port.


Bank read-modify-write
======================

Each bank holds 256 points of seven 32-bit values in two ``fakeram_256x128``. The
low SRAM holds grids 0 to 3 (grid g at bits 32g + 31 : 32g) and the high SRAM
holds grids 4 to 6, with bits 127:96 written as zero. A point's address is
``{x >> 1, y >> 1, z >> 2}``, that is x pair in bits 7:5, y pair in bits 4:2 and
the z group in bits 1:0. Bank b holds the points with z mod 4 = b.

Both SRAMs are single-port, so a bank can read or write in a cycle but not both.
The schedule is timed from each read, never from a free-running parity:

============ ===================================================================
Cycle        Step for a point whose lane output is registered in cycle t
============ ===================================================================
t            address on both SRAMs' pins, read
t + 1        read data, forwarding select, seven saturating adds, sum register
             loaded at the end of the cycle
t + 2        sum register holds the update (the bank may read another point)
t + 3        sum register written to the same address
============ ===================================================================

Forwarding. When a read returns in t + 1, the only update of the same bank that
can still be unwritten is the one read in t - 2, whose write is in t + 1. If that
read had the same address, the read data is stale and the sum register, which
still holds that update, is selected instead. The address compare is registered
a cycle early, so only the select sits in front of the adders.

Why one-deep forwarding is complete. During spreading, every read of a bank is an
even number of cycles after the previous read of that bank, and at least 2:

* Within an atom at ``LANES`` = 2 a lane alternates its two banks, so each bank
  is read every second cycle. At ``LANES`` = 1 each bank is read every fourth.
* Atoms start an even number of cycles apart and at least ``ATOM_SLOT`` apart,
  so the first read of a bank by the next atom is 2 cycles after the last read
  by the previous atom (or later by an even number).

Writes fall at read + 3, an odd offset, so a read never lands on a write of the
same bank. A read at t + 4 or later finds the update of the read at t already
written (at t + 3), so only the read 2 cycles earlier needs forwarding. An odd
spacing would break this: a read 3 cycles after another would meet that read's
write, and a read 1 cycle after another would let a second update overwrite the
sum register before the first is written.

Readout after spreading. A read-and-clear is the same read-modify-write with zero
as the new value, and the read data after the forwarding select is the readout
value. It skips the lane. With ``READ_GAP`` the first read-and-clear reads its
bank in c + ``PART_DONE_LATENCY`` (c + 16), after the last spreading write of
every bank (c + 15). Reads of one bank during readout are at least 4 cycles apart,
since z runs fastest, so each clear is written before the next read of that bank
and the next frame's first read of a bank is at least 4 cycles after the last
clear read. Spreads and clears of one bank never overlap.

This is the timing of lane 0 for one atom at ``LANES`` = 2 (packet on the pins in
c, next atom in c + 8):

====== ================ ================
Cycle  Bank 0           Bank 1
====== ================ ================
c + 5  read 1
c + 6  sum 1            read 1
c + 7  read 2           sum 1
c + 8  write 1, sum 2   read 2
c + 9  read 3           write 1, sum 2
c + 10 write 2, sum 3   read 3
c + 11 read 4           write 2, sum 3
c + 12 write 3, sum 4   read 4
c + 13 read 1 (next)    write 3, sum 4
c + 14 write 4          read 1 (next)
c + 15                  write 4
====== ================ ================

The four points of an atom in one bank are taken x outer and y inner:
(x k0, y k0), (x k0, y k0 + 2), (x k0 + 2, y k0), (x k0 + 2, y k0 + 2), where
k0 = (pos - i) mod 2 on each axis. Two atoms two points apart in x and y
(``two_atoms.case``) make the last point of the first atom and the first point of
the second the same address 2 cycles apart, which exercises the forwarding path.


Readout
=======

After the last atom's packet the scheduler waits ``READ_GAP`` and issues READ
packets for beats 0 to 2047, each only with a credit from the east strip's skid
FIFO. Beat t covers x pair ``t[10:8]``, y ``t[7:4]`` and z ``t[3:0]``.

============ ================================ =====================================
Bits         Contents                         Source
============ ================================ =====================================
447:224      odd-x point, x = 2 t[10:8] + 1   east partition of the row y mod 2
223:0        even-x point, x = 2 t[10:8]      west partition of the row y mod 2
============ ================================ =====================================

Within each half, grid k is in bits 32k + 31 : 32k as a 32-bit two's complement
value. A partition acts on READ beat t only if y mod 2 equals its ``pos_y``.

The merge. The east partition gets every packet one cycle after the west
partition, and the west partition's point reaches the east ``rdo_in`` register one
cycle after the west readout register. ``rdo_out_data`` is driven straight from
the readout register (bits 447:224) and the ``rdo_in_data`` register
(bits 223:0), with no register after them, so the two points of a beat meet in
the same cycle.

The partitions are identical, so each west partition holds a ``rdo_in_data``
register too, of 224 flops, which only an east partition uses. The top ties
``rdo_in_valid`` low at the west partitions, so the clock gate of that register
never opens, and 448 flops in all (224 in each of ``u_part_nw`` and ``u_part_sw``)
see no clock edge in the functional mode. This is the cost of identical
partitions. The flat clock check (``make own-clocks``) reports the 224 flops of
each west partition as without a clock edge. In scan shift they shift with their
chains.

Skid FIFO depth. The readout runs at one beat a cycle as long as ``grid_ready``
is high, which needs a credit for every beat in flight around the loop from the
scheduler to the port and back. The loop is counted stage by stage:

=============================================================== ==========
Step                                                            Cycle
=============================================================== ==========
scheduler issues a READ and spends a credit                     s
broadcast register drives the west partitions                   s + 1
east partition gets the packet                                  s + 2
east ``rdo_out_data`` holds the beat (``PART_READ_LATENCY``)    s + 6
beat loaded into the ``grid_data`` register or the skid FIFO    end of s + 6
credit register in the east strip                               s + 7
credit counter in the west strip updated, credit usable         s + 8
=============================================================== ==========

The loop is 8 cycles, so 8 credits let the scheduler issue one READ a cycle, and
the skid FIFO holds 8 beats (3,584 flops). A credit returns when a beat enters the
``grid_data`` register, from the skid FIFO or past it when the FIFO is empty.
The plan counted 12 to 16 stages. The east strip now takes the east partitions'
registered outputs straight into the output register, and the credit crosses the
die from one register to the counter, which shortens the loop to 8.

With that depth the readout of 2,048 beats takes 2,048 cycles from the first
beat's handshake at the east port to the last one, with ``grid_ready`` high. When
``grid_ready`` is low the FIFO stops the beats in flight, and no beat is lost or
repeated. Spreading and readout alternate. Atoms of the next frame wait in the
atom FIFO until the last READ packet has been issued.


Frames
======

A frame is as long as the host says in ``FRAME_ATOMS``. The record itself carries
no frame marker.

* Each write of ``FRAME_ATOMS`` with a nonzero length field arms one frame with
  that length. A later write before that frame's first atom replaces the length,
  and one whose length field is 0 disarms.
* At a frame boundary ``atom_ready`` stays low until a length is armed.
* The frame's first accepted atom consumes the arm and loads the atom count. The
  atom that completes the count is marked last in the FIFO word.
* Both ``axi_rst_n`` and ``core_rst_n`` clear the arm.

You must therefore write ``FRAME_ATOMS`` once before every frame. You may write it
as soon as the previous frame's first atom has consumed the previous arm (the
armed bit of ``STATUS`` reads 0), while that frame is still spreading or being
read out, and it takes effect at the next frame boundary.

``grid_spread_done`` pulses once for each frame, when the done pulses of the east
partitions arrive, which is after every update of the frame has been written.
The readout follows it.


Resets
======

Both resets are synchronous and active low. ASAP7 has no scan flop with an
asynchronous reset, so no register uses one. Each reset is registered once on
entry and fanned out by a pipelined tree. The partitions get ``core_rst_n``
through their own port and register it again.

=============== ============= ==================================================================
Reset           Minimum       Tree
=============== ============= ==================================================================
``core_rst_n``  8 cycles of   entry register, west and east branch registers, block registers,
                ``core_clk``  and in each partition its own entry register: 4 stages
``axi_rst_n``   4 cycles of   entry register and the slave's register: 2 stages
                ``axi_clk``
=============== ============= ==================================================================

Each minimum is the depth of the reset's own tree plus two ``axi_clk`` cycles (4
``core_clk`` cycles), so that the other domain sees the reset at two of its own
edges and drops any handshake in flight. Apply each reset at least this long,
alone or together, in any order. The logic itself clears with one cycle of
either reset, because every stage of a tree passes the pulse on at full length,
so these minimums carry margin.

What ``core_rst_n`` does alone:

* ``atom_ready`` is low after the second rising edge of ``core_clk`` at which
  ``core_rst_n`` is low, and ``grid_valid``, ``axi_awready`` and ``axi_wready``
  after the fourth. They stay low until the bank clear has ended. Records
  accepted before that are lost with the frame.
* The atom FIFO, the frame in progress, its grid and the skid FIFO are lost,
  the arm is cleared, and ``ATOM_COUNT``, ``FIFO_LEVEL``, ``SAT_FLAGS`` and
  ``RANGE_ERRORS`` return to 0.
* The AXI slave goes on. Reads are served, ``FRAME_ATOMS``, ``TABLE_INDEX`` and
  ``TABLE_DATA`` keep their values, and a write whose request was pending in the
  core is answered OKAY without effect.
* After ``core_rst_n`` is released the tree takes 4 cycles and the partitions
  clear their banks for 256, so the ports stay closed until the 260th rising edge
  at which ``core_rst_n`` is high. ``axi_awready`` and ``axi_wready`` rise at the
  next ``axi_clk`` edge, and ``atom_ready`` once ``FRAME_ATOMS`` has armed a
  frame.

What ``axi_rst_n`` does alone:

* The slave drops its outstanding transfers, and its ready and valid outputs are
  low after the third ``axi_clk`` edge at which ``axi_rst_n`` is low.
* ``FRAME_ATOMS``, ``TABLE_INDEX`` and ``TABLE_DATA`` return to 0 and the arm is
  cleared. The core treats the AXI side as idle.
* A first atom accepted up to the first ``core_clk`` edge after the first
  ``axi_clk`` edge at which ``axi_rst_n`` is low still takes the armed length, and
  its frame runs to its end. From the next ``core_clk`` edge the arm is cleared.
  ``STATUS`` armed reads 0 either way, and ``ATOM_COUNT`` and the other ``STATUS``
  bits may show the previous frame, so no register shows in every case whether
  the armed frame started. A host that resets the AXI side alone with a frame
  armed holds that frame's records back until the reset has ended, or resets the
  core as well, which ends every frame.
* The frame in progress spreads and is read out to its end, and the next frame
  waits at its boundary until ``FRAME_ATOMS`` is written again.
* The slave's ready outputs rise after the third ``axi_clk`` edge at which
  ``axi_rst_n`` is high. A request raised earlier waits for them.

Bank clear. When ``core_rst_n`` ends, every partition writes zero to all 256
addresses of its four banks, one address a cycle, and ignores broadcast packets
meanwhile (the top sends none). The banks therefore start clear after any reset,
from a random power-up state and after scan shift. ``atom_ready`` stays low and
the busy bit stays high until the clear has ended.

The coefficient table is an SRAM and neither reset changes it. A table write that
a reset interrupts is done in full or not at all.

Requests from the AXI side to the core domain (arm, table write and read,
``SAT_FLAGS`` clear, ``RANGE_ERRORS`` clear) are four-phase level handshakes: the
request is held until it is acknowledged and its reset value means idle. Each side
treats the other side's reset as idle. A toggle would be wrong here, because a
reset of one side alone would make it look like a new request.


Size
====

The requirements estimate about 123,000 placed cells: 28,000 in each partition
and 11,000 in the top's own logic. The design has more, for four reasons that
the estimate did not count.

- The lanes' products. Each partition forms seven products of a 12-bit
  coefficient and a 48-bit weight product in each of its two lanes, and the two
  lanes take 22,274 of the partition's 33,415 synthesized cells.
- Three weight generators. The top computes the x, y and z weights in three
  copies of the B-spline weight generator, 8,377 cells in all.
- The skid FIFO. Its 8 beats of 448 bits are 3,584 flops, most of the east
  strip's 7,380 cells.
- Repair at 1 GHz. Placement and timing repair, hold repair and the clock trees
  add a third to the partition's synthesized cells and a third to the top's.

=================================== ========= ============ ============ ============ ============
Level                               Planned   Synthesized  Synthesized  Placed       Placed
                                              1.0          1.1          1.0          1.1
=================================== ========= ============ ============ ============ ============
``ljpme_partition``, each           28,000    33,415       32,285       44,356       42,386
``ljpme_spreader``, own cells       11,000    20,020       19,903       27,038       25,097
block, with four partitions         123,000   153,680      149,043      204,462      194,641
=================================== ========= ============ ============ ============ ============

The counts of release 1.0 are sign-off's figures of run s08 (the partition's as
in run s02), those of release 1.1 come from runs p20 and t12: every standard cell
of the synthesized netlist, and every standard cell of the routed netlist, which
holds no tap or fill cell. ``make placed-cells`` sorts the placed cells of each
level by their origin, and ``make cell-causes`` by unit and by the path that each
inserted cell serves (run record a01):

=================================================== ============= ============= ============= =============
Origin                                              Partition 1.0 Partition 1.1 Top 1.0       Top 1.1
=================================================== ============= ============= ============= =============
from synthesis, with timing repair's restructured   33,761        32,359        20,666        20,554
gates and the scan stitching
placement and timing repair buffers                 8,165         7,777         2,613         2,843
hold buffers                                        2,249         2,089         3,390         1,392
clock tree cells, H-tree included                   181           161           369           308
=================================================== ============= ============= ============= =============

Release 1.1 recovered cells at three causes. The top's scan chains are stitched
by clock gate, which removed 2,000 hold cells on links between gates. The
partition's broadcast and readout outputs carry the hold budget of the boundary
in place of its inputs, which removed about 1,000 input hold cells. Each lane's
sticky bit is formed from trailing zeros, which removed about 1,200 cells. Each
SRAM's clock gate, which saves a quarter of the block's power, costs about 1,000
hold cells on the bank SRAMs' data pins.

Release 1.2 synthesizes 32,285 cells for each partition and 20,070 for the
top's own logic, and places 42,266 and 24,595, or 193,659 for the block (runs
p21e, t13e and s15). The top's synthesis holds ``scan_en`` low, which adds 167
cells, and its layout then needs 502 fewer, mostly hold cells at the SRAM pins
that the SRAM gates hung early no longer take. The partition's ``scan_en`` takes
150 repair buffers in place of 242, and its SRAM data pins take about 350 more
hold cells.

Release 1.3 places 42,262 cells in each partition and 25,034 at the top, or 194,082 for the block, of which
2,670 are spare cells (runs p22c, t14h and s16). The partition's ECO stage adds 522 hold cells, and the top's
three repair changes of run record t14 take back the cells that strips balanced to the partitions first cost.

The corrected plan is about 32,500 synthesized and 42,500 placed cells for each
partition, and 20,000 synthesized and 25,000 placed cells for the top's own
logic, or about 195,000 placed cells for the block. Neither level was padded or
cut to meet the estimate. The specification's limits plan 56,000 synthesized
cells for a partition and 22,000 for the top, and allow 1.5 times as many.

Cost goals of release 2.0
-------------------------

Release 2.0 closes one layout of each level at 1.1 GHz, and its goals cap what
that closure may cost at both grades (design review, finding V4). Standard-cell
area and placed cells may each rise at most 5% over release 1.3, with cell counts
rounded down. Power on the sustained workload is capped on the logic alone: the
SRAMs' fixed estimates stay as they are, the rest of release 1.4's power may rise
5%, and the 1.1 GHz cap is 1.1 times the 1.0 GHz one.

====================================== ============== ===============
Figure                                 Partition      Top, or block
====================================== ============== ===============
standard-cell area, release 1.3        5,303.5 um²    4,131.1 um²
area goal, both grades                 5,568.7 um²    4,337.7 um²
placed cells, release 1.3              42,262         25,034
placed cell goal, both grades          44,375         26,285
power, release 1.4                     46.74 mW       199.70 mW
SRAMs' fixed estimate at 1.0 GHz       32.0 mW        135.0 mW
logic power, release 1.4               14.74 mW       64.70 mW
power goal at 1.0 GHz                  47.5 mW        202.9 mW
power goal at 1.1 GHz                  52.2 mW        223.2 mW
====================================== ============== ===============

The area and cell counts are those of runs p22c, t14h and s16, and the power that
of runs s17 and e01. The top's column holds its own cells and the block's power.
The SRAMs' estimate is 4.0 mW for each of the 33 ``fakeram_256x128`` (eight in a
partition) and 1.5 mW for each of the two ``fakeregfile_64x64``. At 1.1 GHz the
estimates are 4.4 mW and 1.65 mW, which gives 35.2 mW for a partition and 148.5 mW
for the block. The 1.0 GHz goals rise above those of release 1.3 (partition
5,373.7 um², 42,920 cells and 47.0 mW, top 4,146.8 um² and 25,090 cells, block
200.0 mW), because the same layout is closed at 1.1 GHz. The goals stand in the
sign-off configurations of both grades and were set before the runs.


Floorplan
=========

Partition outline
-----------------

The partition outline is set by the 53% starting utilization, counted as
standard cells and macros over the core, and by the 1.3:1 aspect. The
specification's limits hold the outline of the RTL freeze: the partition's die
area at most 30,240 um² with a width over height from 1.25 to 1.35, and the top's
die area at most 148,440 um². The outline below gives 30,023 um² and 1.295 for
the partition and 147,818 um² for the top in releases 1.1 and 1.2 (runs p20, t12 and s15), and
gave 30,236 um² and 148,431 um² in release 1.0 (sign-off run s08).

========================================== ==================== ===========
Item                                       Figure               Status
========================================== ==================== ===========
eight ``fakeram_256x128``, 16.72 x 84.0 um 11,236 um²           exact
28,000 cells at about 0.15 um² each        4,200 um²            estimate
cells and macros                           15,436 um²
core at 53%                                29,125 um²
core at 1.3:1                              194.6 x 149.7 um
core, rounded                              195 x 150 um
outline, with a 1.08 um core margin        197.2 x 152.2 um
========================================== ==================== ===========

The mean cell area of 0.15 um² assumes a mix of scan flops (0.36 um²), full adders
(0.20 um²) and small gates (0.04 to 0.13 um²). The floorplan script sizes the core
from the synthesized cell and macro area at the same 53% and 1.3:1. In run p09
(the RTL's second landing, 36,628 cells) that area was 15,617 um², which gave a
core of 195.70 x 150.66 um and an outline of 197.86 x 152.82 um. There are more
cells than estimated, but they are smaller (4,381 um², 0.12 um² each), so the
outline stands. Placement with repair took the standard-cell area to 4,898 um²
and the utilization to 54.9%.

The eight SRAMs stand in one row along the north edge. Every pin of
``fakeram_256x128`` is on its west edge on M4, so the two SRAMs of a bank face
each other, the west one mirrored about its vertical axis, across a channel that
holds the bank's read-modify-write logic. Each bank takes a quarter of the row:

========================================= ==============
Item                                      Width
========================================= ==============
quarter of the 195 um core                48.75 um
two macros x 16.72 um                     33.44 um
bank channel                              15.31 um
========================================= ==============

Rows shorter than 14 um beside a macro get no tap cells in this kit's flow, so
check that the channel rows, less the macro halos, are tapped. The macro row is
84 um high and leaves a band of 66 um below it for the lanes, the sequencer and
the port registers.

The broadcast and readout inputs enter on the west edge and the outputs leave on
the east edge, in the band below the macros. The clock pin is on M5 at the
center of the outline, over the macro row (M5 is free over the macros, whose
obstructions end at M4). Routing and the power grid use M1 to M5, with the supply
pins on M5. The partitions are placed unmirrored.

Die
---

The die is a rectangle with the west strip, the 2 x 2 partitions and the east
strip side by side. The strips abut the partition columns, and plain channels of
at most 12 um separate the columns and the rows. The floorplan script snaps the
partitions to a 0.432 x 2.16 um grid, which keeps their pins on the top's tracks,
so the channels come out slightly under 12 um. With the outline of run p09:

========================================== =========== ==========
Item                                       Width       Height
========================================== =========== ==========
core margins                               2 x 2.16    2 x 2.16
west strip                                 30.24
partitions                                 2 x 197.86  2 x 152.82
channel                                    11.66       11.34
east strip                                 20.03
die                                        461.97 um   321.30 um
========================================== =========== ==========

The plan's 480 x 320 um counted channels between the strips and the partitions
as well, which the strips do not need, because their port registers face the
partitions' pins directly.

The west strip holds the
table SRAM upright, the two FIFO register files (8.36 x 28.0 um each), the weight
generator, the scheduler and the AXI slave at its north end. The east strip holds
the skid FIFO, whose 3,584 flops are most of its cells, and the east port. Channels hold only
routing, repeaters for the few east-to-west control nets and the H-tree buffers.

Pins: west ports on the west edge, east ports on the east edge, AXI4-Lite and
``core_clk`` on the north edge, scan on the south edge.

Clock tree. The H-tree root buffer stands at the crossing of the channels, midway
between the two columns' clock pins, about (235, 161) in die coordinates. The
trunk runs on M6 (horizontal in this kit) along the horizontal channel to a buffer
under the clock pins of each column, about 105 um each way, and the drops run on
M7 (vertical) up and down about 82 um to the four partition clock pins on M5.
Every tap is the same 187 um of wire from the root, so the tap arrival spread
stays within 15 ps. The strips' own tree branches from
the root feed and is balanced to the partitions' mean flop arrival, and the
``axi_clk`` tree is balanced to the west strip's ``core_clk`` flops.

Power. M8 and M9 carry power from a regular bump array, and M6 and M7 bring it
down to the partitions' M5 pins. The straps leave gaps at the column centers and
over the horizontal channel, so that the H-tree keeps its own tracks and equal
lengths.


Spare cells
===========

Both levels carry spare cells in their base layers, so that a late functional fix
can be made in the metal layers alone. The spares stand in islands of 15 cells,
two rows tall and 2.7 um wide, and every spare instance is named with the prefix
``spare_``, the island and the cell type (``spare_i07_nand2_1``, say).

============ ====================== ========== ===========================================
Type         Cell                   Per island Use in a fix
============ ====================== ========== ===========================================
``flop``     ``DFFHQNx1``           1          a new or corrected register bit
``nand2``    ``NAND2x1``            2          address and strobe decode, conditions
``nor2``     ``NOR2x1``             2          address and strobe decode, conditions
``inv``      ``INVx1``              2          polarity, the select of the multiplexer
``ao21``     ``AO21x1``             1          a term added to a condition
``oa21``     ``OA21x2``             1          a term added to a condition
``xor2``     ``XOR2x2``             1          a compare or a toggle
``mux2``     ``AO22x1``             1          with an inverter, a 2:1 read-back or next-state mux
``buf``      ``BUFx2``              1          drive for a long detour
``tiehi``    ``TIEHIx1``            1          a constant 1, such as a new reset value
``tielo``    ``TIELOx1``            2          hold the island's 24 inputs low, 12 each
============ ====================== ========== ===========================================

The mix follows from the fixes that a register map or a control path takes. A
register-map fix (a bit added, a wrong reset value or a wrong read-back) needs a
flop, a decode of its address and write strobe in two or three NAND and NOR gates
with an inverter, and a 2:1 read-back multiplexer. A control fix (a condition
missing from a state machine or a handshake) needs an AND-OR or OR-AND term, one
or two inverters and sometimes an XOR for a compare. Either kind takes one flop
and four to eight gates, which one island provides. The kit has no 2:1
multiplexer cell, so the island's AO22 and one of its inverters form it. All
spares are RVT cells of the smallest size that the flow uses, for the least
leakage.

The count follows from the reach of an ECO net at 1 GHz. With the platform's
average wire of 32 ohm and 0.17 fF per um, a spare 20 um away adds a 40 um
detour of about 7 fF, so that one spare gate costs about 40 ps at SS with its
wires, a twenty-fifth of the cycle. A reach of 20 um thus keeps a fix of three
gates in series within about 120 ps. The islands therefore stand on a 20 um grid
over the partition's logic below the SRAM row, which puts every spare type within
20 um of any point there. At the top, whose logic fills the west and east strips,
one column of islands stands 30 um apart along each strip, within 15 um of any
point along it. More islands stand beside the control logic, at the centers of
its cells split into three or four parts along x, or at the nearest free place
where those lie in a channel.

============== ============= ================================================ ======= ======= ========= =======
Level          Grid islands  Control islands                                  Islands Cells   Area      Share
============== ============= ================================================ ======= ======= ========= =======
partition      30            sequencer 3, readout 3, bank control 2           38      570     53.7 um²  1.0%
top            16            register map 4, scheduler 3, collector 3         26      390     36.8 um²  0.9%
============== ============= ================================================ ======= ======= ========= =======

The share is of release 1.2's standard-cell area (5,300 and 4,096 um²). The bank
control's registers lie in the bank channels, where no island may stand, so its
islands stand at the channels' mouths below the SRAM row, and two of its four
fell within 8 um of another island and were left out. The 66 control registers
inside the channels are up to about 90 um from the nearest spare, so a fix there
pays a longer detour. Every other control register of the partition has each
spare type within 18.4 um.

Placement rules. An island keeps 3 um from every macro, which is the macro's 2 um
halo and 1 um of clearance, stays out of every channel (a gap under 20 um between
two macros, its mouth included to the same 3 um), and keeps 8 um from the next
island. The place stage lays the islands after the first global placement, which
orders the scan chains, and before the timing-driven placement, and locks them.
Every spare input is tied low through its island's own tie cells and every output
is left open. Repair, resizing and buffering leave the spares and their tie nets
alone (dont_touch). The spare flops hang on ``core_clk`` through placement,
clock tree and routing, so that the tree gives each a leaf beside its island, and
the ECO stage then ties their clocks low with the island's own tie cell. On their
leaves the spare flops drew about 0.1 mW of clock power in each partition, which
took the block past its power goal (run record s16), while sign-off's ``clocks``
and ``constrained`` checks pass either way: on the routed partition with the
flops on their leaves, and on a copy with their clocks tied low. A fix that uses a
spare flop joins its clock pin to the leaf beside the island with a short wire.
The flops are marked dont_touch once the tree is built, because the tree builder
stops at a flop that it may not touch. The spare flop has no scan twin and stands in no chain.

``make spares`` reports the spares of each level by island and type, and the
distance from each unit's registers to the nearest spare of each type. The
floorplan and scan target check in CI holds the partition's island count and mix,
the reach of the control registers below the SRAM row (25 um), the islands'
clearance from the SRAMs, the tie-offs, the spare flops' clock, and that no spare
pin is on a scan chain. It is seen to fail on a copy with one island removed, on
one with a spare input on a scan net, and on one with a spare flop renamed out of
the spares.

ECO stage
=========

Each level's flow has an ECO stage between routing and the finish stage
(``flow/ljpme_partition/eco.tcl``, ``flow/ljpme_spreader/eco.tcl``, ``make
eco-partition``, ``make eco-top``). It reads the routed database, extracts its
wires and times every scene on them. The kit's extraction rules have one corner,
whose wires every scene reads. Each mode's constraints are then read again with
its own scene alone in view, so that each corner's port budgets reference the
register nearest that corner's mean clock arrival, as sign-off does one corner at
a time.

The stage first ties the spare flops' clocks low and, at the top, turns the grid
outputs' port buffers whose hold at FF is under 40 ps into delay cells of the same
footprint (``HB2xp67``). The block's flat timing times those outputs against the
mean arrival of every register, the partitions' too, which comes later at FF than
the top's own mean and shares less of the clock path, so the top alone read
+25.9 ps where the flat block read -3.9 ps (run record t14). The stage then fixes
what routing left: hold below the flow's repair margin (11 ps in
the partition, 5 ps at the top) in any scene, and slew, capacitance and fanout
violations. Every cell that was routed is locked first, so only new and resized
cells are legalized. The nets on those cells lose their wires and are routed
again, globally and then in detail, while the rest of the layout keeps its own.
The stage then places the fill cells and writes the database that the finish
stage checks, extracts and streams. With nothing to fix it says so and only fills.
Its summary (``reports/6_eco.summary.rpt``) gives setup and hold in every scene
before and after, and the cells added and resized and the nets rerouted.

Changes after sign-off
======================

A functional change after sign-off is made the way a change after tape-out must
be. The base layers of the signed-off top stay exactly as they are, and the
change is wired in the metal layers from the spare cells (section Spare cells).
The signed-off release keeps its RTL, testbench and scripts, so that make still
rebuilds its database. A change consists of four parts:

* The RTL and testbench change, as patches in ``eco/`` that ``make eco-source``
  applies to a copy under ``build/eco/src``.
* A plan, found in the routed top by ``make eco-plan``
  (``scripts/eco_status_plan.py``) and committed (``eco/status_summary.plan``).
  It names the nets that the change reads and cuts, the spare cell that each gate
  takes (the nearest free one of its type to the drivers of the nets that it
  joins), the tie-off nets that those pins leave, and the estimated wire.
* The top's ECO file (``flow/ljpme_spreader/eco_status.tcl``, ``make
  eco-top-status``). It reads the signed-off routed top, joins the spares' pins
  to their nets, takes them off their tie-offs, cuts the planned inputs over,
  routes only the nets that changed, and stops if any cell was added, removed,
  moved, turned or resized. A net that leaves a pin loses its wire and is routed
  again, while a net that only gains a pin keeps its wire and gets a branch,
  since a net routed again whole has its pins entered afresh, and the router then
  moved a via of a neighbouring net on a shared cell (run record e01). The fill
  stays as it is. The finish stage then
  checks, extracts and streams the result (``make finish-eco``, in
  ``build/ljpme_spreader_eco``).
* Its own sign-off configuration (``signoff/ljpme_spreader_eco.toml``). It
  includes the top's locked limits and has a ``[frozen]`` table that starts from
  the signed-off routed top and keeps its base layers, ports, pins and their
  order, outline and clock tree, while the signal routing layers M1 to M7 may
  change. Its goals on the change's own figures are set from the plan before the
  run.

``make signoff`` first builds and signs off the released levels. It then checks
that the committed plan still holds for the routed top, synthesizes the patched
RTL (the netlist that the change is proved equal to), applies the change, signs
it off and runs the own checks on the changed layout. The partition's sign-off
stands for both tops.

Release 1.4: STATUS summary bits
--------------------------------

A driver polls ``STATUS`` for busy at the end of every frame. Bits 5 and 6 tell
it in the same read whether the frame is usable, when it arms the next frame only
after that read: they gather every atom since the flags were last cleared, and
with frames overlapped busy does not fall between them (Interface, section
Registers).
The read multiplexer of the AXI slave returns ``{25'd0, range_flag, |sat_flags,
status}`` for ``STATUS`` in place of ``{27'd0, status}``. The slave already
receives ``sat_flags`` and ``range_flag`` for their own registers, so no port
changes, and the bits follow their flags with the same read timing.

In the routed top each bit of the read data register ``axi_rdata`` loads its
read value through an AO32 enable multiplexer. The read value of bits 5 and 6 is
0 for ``STATUS``, so the change ORs one term into the value input of each of
those two multiplexers:

* bit 5: value5 | select & (``sat_flags[0]`` | ... | ``sat_flags[6]``)
* bit 6: value6 | select & ``range_flag``

Here select is the read multiplexer's decode of ``read_word`` == 0, which the
plan proves over all 1,024 read words. The flag registers have inverted outputs,
and the read multiplexer's own inverters give the true ``sat_flags[6]`` and
``range_flag``.

=========== ======= ======================= ===========================================
Gate        Type    Spare                   Inputs
=========== ======= ======================= ===========================================
sat01       NAND2   ``spare_i19_nand2_0``   ``sat_flags[0]`` and ``[1]``, inverted
sat23       NAND2   ``spare_i19_nand2_1``   ``sat_flags[2]`` and ``[3]``, inverted
sat45       NAND2   ``spare_i20_nand2_0``   ``sat_flags[4]`` and ``[5]``, inverted
none0123    NOR2    ``spare_i19_nor2_0``    sat01, sat23
none456     NOR2    ``spare_i20_nor2_1``    sat45, ``sat_flags[6]``
saturated   NAND2   ``spare_i20_nand2_1``   none0123, none456
read5       AO21    ``spare_i20_ao21_0``    A1 select, A2 saturated, B value5
read6       AO21    ``spare_i17_ao21_0``    A1 select, A2 ``range_flag``, B value6
=========== ======= ======================= ===========================================

The outputs of read5 and read6 take the place of value5 and value6 at the B2
inputs of the two multiplexers. The eight spares come from three islands beside
the register map, each within 6.2 um of the nets that it joins. Twenty-four nets
change: the eight new ones, eleven that gain or lose a pin (six flag outputs, the
true ``sat_flags[6]`` and ``range_flag``, select, value5 and value6), and the
five tie-off nets that the joined inputs leave. The plan estimates 86.9 um of
added wire.

The new paths run from the ``core_clk`` flag registers to the ``axi_clk`` read
data register, a crossing timed over one ``core_clk`` cycle like every other read
of the core's registers. The read of the flags passes the four spare gates and
the AO32, and the existing reads of bits 5 and 6 gain the AO21. In the ECO stage
the worst of these paths met setup with 509.1 ps at SS, on the read of
``sat_flags[5]`` through ``SAT_FLAGS``, and the shortest, from ``range_flag``,
met hold with 72.9 ps at FF. Every other path keeps its slack, since no cell
moves.

The testbench change (``eco/status_summary_tb.patch``) checks bits 5 and 6 of
``STATUS`` wherever the testbench checks ``SAT_FLAGS`` and ``RANGE_ERRORS``,
includes them in every expected ``STATUS`` value, and reads ``STATUS`` in the
cycles of a core reset taken with both flags set. Each mutant of the changed RTL
line is a fault of the ECO's sign-off configuration, which the bench must catch.

From release 2.0 bits 5 and 6 are in the RTL and the testbench, and release 1.4's
ECO is built only from its own commit, ``0d1f0f9``.

Budgets
=======

Spread-done latency
-------------------

The figure is the cycle in which ``grid_spread_done`` is high minus the cycle in
which the last atom was accepted, with the atom FIFO empty at that acceptance and
the previous frame's last READ packet issued.
The specification's limit is 32 cycles at ``LANES`` = 2.

============================================================= ========== ==========
Step                                                          Free slot  Worst gap
============================================================= ========== ==========
last atom accepted at the west port                           a          a
previous atom popped                                          before a   a + 1
last atom in the show-ahead register                          a + 1      a + 4
last atom popped                                              a + 1      a + 9
broadcast register drives the west partitions (c)             a + 5      a + 13
west partition done, c + 16                                   a + 21     a + 29
east partition done, one hop later                            a + 22     a + 30
``grid_spread_done`` register                                 a + 23     a + 31
============================================================= ========== ==========

With a free slot the figure is 23 cycles, or 24 when the slot's parity costs a
cycle (the slot counter keeps its parity across frames and readouts). The worst
case is two atoms accepted in consecutive cycles, the earlier one popped a cycle
late for parity, in a + 1. The last atom then finds the show-ahead register
busy, goes through the FIFO SRAM (valid in a + 4), and is popped in its slot
8 cycles after the previous pop, for 31 cycles, one within the limit of 32.

At ``LANES`` = 1 the same steps give 31 cycles with a free slot, or 32 when the
slot's parity costs a cycle, and 47 in the worst case (the slot comes 16 cycles
after the previous pop and the partition's done latency is 24), above the 40
cycles that the requirements accept at one lane.

Critical path of the bank add
-----------------------------

The banks are fully booked, so the add cannot take a second cycle. The path runs
from the SRAM clock through the read data, the forwarding select and a 32-bit
saturating add into the sum register, under the 25% SLVT cap.

=============================================== ========== ========== ==========
Item, ps                                        1.0 GHz    1.1 GHz    Status
=============================================== ========== ========== ==========
clock period                                    1000       909
setup uncertainty                               -30        -30        limit
SRAM clock to read data, typical view           218        218        Liberty
10% derate of the typical view at SS            22         22         estimate
wire from the macro pins into the channel       40         40         budget
forwarding select (one AO22 level)              30         30         budget
32-bit prefix adder                             250        250        budget
overflow detect and clamp select                80         80         budget
OCV, 5% of the cell delays above                30         30         budget
flop setup                                      30         30         budget
sum of the path                                 700        700
margin                                          270        179
=============================================== ========== ========== ==========

The SRAM's timing model is typical only, so every figure that rests on it is an
estimate, and the derate stands in for the missing slow corner. The placed
partition of run p09 meets the clock with 7.9 ps of slack at the slow corner on
estimated wires, and the routed partitions of runs p19 and p20 with 11.7 ps and
12.8 ps at SS (sign-off runs s02 and s12). The lanes'
multipliers (16 x 16, 32 x 16 and seven 12 x 48 with rounding) are spread over
the lane's 5 stages to fit the same period.

At 909 ps the estimate still leaves 179 ps, but the measured slack does not follow
it. Release 1.3's partition signs off at 1 ns with +22.9 ps at SS (run s18), so
its worst paths miss 909 ps by about 68 ps, and the 1.1 GHz closure is planned from
release 1.3's routed layouts timed at 909 ps (run record s20), not from the table
(design review, finding V1). That timing put the worst paths in the lanes, not
here: the last stage's product from the sequencer's coefficient register missed by
72.3 ps and the lane's first two stages by 62.9 ps, while this add missed by
18.2 ps and the read data and bank sums into the readout by up to 39.3 ps, with the
SRAMs clocked 30 ps ahead. From release 2.0 the partition is synthesized at 909 ps
and its SRAMs are clocked 50 ps ahead (run record p24).

Hold at the partition boundaries
--------------------------------

The broadcast, the readout and the AXI crossings run between different branches of
the clock tree, and at the fast corner OCV on the unshared branches works against
hold on these short paths. Every partition port is registered, so a boundary path
is a flop, a wire and a flop. The driving side carries the skew: broadcast and
readout outputs have a minimum delay of -40 ps, so they hold 40 ps past the mean
clock edge, and inputs have 0. With the 8 ps hold uncertainty of the driving
side, the two checks cover a receiving mean clock up to 48 ps later than the
driving one. The scan inputs keep a minimum of -40 ps, since the top drives them
from its own ports.

================================================ ======= ===========
Item, fast corner                                ps      Status
================================================ ======= ===========
H-tree tap spread                                15      limit
OCV, 10% of about 150 ps of unshared tree        15      estimate
flat timing against the partition alone          6       estimate
expected skew between mean clock arrivals        36
allowed by the budgets, 8 + 40                   48
margin                                           12
================================================ ======= ===========

An output's flop and port buffer give it 56 ps or more at the fast corner, so the
40 ps cost no hold cells there. Carried by the inputs instead, as in release 1.0,
the same 40 ps took 1,681 hold cells in each partition (run record a01).

The strips' registers that drive partition inputs (the west partitions'
broadcast, every partition's reset) have no output budget of their own. Their
tree is balanced to the partitions' mean flop arrival, and the top's hold repair
pads each such path against the partition's timing view, so the top, not the
partition, carries the skew there. A top built by another flow must do the same:
at every partition input but the scan inputs, data may change no earlier than
the receiving partition's mean clock edge at the fast corner. The SRAM inputs need 50 ps of hold at every corner as well. Hold buffers
must stay under 10% of the standard-cell area at each level. Flat timing with
parasitics must show the partitions' mean arrivals within 48 ps at the fast
corner and 70 ps at the slow one. On the routed top of run t12 the mean arrivals
of the strips and the partitions lie within 12.8 ps at SS (run s12), and the neighbor paths
meet hold at both corners (README, targets table).

Setup across the same boundaries is shared out in shares of the period at the
partition ports, each rounded to the picosecond: 55% of input delay and 50% of
output delay, and 60% and 70% at the scan inputs and outputs. After the 30 ps setup
uncertainty they leave the partition the windows below, and the period less the
uncertainty and both windows is left for the channel and the skew at the slow corner
(57 ps estimated). The hold budgets above do not scale with the period and are the
same at both grades.

================================================ ========== ==========
Item, slow corner, ps                            1.0 GHz    1.1 GHz
================================================ ========== ==========
clock period                                     1000       909
input delay, 55%                                 550        500
output delay, 50%                                500        455
input pin to register                            420        379
register to output pin                           470        424
left for the channel and the skew                80         76
scan input delay, 60%                            600        545
scan output delay, 70%                           700        636
================================================ ========== ==========

Top port windows
----------------

The top's port budgets are the neighbors' and stay in ns at both grades
(Integration notes, section Port budgets), so the window left inside the top
after the budget and the 30 ps setup uncertainty shrinks by the 91 ps of the
period. Budgets scaled with the period would leave the neighbors less time than
their own timing needs (design review, finding V2).

================================================ ========== ========== ==========
Ports, slow corner                               Budget     1.0 GHz    1.1 GHz
================================================ ========== ========== ==========
west port and ``core_rst_n``                     450 ps     520 ps     429 ps
east port                                        400 ps     570 ps     479 ps
AXI4-Lite and ``axi_rst_n``, on ``axi_clk``      1.0 ns     970 ps     788 ps
scan, functional mode                            450 ps     520 ps     429 ps
================================================ ========== ========== ==========

Static IR drop
--------------

The 2.5% limit per rail is shared between the levels, since their drops add:
1.5% for the top and 1.0% for the partition. At 1.0 GHz the analysis takes 4 mW
for each ``fakeram_256x128`` and 1.5 mW for each ``fakeregfile_64x64`` at full
activity (estimates), and 1.1 times as much at 1.1 GHz (section Size). It takes the
cells' power from the activity of the sustained workload.

At the top, each partition is a load of its eight SRAMs (32 mW) and its cells.
Sign-off counts each ``ljpme_partition`` at the power of its own sign-off run at
the same grade (46.6 mW in run s12 at 1.0 GHz, from the sustained workload, SRAMs
included), and draws it
from the partition's M5 supply pins at their middle height. The top's grid
therefore carries a VSS and VDD strap pair on M6 astride that line and an M8
pair centred on it, with M7 straps over the partitions twice as dense as the
core's, so that the current rises to the bumps without running along the thin M5
pins (run records t09 and t10).

Sign-off feeds each rail at the top's bump array (``signoff/ljpme_spreader.sources.toml``,
written by the power grid stage), not over whole M9 straps. The bumps of one rail
stand 28.8 um apart, and the two rails interleave at 20.4 um, with 12 um pads on
M9 straps 3.6 um wide. At 43.2 um the register files at the west edge dropped
1.87% on VSS, because their current ran 30 um along M8 from the first VSS column
(run record t11).


Verification
============

The reference model in ``model/`` is bit-exact to this specification. Given the
coefficient table and the atom records of each frame, it gives the seven grids,
the saturation flags, the range-error count and the 2,048 beats in port order.
The cases in ``tests/cases/`` are worked by hand and typed in, and
``python3 model/check_cases.py`` runs them all against the model. The model can
also run a case and write the table, the records and the expected beats as hex
files for a simulation (``python3 model/ljpme_model.py run CASE --dump DIR``).

The top-level testbench is written from this specification and checks every beat
against its own scoreboard. Its ``workload`` run prints the three figures that
the specification limits: ``cycles_per_atom`` (at most 8), ``spread_done_cycles``
(at most 32) and ``readout_cycles`` (at most 2,048).

RTL freeze
----------

The RTL of both levels is frozen at commit ``b498973`` (2026-12-23), once the
bench covered 100% of its lines and branches and the first full pass had run.
From the freeze, coverage runs in CI, and an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message and in
the run table.
