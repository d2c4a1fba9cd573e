=============
Release notes
=============

These notes describe each release of the grid spreader, newest first, with the commit that builds it, and name
the make targets and files of that commit.


Release 1.4
===========

Release 1.4 adds two read-only bits to ``STATUS``, so that a driver that polls it for busy learns in the same
read whether the frame is usable: bit 5 is high while any flag of ``SAT_FLAGS`` is set, and bit 6 while the
flag of ``RANGE_ERRORS`` is set (Interface, section Registers). The flags gather every atom since they were
last cleared, so the bits speak for one frame only when the driver reads and clears the flags after that
frame's last beat and before it arms the next. It is made the way a change after tape-out
must be: release 1.3's RTL, testbench and scripts stay as they are, and the change is wired in the metal
layers of release 1.3's routed top from its spare cells (specification, section Changes after sign-off). The
partition is release 1.3's. The figures come from run e01, and run s19 signed off commit ``0d1f0f9`` from a
fresh clone with the release bars.

Closed:

- The RTL change (one line of the AXI slave's read multiplexer) and the testbench change are patches in
  ``eco/``, which ``make eco-source`` applies to a copy under ``build/eco/src``. ``signoff lock`` still
  passes, and CI runs the ECO configuration's lock, design and bench on the patched copy.
- The plan (``eco/status_summary.plan``, written by ``make eco-plan`` from the routed top) finds the flags'
  outputs, the read select of ``STATUS`` (proved equal to ``read_word == 0`` over all 1,024 words) and the
  read values of read data bits 5 and 6, and puts the eight gates on the nearest spares (4 NAND2, 2 NOR2, 2
  AO21 from three islands, each within 6.2 um). It counts 24 nets and 86.9 um of added wire. ``make signoff``
  stops if the routed top gives another plan.
- The top's ECO file (``flow/ljpme_spreader/eco_status.tcl``) joins the spares, frees their tie-offs and
  routes only the changed nets. No cell was added, removed, moved or resized, and exactly the 24 planned nets
  changed (sign-off's ``frozen`` check, with the base layers, ports, pins and their order, outline, clock tree
  and supply layers unchanged). The new paths met setup with +509.1 ps at SS and hold with +72.9 ps at FF in
  the flow.
- The ECO's configuration (``signoff/ljpme_spreader_eco.toml``) includes the top's locked limits and its goals
  (0 cells added, removed, moved and resized, 24 nets rerouted, and release 1.3's area, cell and power goals).
  Its whole run passed: equivalence of the final netlist with the patched RTL's synthesis, the rtl proof, the
  patched testbench on the RTL and both netlists, coverage, mutants, and each of the 16 mutants of the changed
  line as a fault that the bench catches (run record e01). The own checks passed on the ECO's layout, flat
  timing and neighbour hold at SS and FF in both modes included.
- The change was reviewed once, and findings U1 to U6 are in the design review table with what covers each.
  ``make eco-spares`` reports the spares used and left by type. ``make handoff`` gives the ECO's top views.
- Release 1.3 was signed off under the release bars from a fresh clone of ``01dee61`` (run record s18).
- One ``make signoff RELEASE=1`` from a fresh clone of ``0d1f0f9`` gave SIGNOFF PASS for the partition,
  release 1.3's top and the ECO's top with the release bars, the lock and the record compared, and the own
  checks and each of their broken copies passed on both tops (run record s19). The rebuilt ECO layout equals
  e01's.

Open, or listed as weak:

- ``make handoff`` stopped in the clean run at a prerequisite that make read before the ECO's folder was
  named. The fix (``be207fb``) changes only the order of two names in the Makefile, and the views were written
  by that commit in the same clone, so the hand-off is not of the signed-off commit itself (run record s19).
- The checks that the testbench change added for finding U4 were run against two broken RTL copies (bit 6 tied
  low, the summary one cycle late), and the cycle-exact reads and the reset reads failed on them, but the
  checks after an AXI reset alone, after both resets, in the race sweep's clear and after a partial clear were
  not each shown to fail alone.
- The extra reads of the patched testbench shift the host's timing, so its random runs drive other traffic
  than release 1.3's. The patched RTL synthesizes to 20,384 cells against 20,070, which is synthesis
  restructuring other logic. That netlist serves only as the ECO's equivalence reference.
- Flat setup at SS fell from +6.4 ps to +5.8 ps on release 1.3's worst path from ``atom_valid``, which the ECO
  did not touch. The cause was not traced.
- The testbench's cycle-exact reads around the flags' edges use read timings taken from a simulation, so a
  change of the design's latencies makes the bench stop with a testbench fault rather than adjust.
- The README picture is release 1.3's top, whose base layers the ECO keeps. The ECO's new wires are not drawn.
- The items carried from release 1.3 below stand.

``signoff/pending`` is empty.


Release 1.3
===========

Release 1.3 is the design at the layouts p22c and t14h, at the locked outline, with spare cells in the base
layers of both levels and an ECO stage in each level's flow. Its candidate is commit ``bd5a8bd``, whose
figures come from run s16. A fresh clone rebuilt its layouts equal and wrote its hand-off views, and whole
sign-off runs of both levels there passed and renewed the record (run record s17). The RTL is that of release
1.1. The flow and the sign-off goals changed (run records p22, t14 and s16).

Closed:

- Spare cells. Each partition holds 38 islands (570 cells, 53.7 um²) below its SRAM row and the top 26 islands
  (390 cells, 36.8 um²) in its strips, about 1% of each level's standard-cell area. Each island has a flop,
  two NAND2, two NOR2, two inverters, an AO21, an OA21, an XOR2, an AO22 for a 2:1 multiplexer, a buffer, a
  tie-high and two tie-low cells, its inputs tied low and its outputs open. They stand on a regular pitch and
  beside the control logic, outside the SRAM halos and channels, locked and kept from every repair
  (specification, section Spare cells). The spare flops ride on a clock leaf through the tree and routing, and
  the ECO stage ties their clocks low, which took the block from 200.13 mW, over its goal, back under it (run
  record s16). ``make spares`` reports them, and the target check in CI holds their count, reach, clearance,
  tie-offs and scan, and fails on a copy with an island removed, a spare input on a scan net or a spare flop
  renamed. The goals on cell area and placed cells were raised by the spares' own area and count.
- ECO stage. ``make eco-partition`` and ``make eco-top`` read the routed layout, extract it, read the
  constraints again for each corner, tie the spare flops' clocks, fix hold below the repair margin, setup
  below its margin by sizing, and slew, capacitance and fanout, with every other cell locked, reroute only the
  changed nets and fill. The partition's stage added 522 hold cells and rerouted 994 nets (hold at FF +10.4 to
  +13.8 ps in the flow). The top's turned 421 grid output buffers into delay cells of the same footprint, for
  the block's flat hold at FF (-3.9 to +10.2 ps in run t14g), and sized 7 cells for setup (+1.9 to +9.5 ps in
  the flow) with 22 hold cells (run record t14).
