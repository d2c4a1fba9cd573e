Trials of release 1.2: scan signals at the test rate and SRAM clocks on time (p21, t13)
=======================================================================================

Release 1.2 takes two causes of cells that run record a01 and the 1.1 runs show. The implementation timed
``scan_en`` and the scan inputs at 1 GHz, which sign-off never asks for, and the SRAMs' gated clocks came
20 to 50 ps behind their aim (the registers' mean less 30 ps), so their data pins took hold cells. The
trials were built on 4 threads (partition) and 8 (top) from the branch ``rel12`` of this repository. Its
commit ``c3a6dd3`` holds the scan changes and the top's SRAM gates. ``f0bddd4`` adds the partition's
clock spine and ``152980c`` the flipped SRAM row, both reverted after it. ``567a990`` balances the strips
at both corners, and ``13b569a`` adds the exception on the partitions' scan pins. Runs p21e and t13 were
built with ``PART_NETLIST`` set to the synthesized partition netlist of release 1.1 (``make
synth-partition`` on ``343a26f``). No layout of these trials went through the whole sign-off, and
release 1.1 stays the signed-off release.

Changes tried
-------------

- Constraints: the functional mode holds ``scan_en`` at 0 in every tool, synthesis included, and the shift
  mode leaves it free, so that sign-off times its transitions at the test rate. The partition's timing
  views leave it free, so that the top's shift mode sees its arcs.
- Flow: the partition's clock, routing and finish stages time both modes at both corners as scenes, as
  the top's stages did, and repair setup with ``scan_en`` low and hold in both modes. Placement builds
  the ``scan_en`` net for its fanout, slew and load with the enable free, then repairs setup with it low.
- Partition SRAM clocks: a spine of its own from the clock port to the SRAMs' gates (p21a, p21b), and the
  SRAM row flipped so that the clock pins face the logic (p21c).
- Top SRAM clocks: the table's and the FIFO's gates taken off before the H-tree and the tree builder, and
  hung on the west strip's tree afterwards, aimed 30 ps ahead of the registers' mean at FF (t13b).
- Top clock balance: each strip's tap and the AXI tree delayed to the partitions' mean at SS and FF
  together, where the flow had balanced them at SS alone (t13d).
- Scan budgets: the partitions' scan input pins get the shift mode's ten cycles in the top's functional
  mode, with the own scan check proving that each scan input reaches only its chain's first flop (t13e).

Runs
----

==============================================  ==============  ===========  ============  ============
Layout                                          SRAM clock at   Hold cells,  Placed        Flow setup,
                                                FF, aim         clock/final  cells         final
==============================================  ==============  ===========  ============  ============
p20 (release 1.1)                               110 to 147,     1,213 /      42,386        +21.6 ps
                                                aim 95 to 112   2,089
p21a: scan changes, unbuffered spine            176 to 201,     2,596 / -    stopped
                                                aim 110
p21b: spine repeated every 30 um                128 to 161,     - / -        stopped
                                                aim 110
p21c: and the SRAM row flipped                  123 to 126,     1,001 / -    stopped at    -703 ps at
                                                aim 125                      global route  global route
p21d: scan changes, p20's clock method          not read        1,148 / -    stopped at    -147 ps at
                                                                             global route  global route
p21e: p21d from p20's synthesized netlist       not read        1,248 /      42,266        +9.7 ps
                                                                2,493
t12 (release 1.1)                               not read        - / 1,392    25,097        +2.9 ps
t13a over p21e: scan changes                    not read        - / 2,448    26,268        +44.9 ps
t13b: and the top's SRAM gates hung early       219 to 234,     - / 2,051    25,837        +12.3 ps
                                                aim 209 to 210
t13d: and the strips balanced at SS and FF      215 to 230,     - / 987      24,940        +9.4 ps
                                                aim 222 to 224
t13e: and the scan pins' exception              not read        - / 800      24,595        +82.5 ps
==============================================  ==============  ===========  ============  ============

An unbuffered wire of 160 um from the port took 150 ps at FF (p21a). Repeated every 30 um, the spine
brought the inner SRAMs to 128 ps and the outer to 161 ps, later than the register tree's nets had,
because each SRAM's clock pin lies at the top of the macro, 84 um above the row. Flipped, the pins face
the logic, and every SRAM came within 2 ps of its aim with 1,001 hold cells at the clock stage, but global
routing overflowed its adjusted capacity by 1,106 to 3,951 tracks and the repair rounds lost setup to
-703 ps, with slews of 700 ps on detoured nets. Both were reverted.

Synthesis with ``scan_en`` held low gave 31,994 cells against 32,285 and an SLVT share of 13.4% against
17.3%, but its placement crowded the edge above the SRAM row (estimated overflow 1,699 tracks against
117), and global routing lost setup in each repair round (-7.2, -86.7 and -146.9 ps), so p21d stopped.
The same flow from p20's synthesized netlist (p21e) routed, with 138 fewer cells at placement and
``scan_en`` carrying 152 buffers against 244. The partition changed little otherwise: 120 fewer cells,
0.5% less cell area, 404 more hold cells, setup +9.7 ps against +21.6 ps.

At the top the scan changes removed the scan inputs' setup misses. Placement came out at +94.2 ps, where
t12 placed at -456.4 ps (-86.3 ps without the scan inputs), and the SLVT share fell from 11.2% to 5.6%
(t13a) and 2.2% (t13b). Hanging the top's SRAM gates early took the hold cells at the SRAM pins from 571
in t12 to 42 (t13b). But 448 output ports of the grid gained about three hold cells each (1,354 in t13b,
15 in t12): at global route their hold slack was 1.5 ps, under the 5 ps margin, where t12's outputs keep
+45.6 ps at FF. The same hold check on t12's layout gives the same slack with the old and the new shift
constraints, so the cause lies in the layout. The grid outputs' registers sit behind the collector's
output clock gate, on the tap that carries the east strip's gated branches. The clock stage balances
each tap to the partitions' mean register arrival at SS alone. In t13b that tap came 9.3 ps after the
mean at SS and took no delay, but at FF it came 18.0 ps before it, and the west tap, delayed by 78.7 ps at
SS, moved the top registers' mean later still. On global routes at FF the output registers were then
clocked 61 ps before the output budget's reference (213.9 ps against 275.1 ps), where t12's tap had
taken one delay buffer and kept 24 ps. Run t13d balances every tap and the AXI tree at SS and FF
together (``c3a6dd3`` and ``567a990``)::

  clock: the gaps clock_tap_east 197.0 and 117.8 ps, clock_tap_east_gates -9.3 and 18.0 ps, clock_tap_west 78.7 and 47.1 ps
  clock: 1 delay buffers in front of clock_tap_east_gates_buffer/A add 38.3 ps at ss and 20.6 ps at ff for gaps of -9.3 and 18.0 ps

The output ports then take 33 hold cells, and the top places 24,940 cells with 987 hold cells, 157 and
405 fewer than t12. The top's SRAMs come within 7 ps of their aim at FF. The one delay buffer overshoots
the tap at SS by about 29 ps, since the first buffer of a chain adds most (38.3 ps), and a finer first
step was not tried. The router also pads endpoints that meet hold within its own coupling band (message
RSZ-9495), 1,865 cells in t13a's routing stage. Result
------

No trial reached the release 1.2 aims (partition 4,980 um² and 39,900 cells, top 3,810 um² and 24,300
cells). The best pair, p21e and t13e, places 42,266 and 24,595 cells with 5,412.6 um² (flow) and 4,095.7
um² of standard cells, against 42,386 and 25,097 cells and 5,440.1 um² (flow) and 4,117.0 um² in release
1.1: 0.3% and 2.0% fewer cells. The scan changes give the top 90 ps of setup where it had 15, and the SRAM
pins and the grid outputs nearly all their hold cells (800 in t13e against 1,392), but the partition
needs synthesis with ``scan_en`` free to route, and the SRAM clocks of the upright partition row stay
late. A release 1.2 from these two layouts would need the exception written where the flat check sees it
too, room in the flat skew, its goals set and a clean run, none of which was done. The cells that a01 names (the lanes' products, the weight generators, the
skid FIFO and repair at 1 GHz) are untouched by these changes, so the aims cannot be reached by them. The goals of release 1.2 were not set in the configuration.

Sign-off's timing group alone (``--only timing``) was run on p21e and t13b with the new constraints, and
passed at both levels. The shift mode with ``scan_en`` free times the enable's transitions at the test
rate, with setup to spare::

  ljpme_partition (p21e): setup +18.5 ps at SS, hold +5.1 ps at FF in both modes, shift setup +6.92 ns
  ljpme_spreader (t13b):  setup +20.5 ps at SS, hold +11.6 ps at FF in both modes, shift setup +5.65 ns

The same group on t13d failed by one item: setup at SS on ``scan_in[35]`` to ``u_part_ne/scan_in[7]`` at
-0.6 ps, where the flow had read +9.4 ps. Every hold item passed (+9.4 ps at FF, on ``axi_rready``).

The partition's hold at FF came down from +11.0 ps in s13. The top's worst setup lay on that scan input
path in t13b and t13d, because the scan flops' setup arcs from their scan inputs hold in the functional
mode too. Run t13e gives the partitions' scan input pins the shift mode's ten cycles in the top's
functional mode (``set_multicycle_path -setup 10`` and ``-hold 9``, commit ``13b569a``). The exception
rests on each partition scan input reaching only the scan input of its chain's first flop, which the own
scan check now proves on the routed partition: it fails when a scan input port reaches any other pin
through repeaters. It passed on p20, and failed on a copy with one gate's input tied to ``scan_in[0]``::

  scan: chain 0: broken, scan_in[0] also reaches A of remap15248

The timing group passed on t13e with setup +90.3 ps at SS (on ``atom_valid``), hold +9.2 ps at FF in both
modes, shift setup +6.17 ns and 64 endpoints under the exception.

Whole sign-off and own checks of p21e and t13e
----------------------------------------------

Both levels were then signed off whole on the trial build, without the release bars, and the own checks
were run after them. Every check of sign-off passed but ``record``, which failed at both levels on the
figures that the trial changed, and ``levels`` at the top, which fails while the partition's report does::

  ljpme_partition  record: exceptions 1, recorded as 2; timed_endpoints 18122, recorded as 15180
  ljpme_spreader   record: excepted_endpoints 64, recorded as 0; exceptions 3, recorded as 2;
                   setup_slack_ns 0.090294, recorded as 0.015073; timed_endpoints 35053, recorded as 29008

===========================  ======================  ======================
Figure                       ``ljpme_partition``     ``ljpme_spreader``
===========================  ======================  ======================
setup SS / hold FF           +18.5 / +5.1 ps         +90.3 / +9.2 ps
power on the workload, TT    46.70 mW                199.52 mW
standard-cell area           5,299.8 um²             4,095.7 um²
placed cells                 42,266                  24,595
static drop, worst rail      0.28%                   0.63%
===========================  ======================  ======================

The partition's synthesized netlist that sign-off read is the one synthesized with ``scan_en`` held low
(31,994 cells), not the netlist of p20 that p21e was built from, so its ``synth_cells`` and its proofs
of equivalence stand for the other netlist.

The own flat timing failed setup at SS in the functional mode at -102.7 ps, on ``scan_in[35]`` to
``u_part_ne/u_readout.own_data[50]/SI``. The flat check reads the partition as a netlist, where the
exception's pins ``u_part_*/scan_in[*]`` are hierarchical and cover none of its paths. The flat skew at
SS came to 99.1 ps against its limit of 100 ps, and the clock pin to any flop to 500.4 ps against 595 ps,
since the strips now take the later of the two corners' gaps. The cell mix and the clock checks passed
otherwise. The four-state reset check passed, and the scan shift check, with its new proof that each
scan input reaches only its chain's first flop, passed on all 8 chains of the partition and all 36 of the
top. The own fault runs were not run on the trial. The next runs should time the collector's output branch
against the output budget at FF, where the hold cells were taken, and give the partition's placement room
above the SRAM row before synthesis with ``scan_en`` low is tried again.

The release 1.2 candidate
-------------------------

The candidate is p21e and t13e, with the exception named through the partitions' scan pins
(``set_multicycle_path -through``) rather than to them. Where the partition is an abstract, the pins end
the paths and the exception covers the same 64 endpoints. Where the partition is read as a netlist, as in
the own flat timing, the pins are the module's and the paths end at the chains' first flops, which
``-to`` had missed. A test on a two-flop case in the timer showed both forms equal on the abstract and
only ``-through`` taking effect on the netlist. The partition's synthesis reads a copy of its functional
SDC without the ``scan_en`` case analysis, so that the candidate rebuilds from the committed files and
sign-off reads the netlist that the layout was built from. Its whole sign-off and own checks are run
record s14.

Synthesis with ``scan_en`` held low, again (p21f to p21i)
---------------------------------------------------------

Four more placements of the partition synthesized with ``scan_en`` held low were judged at the estimated
global-route overflow of placement, on the branch ``trial-synlow`` from the candidate's flow. The
reference is the candidate's partition, synthesized with ``scan_en`` free.

=============================================  ===========  ==========  ==========  ============
Placement                                      Cells,       SLVT at     Overflow,   Setup at
                                               synthesis /  placement   tracks      placement
                                               placement
=============================================  ===========  ==========  ==========  ============
reference (p21e)                               32,285 /     19.6%       195         +30.9 ps
                                               34,927
p21f: ``scan_en`` low in synthesis             31,994 /     23.5%       1,699       +38.3 ps
                                               34,807
p21g: and SRAM pin nets weighted 5             31,994 /     23.9%       2,812       +40.4 ps
                                               34,820
p21h: p21f with the SRAM row a halo (2 um)     31,994 /     23.8%       534         +46.1 ps
below the core's top edge                      35,097
p21i: and density held to 50% at the mouths    31,994 /     26.5%       496         +48.5 ps
of the bank channels in global placement       34,792
=============================================  ===========  ==========  ==========  ============

In p21f, 1,677 of the 1,699 tracks lay in the strip above the SRAM row, which sat almost flush with the
core's top edge and left about 44 horizontal tracks in two gcell rows. Address and control logic at the
top of bank 1's channel sent its wires 40 to 100 um east over the SRAMs to banks 2 and 3. Weighting the
SRAM pin nets (p21g) moved each bank's logic into its own channel, but the shared clear, sequencer, lane
and readout nets then crossed the strip instead. With the row moved down by its halo (p21h), nothing
overflows above it. What is left lies in single gcell columns at the SRAMs' pin edges under the row,
where east-west wires run on two layers in the 62 um band below the SRAMs::

  capacity:13 usage:18 congestion:5  bbox = (66.1200, 64.4100) - (66.6900, 64.9800)
  capacity:12 usage:17 congestion:5  bbox = (129.9600, 64.4100) - (130.5300, 64.9800)

At x = 131 um, 1,584 nets cross below the row in p21h against 1,241 in the reference, from repair
buffers (+96), readout logic (+86) and bank 2's control logic and SRAM outputs (+79). Bank logic sits
under the neighboring SRAM, so its SRAM data nets leave the pins in the channel and turn sideways under
the SRAM. Capping the density at the channel mouths (p21i) moved the cells beside the mouths with their
wires (1,577 crossings at x = 131 um), and a blockage made in the floorplan failed legalization, since the
tap cells lay under it. None of the four was routed. The lower SLVT share of this synthesis does not
survive placement, whose repair swapped thresholds on 12,700 to 15,700 cells against 5,817. A fifth try
would have to cut the wires that cross under the SRAMs, for example by keeping each bank's logic in its
own channel while the shared nets take the strip that p21h opened.
