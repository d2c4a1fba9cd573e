=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
had only the requirements and the plan, which gave R1 to R10. A second review
gave S1 to S4, and a review of the changes of release 1.1 against the
requirements and the plan gave T1 to T7. The change of release 1.4, the STATUS
summary bits made as a metal-only ECO (specification, section Changes after
sign-off), was reviewed by one reviewer with only the requirements, the
interface and the plan of the change, which gave U1 to U6. Each finding was shown with a failing
case or an argument. The last column names
the testbench run (``+test=NAME``) or the flow run that covers the finding.
The fixes of R1 to R4 and S3 are also undone one at a time by the patches in
``tests/faults/``, which the sign-off's faults check plants in a copy of the
project. Each was seen to fail its run once: ``reset`` without the bank clear
(R1), ``reset`` and ``reset_table`` with writes taken during a core reset
(R2), ``range`` without the empty packet (R3), ``workload`` with a skid FIFO one
beat short, whose readout takes 2,340 cycles (R4), and ``hazard`` with atoms an odd number of
cycles apart (S3).

The 1.1 GHz plan of release 2.0 (specification, sections Levels, clocks and
modes, and Budgets) was reviewed once against the requirements, for its
clocking and its budgets, which gave V1 to V5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The banks are not cleared after reset. From an all-ones start every
       accumulator reads -1 LSB, a random start sets false saturation flags,
       and a mid-frame core reset leaves partial sums.
     - serious
     - When ``core_rst_n`` ends each partition writes zero to all 256 addresses
       of its banks, one a cycle. ``atom_ready`` is low and busy high until then.
     - ``reset``
   * - R2
     - A toggle request misfires when one domain is reset alone: an AXI reset
       writes reset data into type 0, and a core reset replays the last request.
     - serious
     - Four-phase level handshakes with idle reset values, each side treating the
       other's reset as idle. No AXI write to the core domain is accepted while
       the core is in reset.
     - ``reset_table``, ``reset``
   * - R3
     - The frame end rested on a bit that the streamer does not send, so no
       spread-done came, and an out-of-range last atom lost its marker.
     - serious
     - The frame length comes from ``FRAME_ATOMS`` and the last atom is marked in
       the FIFO word. An out-of-range atom sends an empty packet.
     - ``range``
   * - R4
     - A skid FIFO of 10 beats against a credit loop of 11 to 15 cycles stretches
       the readout to 2,253 to 3,072 cycles.
     - serious
     - The FIFO depth equals the counted loop (8 beats as built), read-and-clears
       skip the lane, and ``readout_cycles`` counts from the first beat to the
       last at the port.
     - ``workload`` (``readout_cycles``), ``stall``
   * - R5
     - A merge register after the east partition's inputs pairs the odd point of
       beat t with the even point of beat t - 1.
     - moderate
     - ``rdo_out_data`` is driven straight from the readout register and the
       ``rdo_in_data`` register.
     - ``random`` (both halves of every beat are checked)
   * - R6
     - The ``LANES`` rule could choose 1 lane, which misses the locked 8 cycles an
       atom and 32 cycles to spread-done.
     - moderate
     - The requirements accept 16 and 40 at 1 lane. If the count sets ``LANES`` to
       1 the goals are locked again, and stand as pending until then.
     - cell counts at 1 and 2 lanes (``make count``), run s01: 33,415 at 2 lanes, 22,084 at 1
   * - R7
     - The spread-done count left out the east hop, a lane too short for the
       products at SS, and a slow weight generator, for 33 to 35 cycles.
     - moderate
     - Weights in at most 4 cycles overlapped with the table, a 5-stage lane, and
       the hop counted. The count is kept stage by stage in the specification.
     - ``workload`` (``spread_done_cycles``)
   * - R8
     - The accumulator format could be read as 31 or 32 bits, so the model and
       the RTL could saturate at different points.
     - moderate
     - 32-bit two's complement with 25 fraction bits, written Q7.25, with the Q
       convention stated once.
     - ``saturation``, ``tests/cases/saturation.case``
   * - R9
     - The H-tree ran its horizontal trunk on M7 and its drops on M6, against the
       kit's routing directions and across the straps.
     - moderate
     - Trunk on M6 in the horizontal channel, drops on M7, with strap gaps at the
       column centers and over the channel.
     - ``make own-clocks``: tap spread 0.6 ps at SS and 0.4 ps at FF (run t09)
   * - R10
     - The locked cell counts (56,000 and 22,000) read as twice the planned sizes.
     - moderate, not taken
     - The lock's count is a ceiling of twice each estimate. The planned sizes stay
       28,000 and 11,000 and the floorplan check holds utilization to the outline.
     - floorplan check of the placed partition in CI (``make ci-targets``): utilization 52.97% at the floorplan
   * - S1
     - ``FRAME_ATOMS`` was sampled at a frame's first atom, before the host had
       written the next length, and an AXI reset alone left the next frame with
       length 0, which never ends.
     - serious
     - Per-frame arming: each nonzero write arms one frame, ``atom_ready`` stays
       low at a frame boundary until a length is armed, and both resets clear the
       arm.
     - ``range``, ``reset``
   * - S2
     - The top's IR analysis has no load for the four partitions. The top's
       limits give power only for the macros it sees, so the partitions' 32 SRAMs
       and their cells are left out.
     - serious
     - No change to the limits. The sign-off command's power check takes each
       hardened block's power from that block's own sign-off run unless a
       ``macro_mw`` entry overrides it, and the block's supply pins on M5 carry
       it into the top's grid. The partition's run uses the sustained
       workload, SRAMs included. The top's whole run confirmed it: each
       ``ljpme_partition`` counted with the 60.1 mW of its own run. The top's
       drop first failed its 1.5% share (2.02% on t09); strap pairs on M6 and
       M8 along the partitions' pin middles, and a finer bump array, brought
       it to 0.72% on VDD and 1.12% on VSS, fed at the bumps (run s06).
     - top sign-off power and ir checks (``runs/t09_top_static_drop.rst``,
       ``runs/t10_top_grid_and_ports.rst``, ``runs/t11_top_bump_sources.rst``,
       ``runs/s06_top_signoff.rst``)
   * - S3
     - Atoms issued an odd number of cycles apart make a bank read and write in
       the same cycle.
     - serious
     - Atoms start an even number of cycles apart, each write is timed from its
       own read, and the readout starts after the last bank write.
     - ``hazard``
   * - S4
     - Spread-done took 33 cycles when the last atom closely followed another.
     - moderate
     - An atom is popped only with a reserved broadcast slot, which cuts the
       free-slot latency to 23 cycles (26 allowed) and the worst gap to 31.
     - ``workload`` (spread-done sweep over the last gap)
   * - T1
     - The broadcast and readout outputs now hold 40 ps past the mean clock
       edge and the partition inputs take 0, where the plan lets the
       partition's input budgets carry the skew. The strips' registers that
       drive partition inputs (the west partitions' broadcast, the resets) have
       no such output budget, so a strip register 36 ps ahead of the receiving
       mean could miss hold by about 24 ps.
     - moderate
     - The split is kept, because the outputs meet the 40 ps with their own
       flop and buffer while the inputs took 1,681 hold cells (run record a01).
       The top's hold repair pads the strip paths against the partition's
       views, and the specification (section Hold at the partition boundaries)
       states what a top must guarantee at the partition inputs.
     - top sign-off hold at FF; flat neighbor hold, west strip to partitions
       (``make own-flat``)
   * - T2
     - The scan inputs' functional maximum of 600 ps leaves the top 150 ps
       from its own scan ports at 450 ps.
     - minor
     - The top's own sign-off and the flat timing time these paths.
     - top sign-off setup; ``make own-flat``
   * - T3
     - Each SRAM's clock gate comes after the register tree's leaves, so the
       SRAMs' inputs lose hold margin and the gate enables lose setup room.
     - minor
     - Each bank SRAM's gate is an ICGx4 beside its clock pin, hung on the
       tree net that brings the SRAM nearest its lead. The remaining lateness
       costs hold cells on the SRAMs' data pins, counted in the run records.
     - partition and top sign-off slack, clock gating checks at SS and FF
   * - T4
     - The register file's write and read clocks come from two gates, and its
       Liberty has no arc between them, so their skew is not bounded by timing.
       An entry is read one cycle after it is written at the earliest.
     - minor
     - No change: the two gates sit beside each other on one tree net, and a
       cycle separates every write from the read of the same entry.
     - ``workload``, ``stall`` (atom FIFO through full and empty)
   * - T5
     - The sticky bit from trailing zeros is exact: the low 24 bits of a
       signed 12-bit coefficient times a 24-bit weight half are zero exactly
       when their trailing zeros add up to 24 or more, or either is zero.
       Rounding to nearest even is unchanged.
     - none
     - Proved by the equivalence check of the lane and of the partition, and
       checked over every coefficient against each count of trailing zeros.
     - ``tools/equivalence.sh`` (``make eq-partition``)
   * - T6
     - The testbench barely reaches exact ties in the lanes: a lane with an
       off-by-one sticky bit differed in 30 of 2.8 million constructed values,
       all ties, which the workload's weights seldom produce.
     - minor
     - Listed as a weakness of the locked testbench. The equivalence check
       carries the sticky bit's correctness.
     - ``make eq-partition``
   * - T7
     - Gating cannot lose an access: every enable that opens a gate is the
       macro's own enable, the models change nothing and hold their outputs
       while it is low, the bank clear and read-and-clear open the gate through
       ``write_valid`` and ``command_read``, and scan shift forces every gate
       open.
     - none
     - No change.
     - every testbench run; ``reset``, ``stall``, ``workload``
   * - U1
     - A script of the project's own that plants each mutant of the changed RTL
       line and runs the testbench on it copies a check that the sign-off
       command makes, which the requirements rule out.
     - serious
     - The mutants of the changed line (each flag left out of the OR, the OR
       made an AND, each bit stuck at 0 and at 1, the bits swapped, another bit
       for the range flag, the bits read in another register) are faults of the
       ECO's sign-off configuration (``tests/faults/eco_status/``), each of which
       the testbench must catch.
     - the ECO sign-off's ``faults`` check
   * - U2
     - The plan said that hold improves on every changed path, but the read of
       ``range_flag`` through the new AO21 is a new path, one gate shorter than
       the read of a flag through ``SAT_FLAGS``, and had no hold figure.
     - moderate
     - The ECO file reports setup and hold of every path through the new read
       values at SS and FF, and the specification gives them. Sign-off times the
       new paths with every other.
     - ``reports/6_eco.summary.rpt`` of the ECO; the ECO sign-off's ``slack``
       check
   * - U3
     - Nothing proved that the base layers stay as they were: the ECO file's own
       guard runs before the finish stage and did not look at orientation.
     - moderate
     - The ECO's sign-off compares its final layout with the released routed top
       (``[frozen]``: base layers, ports, pins and their order, outline, clock
       tree and the supply layers). The ECO file's guard checks master, place
       and orientation of every cell.
     - the ECO sign-off's ``frozen`` check
   * - U4
     - The test read ``STATUS`` once in the middle of a core reset and once after
       the clear, so a value other than the interface's in the first cycles of
       the reset, after an AXI reset alone or after both resets, would pass.
     - moderate
     - The testbench change reads ``STATUS`` cycle by cycle around a core reset
       taken with both flags set, after an AXI reset alone and after both, and
       in the reads that straddle a flag's set and clear.
     - ``saturation`` (patched testbench)
   * - U5
     - The interface listed ``STATUS`` bits 4 to 0 only and says that fields not
       listed read 0, and the plan said that a software clear clears the bits,
       which is false after a partial clear of ``SAT_FLAGS``, a clear that meets
       a new event, or a ``RANGE_ERRORS`` write without bit 31.
     - moderate
     - The interface gives bits 5 and 6, the cycles of a core reset in which
       ``STATUS`` reads 0x11, and the outcomes of those requests in its table of
       requests that meet.
     - ``saturation``, ``range`` (patched testbench)
   * - U6
     - The plan's timing estimate counted 30 ps for a spare AO21 against 40 ps
       for a spare gate elsewhere, left out the AO32 and the flag register, and
       gave no slack.
     - minor
     - The specification gives the slack that the ECO's extracted layout
       measured instead of the estimate.
     - ``reports/6_eco.summary.rpt`` of the ECO
   * - V1
     - The bank add's budget at 909 ps was taken from the estimate, which
       leaves it 179 ps. Release 1.3's partition signs off at 1 ns with
       +22.9 ps at SS, and its worst paths are the bank add from the SRAM read
       data and the paths from the banks to the readout, so at 909 ps the same
       paths miss by about 68 ps.
     - serious
     - Release 1.3's routed layouts are timed at 909 ps and the failing paths
       sorted by class before the closure is planned. The levers are the SLVT
       headroom under the 25% cap, an earlier SRAM clock paid for in hold
       cells, and the setup margin that the repairs leave.
     - run record s20 (release 1.3's routed layouts timed at 909 ps)
   * - V2
     - The draft limits scaled the top's port budgets with the period, to
       409 ps at the west port, 364 ps at the east port and 909 ps on
       AXI4-Lite. The neighbors' timing is their own and does not scale. A
       streamer that drives ``atom_valid`` at 450 ps into a top closed to a
       470 ps window with a 460 ps path arrives at 910 ps, 31 ps after the
       879 ps that the period less the uncertainty allows.
     - serious
     - The 1.1 GHz limits keep the port budgets in ns (west and scan 450 ps,
       east 400 ps, AXI4-Lite 1.0 ns), so the windows inside the top shrink by
       91 ps (429 ps from the west inputs, 479 ps to the east outputs).
       ``axi_clk`` stays at half the core clock, because a 500 MHz bus beside
       a 1.1 GHz core would be asynchronous to it.
     - sign-off's ``sdc`` and ``slack`` checks of the 1.1 GHz configurations
   * - V3
     - Re-pipelining a path that misses 909 ps breaks the locked testbench.
       The bench holds spread-done at 31 of its 32 cycles, reads the flags on
       exact cycles after acceptance, fixes the depth of the reset tree by the
       cycle at which the ports open, and matches the readout's credit loop
       to the skid FIFO. A stage at the west input and one in a lane give 33
       cycles to spread-done, and a stage in the credit loop makes the readout
       2,304 cycles.
     - serious
     - The 1.1 GHz closure is physical. A re-pipelining that the bench allows
       is reviewed once before it is made, and one that needs a change of the
       bench is reported and not made.
     - the locked testbench on every landing
   * - V4
     - The draft's cost caps disagreed with the 1.0 GHz goals, and its power
       cap counted the SRAMs' fixed estimates. Of the block's 199.7 mW,
       135.0 mW is the SRAMs' fixed figure, so 5% on the total allowed 15.4% on
       the rest.
     - moderate
     - One set of caps serves both grades, with a written reason wherever a
       1.0 GHz goal rises above release 1.3's. The power cap adds 5% to the
       logic's power alone and keeps the SRAMs' fixed estimates beside it, at
       most 202.9 mW for the block and 47.5 mW for a partition at 1.0 GHz, and
       223.2 mW and 52.2 mW at 1.1 GHz (specification, section Size).
     - the ``goals`` check of all four sign-off configurations in the release
       run
   * - V5
     - The top's 1.1 GHz run could count the partitions at the power of their
       1.0 GHz run, about 201 mW for the block in place of about 220 mW, and
       its IR analysis would then draw too little current at the partitions'
       supply pins.
     - moderate
     - The top's 1.1 GHz configuration names the report of the partition's
       1.1 GHz run in its ``[[macro]]`` entry (``report = ...``).
     - the top's ``levels`` and ``power`` checks at 1.1 GHz, with the block's
       power against four times the partition's 1.1 GHz power plus the top's
       own