- Margins back: flat core skew at SS 48.8 ps (99.1 ps in 1.2), with the strips balanced twice on the placement
  estimates (run record t14); partition hold at FF +13.6 ps at sign-off (+5.1 ps in 1.2), since the flow now
  picks each corner's port budget reference as sign-off does and the ECO stage pads to 11 ps (run record p22).
  The top's hold cells are 803, under release 1.1's 1,392. The stage reports print hold over every scene.
- The partition's SRAM clocks at FF lead the registers' mean by 6 to 37 ps in p22b, none after it (banks 0 and
  3 came on or after the mean in 1.2; run record p22).
- ``make scan-hold`` is the hold query on the scan inputs behind run record s14's figures. The Runs table of
  run record p21 and three other tables are valid reStructuredText. The README names run record s15 for
  release 1.2's hand-off views.
- Both levels passed sign-off's timing, layout, power and goal checks on the candidate, and the partition its
  whole run on p22b (run record s16). The own checks passed on the candidate. Whole runs of both levels from a
  fresh clone passed with the 1.3 goals (run record s17), and one ``make signoff RELEASE=1`` from a fresh
  clone of ``01dee61`` passed both levels under the release bars, the own checks and each of them on its
  broken copy (run record s18).

Open, or listed as weak:

- Margins given back against release 1.2, with their cause: the top's setup at SS fell from +90.3 to +5.3 ps
  at sign-off and the block's flat setup from +9.7 to +6.4 ps, because the strips now come with the partitions
  rather than 47 ps late for the readout, the repairs gave slack back for area, and the worst path from
  ``atom_valid`` carries three hold buffers; the partition's static drop rose from 0.28% to 0.55% of its 1.0%
  limit, at a cluster of clock buffers under the SRAM row's middle (``clkbuf_0_core_clk`` and the SRAM gate
  buffers); the flat skew at FF rose from 35.9 to 48.4 ps, since the east strip now comes 20 ps before the
  partitions at FF to sit on them at SS.
