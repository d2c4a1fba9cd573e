=========
Interface
=========

This document gives what you see at the ports and registers of ``ljpme_spreader``,
and the ports and latencies of ``ljpme_partition`` for integration. Cycle counts
are ``core_clk`` cycles unless a row says otherwise. The arithmetic is given in
the specification and the reference model in ``model/`` computes it bit for bit.


Top ports
=========

Every top output is driven by a register, and every input is registered at or
near its port.

Clocks, resets and test
-----------------------

================ ==== ===== =============================================================
Port             Dir  Width Description
================ ==== ===== =============================================================
``core_clk``     in   1     1.0 GHz core clock
``core_rst_n``   in   1     core reset, synchronous to ``core_clk``, active low
``axi_clk``      in   1     500 MHz, rising edges on every other ``core_clk`` rising edge
``axi_rst_n``    in   1     AXI reset, synchronous to ``axi_clk``, active low
``scan_en``      in   1     scan shift enable, 0 in functional mode
``scan_in``      in   36    scan chain inputs
``scan_out``     out  36    scan chain outputs: [3:0] top, [11:4] ``u_part_sw``,
                            [19:12] ``u_part_nw``, [27:20] ``u_part_se``,
                            [35:28] ``u_part_ne``
================ ==== ===== =============================================================

The scan outputs are tied low in the RTL and connected when the chains are
stitched after placement.

West port (atoms)
-----------------

================ ==== ===== =============================================================
Port             Dir  Width Description
================ ==== ===== =============================================================
``atom_valid``   in   1     a record is offered
``atom_ready``   out  1     the spreader takes a record at this edge if valid is high
``atom_data``    in   64    x [17:0], y [35:18], z [53:36], type [61:54], [63:62] ignored
================ ==== ===== =============================================================

A record is accepted at a rising edge of ``core_clk`` at which ``atom_valid`` and
``atom_ready`` are both high. Only accepted records count, so you may drop
``atom_valid`` or change ``atom_data`` between handshakes. ``atom_ready`` is low:

* from the second rising edge at which ``core_rst_n`` is low until the bank
  clear has ended,
* at a frame boundary while no frame length is armed,
* when the atom FIFO and its show-ahead register hold 129 records.

It is high otherwise.

At most 128 records wait in the FIFO and one in the show-ahead register.

East port (grid)
----------------

==================== ==== ===== ===========================================================
Port                 Dir  Width Description
==================== ==== ===== ===========================================================
``grid_valid``       out  1     a beat is offered
``grid_ready``       in   1     the receiver takes the beat at this edge if valid is high
``grid_data``        out  448   beat, format below
``grid_spread_done`` out  1     one-cycle pulse, once per frame, when every update of the
                                frame has been written
==================== ==== ===== ===========================================================

A beat is taken at a rising edge at which ``grid_valid`` and ``grid_ready`` are both
high. Once ``grid_valid`` is high it stays high, with ``grid_data`` unchanged,
until the beat is taken or a core reset drops it. ``grid_spread_done`` does not
wait for ``grid_ready`` and comes before the frame's first beat.

A frame sends exactly 2,048 beats, t = 0 to 2047, in this order and format:

============ ====================================================================
Bits         Contents of beat t
============ ====================================================================
447:224      point x = 2 t[10:8] + 1, y = t[7:4], z = t[3:0]
223:0        point x = 2 t[10:8], y = t[7:4], z = t[3:0]
============ ====================================================================

Within each half, grid k (0 to 6) is in bits 32k + 31 : 32k as a 32-bit two's
complement value in Q7.25. Every value is read once and cleared, so the next
frame starts from zero.

North port (AXI4-Lite)
----------------------

================================================ ==== ========= ================================
Port                                             Dir  Width     Description
================================================ ==== ========= ================================
``axi_awvalid``, ``axi_awaddr``                  in   1, 12     write address (byte address)
``axi_awready``                                  out  1
``axi_wvalid``, ``axi_wdata``                    in   1, 32     write data, always a full word
``axi_wready``                                   out  1
``axi_bvalid``, ``axi_bresp``                    out  1, 2      write response
``axi_bready``                                   in   1
``axi_arvalid``, ``axi_araddr``                  in   1, 12     read address (byte address)
``axi_arready``                                  out  1
``axi_rvalid``, ``axi_rdata``, ``axi_rresp``     out  1, 32, 2  read data and response
``axi_rready``                                   in   1
================================================ ==== ========= ================================

