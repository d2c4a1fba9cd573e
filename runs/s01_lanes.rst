Lanes per partition (s01)
=========================

``LANES`` is set by the first synthesis of the partition at both values, to the one that comes nearest
the planned 28,000 cells. ``make count`` synthesizes the partition twice from edited copies of the
package in ``build/count`` and leaves the committed package alone.

The counts below are from ``make count`` at commit ``17ad21e``, with the synthesis settings of the
flow (modules kept apart, registers kept, SS libraries, flops with scan twins).

========  ===============  =======  ==========  =====================
LANES     standard cells   flops    SLVT share  distance from 28,000
========  ===============  =======  ==========  =====================
2         33,415           2,915    15.5%       +5,415
1         22,084           2,473    10.2%       -5,916
========  ===============  =======  ==========  =====================

Two lanes come nearer, so ``LANES`` stays at 2, and the locked goals of 8 cycles an atom and 32 cycles
to spread-done apply as they stand. No goal is pending for this reason.

The margin is small (about 500 cells), and the count moves with the synthesis settings: keeping the
modules apart alone added 7% (run p07). At one lane the worst spread-done latency would be over 40 cycles,
above the 40 that the requirements accept for one lane, so the one-lane fallback would itself need a
shorter pipeline.

The 2-lane partition is 19% above the planned 28,000 cells. The lanes' twelve 12 x 48 products take
most of it. The outline was sized from the synthesized area at 53% (run p09), not from the planned
count, so the floorplan follows the real size.