- The placed cells at the top stand 56 under their goal (25,034 against 25,090). Three repair changes, the
  delayed grid outputs and the sizing of the ECO stage brought them there from 27,791 (run record t14). The
  cause of the 1,700 buffers that setup repair added on global routes with buffering free was not found beyond
  where they stand.
- The 66 control registers that the placer puts inside the bank channels are up to 90 um from the nearest
  spare, since no island may stand in a channel.
- The ECO stage has met no slew, capacitance or fanout violation, so its repair of those has not been
  exercised. The top's grid output delay cells are a fix for the flat block's view of the top's output
  budgets, which the top alone does not see.
- The aims of release 1.2 against release 1.0 stay unreached (section Release 1.2), and power on the workload
  is 199.70 mW against 1.1's 199.3 mW (s17).
- The partition is still synthesized with ``scan_en`` free (release 1.2).
- DRC ran on the deck's sample of windows, and LVS extracted no device (as in release 1.2). The rtl check's
  proof of the partition leaves part of its compare points (the lanes' result registers) to random cycles.
  Antenna is not applicable. Timing through the SRAMs and every power figure rest on typical-only SRAM views
  and the specification's per-macro SRAM power. The bump array assumes a fine-pitch micro-bump process. 448
  west-partition flops see no clock edge. A rebuild of the top's GDS differs in the dates of the GDS merge.

``signoff/pending`` is empty.


Release 1.2
===========

Release 1.2 is the design at the layouts p21e and t13e, at the locked outline, with the hand-off views of
``make handoff``. Its figures come from commit ``fbf7970``, signed off by one ``make signoff RELEASE=1`` from
a fresh clone (run s15), with ``make handoff`` in the same clone (run record s15, section Hand-off views). The
RTL is that of release 1.1. The constraints and the flow changed (run records p21 and s14).

Closed:

- The scan signals are timed as sign-off times them. The functional mode holds ``scan_en`` low in every repair
  stage of the layout and in the top's synthesis, and the shift mode leaves it free, so that its transitions
  are timed at the test rate (shift setup +6.92 ns in the partition and +6.17 ns at the top, s15). Placement
  builds the ``scan_en`` net for its fanout, slew and load with the enable free. The partition's ``scan_en``
  took 150 repair buffers, against 242 in release 1.1 (run record s14). The scan inputs' hold at FF is the
  same in both modes: +8.68 ps from the partition's scan input ports, and at the top +23.79 ps from its ports
  and +67.91 ps to the partitions' scan pins (``make scan-hold`` on the layouts of run s14, whose DEF files
  s15 rebuilt equal).
- The partitions' scan input pins get the shift mode's ten cycles in the top's functional mode. The exception
  rests on each scan input reaching only its chain's first flop, which the own scan check proves on the routed
  partition. The top's worst functional setup rose from +15.1 ps, on those paths, to +90.3 ps.