All AXI ports are on ``axi_clk``. There is no AWPROT, ARPROT or WSTRB. Address
bits 1:0 are ignored. The response is OKAY (0) for a mapped address and DECERR
(3) for an unmapped one, and a read of an unmapped address returns 0.

The slave handles one write and one read at a time. The write address and data
may come in either order or together. ``axi_awready`` falls when the address is
taken and ``axi_wready`` when the data is taken, and both rise again in the cycle
in which the write's response is raised, so the next write's address and data can
be taken while that response waits. The next write acts only after the response
has been taken. ``axi_bvalid`` rises at most 10 ``core_clk`` cycles after the
later of the write's address and data handshakes, or after the previous write's
response has been taken if that is later: up to 10 for a ``TABLE_CMD`` that
meets an atom's lookup, 4 for the other writes that reach into the core, and 2
for the other registers.

``axi_arready`` stays low until the read data has been taken. A read returns the
register as it stands in the second ``core_clk`` cycle after the edge of its
address handshake, the cycle that ends at the next ``axi_clk`` edge. It therefore
shows every event up to the ``core_clk`` edge between the two ``axi_clk`` edges,
and none at the second of them.

Writes that reach into the core domain (``FRAME_ATOMS``, ``SAT_FLAGS``,
``RANGE_ERRORS`` with bit 31 set, ``TABLE_CMD``) are answered after the core has
acted on them. While the core is in reset or clears its banks, ``axi_awready``
and ``axi_wready`` are low, and reads are still served.


Registers
=========

Byte addresses, 32-bit words. Fields not listed read as 0 and ignore writes.
Writes to read-only registers are answered OKAY and change nothing.

============ ================ ======= ===== ==============================================
Address      Name             Access  Reset Fields
============ ================ ======= ===== ==============================================
0x000        ``STATUS``       RO      C     [0] busy, [1] armed, [2] spreading,
                                            [3] reading out, [4] core in reset or clearing,
                                            [5] saturated, [6] range error (from release 1.4)
0x004        ``FRAME_ATOMS``  RW      A     [23:0] frame length, arms the next frame
0x008        ``ATOM_COUNT``   RO      C     [23:0] atoms accepted in the current or last frame
0x00C        ``FIFO_LEVEL``   RO      C     [7:0] records waiting, 0 to 129
0x010        ``SAT_FLAGS``    W1C     C     [6:0] sticky saturation flag of grid 0 to 6
0x014        ``RANGE_ERRORS`` RO, W1C C     [15:0] out-of-range atoms, stops at 65,535,
                                            [31] flag. Writing 1 to bit 31 clears both.
0x020        ``TABLE_INDEX``  RW      A     [7:0] atom type for ``TABLE_CMD``
0x024        ``TABLE_DATA0``  RW      A     [11:0] c0, [27:16] c1
0x028        ``TABLE_DATA1``  RW      A     [11:0] c2, [27:16] c3
0x02C        ``TABLE_DATA2``  RW      A     [11:0] c4, [27:16] c5
0x030        ``TABLE_DATA3``  RW      A     [11:0] c6
0x034        ``TABLE_CMD``    WO      none  1: write ``TABLE_DATA0`` to ``TABLE_DATA3`` to
                                            entry ``TABLE_INDEX``. 2: read that entry into
                                            ``TABLE_DATA0`` to ``TABLE_DATA3``. Other
                                            values do nothing. Reads as 0.
============ ================ ======= ===== ==============================================

Reset: A means that ``axi_rst_n`` clears the register to 0, C that ``core_rst_n``
does. Coefficients are 12-bit two's complement (Q1.11).

``STATUS`` fields:

* busy is high while the core is in reset or clearing, or from a frame's first
  accepted atom until its last beat has been taken at the east port.
* armed is high while a ``FRAME_ATOMS`` length waits for the next frame.
* spreading is high from a frame's first accepted atom through the cycle in
  which its ``grid_spread_done`` is high.
* reading out is high from the pop of the frame's last atom from the FIFO to the
  frame's last beat at the east port.
* saturated (from release 1.4) is high while any flag of ``SAT_FLAGS`` is set. It
  clears when you have cleared every flag, and on a core reset.