- The top's SRAM gates hang early on the west strip's tree, within 10 ps of their aim at FF, and the strips'
  taps are balanced at SS and FF together. The top's hold cells at SRAM pins fell from 571 to 38, and its hold
  cells from 1,392 to 800.
- Both levels signed off with the release bars at the locked outline, with the 1.2 goals met (s15). The own
  checks passed, and each of them failed on its broken copy.

Open, or listed as weak:

- The aims are not reached. Against release 1.0, standard-cell area fell 4.2% in the partition and 3.2% in the
  top, and placed cells 4.7% and 9.0%, against a tenth at each level (partition 4,980 um² and 39,900 cells,
  top 3,810 um² and 24,300 cells). Against release 1.1 the changes gave 0.5% and 0.5% of area and 0.3% and
  2.0% of cells. The causes of run record a01 (the lanes' products, three weight generators, the skid FIFO and
  repair at 1 GHz) are untouched by them.
- Power on the workload is 199.5 mW against 199.3 mW in release 1.1, so the aim of no worse power is missed by
  0.2 mW. The rise lies in the partitions, 0.06 mW each, while the top's own cells draw 0.02 mW less. No split
  of it by cell group was read.
- The partition is synthesized with ``scan_en`` free. Synthesized with it low (31,994 cells against 32,285),
  it lost setup in global routing (p21d), and four placements with more room near the SRAM row overflowed (run
  record p21, p21f to p21i).
- The partition's SRAM clocks are still off their aim: at FF banks 1 and 2 lead the registers' mean by 30 to
  38 ps, on their aim, but bank 0 comes on the mean and bank 3 19 to 22 ps after it. The partition's hold
  cells at SRAM pins rose from 1,296 to 1,607, and its hold cells from 2,089 to 2,493. A clock spine and a
  flipped SRAM row were tried and dropped (p21a to p21c).
- Margins given back: partition hold at FF +5.1 ps (+11.0 ps in 1.1), on ``rdo_in_data[5]``, and flat skew at
  SS 99.1 ps against its limit of 100 ps (66.4 ps in 1.1), because the strips take the later of the two
  corners' gaps. The flow's stage reports print hold of the functional SS scene only, +11.8 ps for the
  partition.
- DRC ran on the deck's sample of windows: 64 of the partition's 320 and 311 of the top's 1,551 (s15). The
  other windows were not checked.
- LVS traced the GDS's metal and vias to every cell pin and found no open or short, but extracted no device,
  because the kit has no LVS deck. At the top the partition is traced to its pins and checked inside at its
  own level.
- The rtl check's proof of the partition leaves 690 of its 10,614 compare points (the lanes' result registers)
  to 20,000 random cycles, which found no difference. The top's proof is complete.
- Antenna is not applicable at either level, because the kit has no antenna rules.
- Timing through the SRAMs rests on their typical-only views, derated by 10%, and every power and drop figure
  on the specification's per-macro SRAM power. Both are estimates.
- Sign-off times the top with the partition's Liberty views. The project's own flat timing stands beside it.
- The bump array (28.8 um per rail, interleaved at 20.4 um, 12 um pads) assumes a fine-pitch micro-bump
  process, which the specification does not state.
- 448 flops of the two west partitions never see a clock edge in the functional mode, the cost of identical
  partitions (specification, section Readout).
- The mutants of release 1.1 (run records m01 and m02) stand, since the RTL is unchanged.
- A rebuild of the top's GDS differs from the signed-off file in the dates that the GDS merge writes into its
  headers.

``signoff/pending`` is empty.


Release 1.1
===========

Release 1.1 is the design at the layouts p20 and t12, at the locked outline, with the hand-off views of ``make
handoff``. Its figures come from commit ``d91cda4``, signed off by one ``make signoff RELEASE=1`` from a fresh
clone (run s13), with ``make handoff`` in the same clone (run record h02). The layouts are those of the
candidate runs s11 and s12, rebuilt with the same DEF and GDS, where the top's GDS differs only in the dates
that the GDS merge writes into its headers. Run s12, on commit ``343a26f``, passed sign-off and the own checks
but stopped in a fault run whose expected failure had moved (run record s13). Later commits add documents and
run records, and change neither layout.

Closed:

- Each SRAM's clock is gated by its own enable (``rtl/lib/``), which took the block's power on the workload
  from 266.7 mW to 199.3 mW (run records a01, p20, t12).
- The partitions' boundary hold budget sits at their outputs (outputs held 40 ps, inputs from the edge on),
  and the scan inputs arrive by 600 ps, so hold repair reaches its 10 ps margin (partition hold +11.0 ps at FF
  against +0.08 ps). The specification and the integration notes give the budgets.
- Scan chains are stitched by clock gate, and the lanes' sticky bits are formed from trailing zeros, proved
  equal to the old form. The top's GDS holds each cell once.
- Both levels signed off with the release bars at the locked outline, with the 1.1 goals met (s13). The own
  checks passed, and each of them failed on its broken copy.
- The mutants check of the 1.1 RTL leaves the survivors of release 1.0 and none in the logic that 1.1 changed.
  Draws with other seeds found survivors in the rounding's tie compare, which an added bench kills (run record
  m02).

Open, or listed as weak:

- The aims of release 1.1 are not reached: standard-cell area fell 3.7% in the partition and 2.7% in the top,
  and placed cells 4.4% and 7.2%, against a tenth at each level. Run record a01 gives the causes (the lanes'
  products, three weight generators, the skid FIFO and repair at 1 GHz).
- The implementation times the scan signals at 1 GHz. Synthesis and layout run with ``SCAN_EN_FREE=1``, so
  ``scan_en`` and the scan inputs are repaired for setup against the functional clock and their 600 ps
  budgets, which sign-off never asks for. Sign-off's functional mode holds ``scan_en`` low, and its shift mode
  runs at 10 ns. Run record a01 counted 1,411 repair buffers on ``scan_en`` in each partition of release 1.0
  and 295 at the top. In p20 the net carries 244 buffers for its 2,942 sinks, and the top's worst setup in s13
  (+15.1 ps at SS) lies on the scan inputs' paths to the partitions.
- No mode times a transition of ``scan_en``: the functional mode holds it at 0 and the shift mode at 1.
- The SRAMs' gated clocks arrive 20 to 50 ps behind their aim (the registers' mean less 30 ps), so about 1,100
  hold cells in each partition and 560 at the top pad SRAM data pins. The top's SRAM gates hang where the tree
  builder put them, not early as in the partition.
- Release 1.1 gave back margins. Top setup at SS fell from +37.2 ps to +15.1 ps, on the scan inputs' paths.
  Flat skew at SS rose from 47.7 ps to 66.4 ps, nearly all of it the partition's own register skew (65.6 ps at
  SS in s13). The top's SLVT share rose from 3.8% to 11.2% in the timing repair of its clock tree stage, where
  the scan inputs' paths missed by 28.9 ps (run record t12).
- DRC ran on the deck's sample of windows: 64 of the partition's 320 and 311 of the top's 1,551 (s13). The
  other windows were not checked.
- LVS traced the GDS's metal and vias to every cell pin and found no open or short, but extracted no device,
  because the kit has no LVS deck. At the top the partition is traced to its pins and checked inside at its
  own level.
- The rtl check's proof of the partition leaves 690 of its 10,614 compare points (the lanes' result registers)
  to 20,000 random cycles, which found no difference. The top's proof is complete.
- Antenna is not applicable at either level, because the kit has no antenna rules.
- Timing through the SRAMs rests on their typical-only views, derated by 10%, and every power and drop figure
  on the specification's per-macro SRAM power. Both are estimates.
- Sign-off times the top with the partition's Liberty views. The project's own flat timing stands beside it.
- The bump array (28.8 um per rail, interleaved at 20.4 um, 12 um pads) assumes a fine-pitch micro-bump
  process, which the specification does not state.