* range error (from release 1.4) is high while the range flag (bit 31 of
  ``RANGE_ERRORS``) is set. It clears when you write 1 to that bit, and on a core
  reset.

Bits 5 and 6 are read through the same path as ``SAT_FLAGS`` and ``RANGE_ERRORS``,
so a read of ``STATUS`` shows the flags as a read of those registers in the same
cycle would.

The flags, and ``STATUS`` bits 5 and 6, gather every atom since they were last
cleared. A frame whose records already wait in the FIFO is checked and spread
from the previous frame's last READ packet on, before that frame's last beat, so
to charge the flags to one frame, read and clear them after its last beat and
before you arm the next frame.

``STATUS`` in a core reset. From the first rising edge of ``core_clk`` at which
``core_rst_n`` is low, bits 0 and 4 are high and the other fields go on as
before, so a read can show both (0x71 when the core is idle with both flags
set, 0x73 with a frame armed as well). At the fourth such edge the arm, the
frames, ``ATOM_COUNT``, ``FIFO_LEVEL`` and the flags are cleared, and from then
on ``STATUS`` reads 0x11 up to the 260th rising edge at which ``core_rst_n`` is
high, where the bank clear ends. From that edge it reads 0 until a frame is armed or a flag sets. An AXI
reset alone clears only the arm, so the flags and bits 5 and 6 (from release
1.4) stay as they were.

Frame arming. A write with a nonzero length field arms the next frame with that
length, and one whose length field is 0 disarms. The frame's first accepted atom
consumes the arm, and the atom that completes the count is the frame's last. At a frame boundary
``atom_ready`` stays low until a length is armed. Write ``FRAME_ATOMS`` once for
each frame, while armed is 0 (a second write before the frame's first atom
replaces the first). ``FRAME_ATOMS`` reads back the last value written.

Coefficient table. To write entry T, write ``TABLE_INDEX`` = T, the four
``TABLE_DATA`` registers, then ``TABLE_CMD`` = 1. To read it back, write
``TABLE_INDEX`` and ``TABLE_CMD`` = 2, then read the ``TABLE_DATA`` registers. The
B response of ``TABLE_CMD`` comes after the access is done in the core domain.
Neither reset changes the table, and after power-up its contents are undefined
until you write them.


Requests that meet
==================

This table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two atoms of a frame update one grid point.
     - Both updates are applied, in the order in which the atoms were accepted.
       Each product is rounded on its own before its saturating add. The order
       changes the result only when a sum saturates.
   * - A table write or read (``TABLE_CMD``) against an atom's lookup.
     - The lookup has priority and the command waits for a free table cycle,
       which comes within one atom slot. A lookup of the entry being written
       reads the old or the new entry, depending on which reached the table
       first. An atom accepted after the B response of ``TABLE_CMD`` = 1 sees
       the new entry. To change the table for a frame, wait for that response
       before you write the frame's ``FRAME_ATOMS``. Atoms look up their entry
       when they leave the atom FIFO, so change an entry that an earlier frame
       uses only after that frame's ``grid_spread_done``.
   * - An AXI read and write of one register.
     - A read returns the register as it stands in the second ``core_clk`` cycle
       after the edge of its address handshake. A read whose address handshake
       is no later than the later of the write's address and data handshakes
       returns the old value. A read whose address handshake is at or after the
       edge that raises the write's B response returns the new value. Between
       the two the order is free.
   * - A ``SAT_FLAGS`` clear against a new saturation event of the same grid.
     - The flag stays set, and so does ``STATUS`` bit 5 (from release 1.4).
       Flags of other grids clear as written.
   * - A ``SAT_FLAGS`` clear of some of the set flags.
     - The flags written as 1 clear and the others stay set. ``STATUS`` bit 5
       (from release 1.4) stays high while any flag is set.
   * - A ``RANGE_ERRORS`` clear against a new out-of-range atom.
     - The count becomes 1 and the flag stays set.
   * - A ``RANGE_ERRORS`` write with bit 31 low.
     - The count and the flag are kept, and ``STATUS`` bit 6 (from release 1.4)
       stays high while the flag is set.
   * - A ``FRAME_ATOMS`` write against the frame's first atom.
     - A write that reaches the core in the same cycle as the first atom arms
       the following frame, and the atom takes the length armed before it.
   * - ``core_rst_n`` against an atom, a beat or an AXI write.
     - ``atom_ready``, ``grid_valid``, ``axi_awready`` and ``axi_wready`` fall
       within 4 cycles of the reset's start and stay low until the bank clear
       has ended. Records in the FIFO,
       including any accepted in those 4 cycles, the grid in flight and the
       frame are lost, and the banks are cleared. A write whose turn to act
       comes while the core is in reset or clears its banks is answered OKAY
       without effect in the core. A write waiting behind a held response acts
       when its turn comes after the clear. A table write is done in full
       or not at all. Reads are served throughout, and ``STATUS`` reads 0x11
       from the fourth edge of the reset until the bank clear has ended.
   * - ``axi_rst_n`` against an AXI transfer or a frame.
     - The slave drops its outstanding transfers and its ready and valid outputs
       are low during the reset. The core treats any pending request as absent,
       and the armed length is cleared, so you write ``FRAME_ATOMS`` again for
       the next frame. A first atom accepted up to the first ``core_clk`` edge
       after the first ``axi_clk`` edge at which ``axi_rst_n`` is low still takes
       the armed length. No register shows in every case whether it did, so
       with a frame armed, hold that frame's records back until the reset has
       ended, or reset the core as well. A frame that is spreading or being
       read out goes on to its end.