- 448 flops of the two west partitions never see a clock edge in the functional mode, the cost of identical
  partitions (specification, section Readout).
- Eight mutants of the default draw survive, four of the top's check and four of the partition's, each shown
  unobservable at the top's ports (run record m01). Survivors of other draws, and the inputs of the sticky
  logic that the tie bench does not reach, are listed in run record m02.
- A rebuild of the top's GDS differs from the signed-off file in the dates that the GDS merge writes into its
  284 headers, and in nothing else (run record s13).

``signoff/pending`` is empty.


Release 1.0
===========

Release 1.0 is the design at the layouts p19 and t11, at the locked outline, with the hand-off views of ``make
handoff``. Its figures come from commit ``c12f276``, signed off by one ``make signoff RELEASE=1`` from a clean
clone (run s10), with ``make handoff`` in the same clone (run record h01). A checkout of that commit rebuilds
release 1.0. The commits of release 1.1 changed the RTL, the constraints and the flow after it.

Closed:

- The specification (``doc/spec.rst``), the interface (``doc/interface.rst``), the design review table
  (``doc/design_review.rst``) and the integration notes (``doc/integration.rst``).
- A bit-exact reference model (``model/``) checked against hand-worked cases in ``tests/cases/``.
- The RTL of both levels, with ``LANES`` = 2 chosen by the cell count (``runs/s01_lanes.rst``), frozen at
  commit ``b498973`` (the specification, section RTL freeze).
- The self-checking top-level testbench (``tb/``), whose 12 runs pass, with coverage of 100% of lines and
  branches and mutants above their bars.
- Both levels from synthesis to GDS at the locked outline, signed off with the release bars, and the project's
  own checks (``make own-checks``: scan shift through all 44 chains, four-state reset, clock figures, cell
  mix, flat timing with neighbor hold), which pass on t11. Each own check, and the flow's checks on the placed
  partition, fail on a broken copy of their input (``runs/f02_check_faults.rst``).
- The hand-off views of both levels (``make handoff``, ``runs/h01_handoff_views.rst``).

Open, or listed as weak:

- Thin margin: partition hold at FF is met by +0.08 ps, on ``scan_in[3]`` to the first flop of its chain,
  where the partition's input minimum of -40 ps, its port buffer and six hold cells and the 5% derates meet
  (``runs/s09_release_bars.rst``, section Thin margins). The same pin keeps +71.7 ps at FF in the flat top.
  The partition's port skew is 28.2 ps against sign-off's 50 ps, and the top's hold at FF is +7.7 ps.
- DRC ran on the deck's sample of windows: 64 of the partition's 320 and 311 of the top's 1,551 (s10). The
  other windows were not checked.
- LVS traced the GDS's metal and vias to every cell pin and found no open or short, but extracted no device,
  because the kit has no LVS deck. At the top the partition is traced to its pins and checked inside at its
  own level.
- The rtl check's proof of the partition leaves 704 of its 10,606 compare points (the lanes' product
  registers) to 20,000 random cycles in each of 64 runs, which found no difference. The top's proof is
  complete.
- Antenna is not applicable at either level, because the kit has no antenna rules.
- Timing through the SRAMs rests on their typical-only views, derated by 10%, and every power and drop figure
  on the specification's per-macro SRAM power. Both are estimates.
- Sign-off times the top with the partition's Liberty views. The project's own flat timing stands beside it.
- The bump array (28.8 um per rail, interleaved at 20.4 um, 12 um pads) assumes a fine-pitch micro-bump
  process, which the specification does not state.
- 448 flops of the two west partitions never see a clock edge in the functional mode, the cost of identical
  partitions (specification, section Readout).
- Eight surviving mutants, four of the top's check and four of the partition's, each shown unobservable at the
  top's ports by an argument or an exhaustive sweep (run record m01).

``signoff/pending`` is empty.