Reset lengths and the first accesses after each reset are given in the specification
(section Resets).


Partition ports
===============

Every partition input except the two straps is registered on entry, and every
output is driven from a register, so no path crosses a partition
combinationally. The straps are constants at the top and feed the point address
logic directly.

======================== ==== ===== ==========================================================
Port                     Dir  Width Description
======================== ==== ===== ==========================================================
``core_clk``             in   1     clock, pin at the center of the outline on M5
``core_rst_n``           in   1     reset, registered on entry
``pos_x``, ``pos_y``     in   1, 1  position straps, tied at the top
``scan_en``              in   1     scan shift enable
``scan_in``              in   8     scan chain inputs
``scan_out``             out  8     scan chain outputs
``bcast_in_valid``       in   1     packet present, a one-cycle pulse
``bcast_in_op``          in   2     0 SPREAD, 1 EMPTY, 2 READ
``bcast_in_last``        in   1     last atom of the frame, or beat 2047
``bcast_in_index``       in   12    SPREAD and EMPTY: {i_z, i_y, i_x}, 4 bits each.
                                    READ: beat t in [10:0]
``bcast_in_weight``      in   192   w_{axis,k} at 64 axis + 16 k, axis 0 x, 1 y, 2 z
``bcast_in_coef``        in   84    c_g at 12 g
``bcast_out_*``          out        the same fields, one cycle later
``rdo_in_valid``         in   1     forwarded point present
``rdo_in_done``          in   1     west neighbour's done
``rdo_in_sat``           in   7     west neighbour's saturation events
``rdo_in_data``          in   224   west neighbour's point
``rdo_out_valid``        out  1     own point present
``rdo_out_done``         out  1     own done or the registered ``rdo_in_done``
``rdo_out_sat``          out  7     own events or the registered ``rdo_in_sat``
``rdo_out_data``         out  448   [447:224] own point, [223:0] the registered ``rdo_in_data``
======================== ==== ===== ==========================================================

West partitions take the broadcast from the top and feed ``bcast_out_*`` to the
east partition of their row. Their ``rdo_out_data[447:224]`` feeds the east
partition's ``rdo_in_data``, with ``rdo_out_valid``, ``rdo_out_done`` and
``rdo_out_sat``, and their ``rdo_in_*`` are tied to zero. The east partitions'
``rdo_out_*`` go to the east strip, and their ``bcast_out_*`` are left open.

============================================== ============ ============
Latency from the packet on ``bcast_in`` (c)    ``LANES`` 2  ``LANES`` 1
============================================== ============ ============
``bcast_out_*``                                c + 1        c + 1
READ: own point on ``rdo_out_data[447:224]``   c + 4        c + 4
SPREAD or EMPTY with last: ``rdo_out_done``    c + 16       c + 24
``rdo_in_*`` to ``rdo_out_*``                  1            1
============================================== ============ ============

The partition acts on a READ of beat t only if t[4] (the y parity) equals
``pos_y``. The packet rules that the top must keep are given in the specification
(section Pipeline and latencies). After ``core_rst_n`` ends the partition clears
its banks for 256 cycles and ignores packets meanwhile.
