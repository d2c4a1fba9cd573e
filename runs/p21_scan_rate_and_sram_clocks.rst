Trials of release 1.2: scan signals at the test rate and SRAM clocks on time (p21, t13)
=====================================================================================

Release 1.2 takes two causes of cells that run record a01 and the 1.1 runs show. The implementation timed
``scan_en`` and the scan inputs at 1 GHz, which sign-off never asks for, and the SRAMs' gated clocks came
20 to 50 ps behind their aim (the registers' mean less 30 ps), so their data pins took hold cells. The
trials were built on 4 threads (partition) and 8 (top) from the branch ``rel12`` of this repository. Its
commit ``c3a6dd3`` holds the scan changes and the top's SRAM gates, ``f0bddd4`` the partition's clock spine
and ``152980c`` the flipped SRAM row, both reverted after it. No layout of these trials was signed off,
and release 1.1 stays the signed-off release.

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

Runs
----

==============================================  =============  ===========  ===========  ============
Layout                                          SRAM clock at  Hold cells,  Placed       Flow setup,
                                                FF, aim        clock/final  cells        final
==============================================  =============  ===========  ===========  ============
p20 (release 1.1)                               110 to 147,    1,213 /      42,386       +21.6 ps
                                                aim 95 to 112  2,089
p21a: scan changes, unbuffered spine            176 to 201,    2,596 / -    stopped
                                                aim 110
p21b: spine repeated every 30 um                128 to 161,    - / -        stopped
                                                aim 110
p21c: and the SRAM row flipped                  123 to 126,    1,001 / -    stopped at   -703 ps at
                                                aim 125                     global route global route
p21d: scan changes, p20's clock method          not read       1,148 / -    stopped at   -147 ps at
                                                                            global route global route
p21e: p21d from p20's synthesized netlist       not read       1,248 /      42,266       +9.7 ps
                                                               2,493
t12 (release 1.1)                               not read       - / 1,392    25,097       +2.9 ps
t13a over p21e: scan changes                    not read       - / 2,448    26,268       +44.9 ps
t13b: and the top's SRAM gates hung early       219 to 234,    - / 2,051    25,837       +12.3 ps
                                                aim 209 to 210
==============================================  =============  ===========  ===========  ============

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
output clock gate. A session of its own at FF, on placement estimates after the clock stage, put them
62 ps before the output budget's reference in t13b and 24 ps in t12. At SS the clock stage measured that
branch 2.6 ps before the strips' mean, so no delay in front of the gate was justified there (a trial that
would delay every gated branch more than 15 ps early at SS changed nothing). The cause was not settled. The router also pads endpoints that meet hold within its own coupling band (message
RSZ-9495), 1,865 cells in t13a's routing stage.

Result
------

No trial reached the release 1.2 aims (partition 4,980 um² and 39,900 cells, top 3,810 um² and 24,300
cells). The scan changes and the top's SRAM gates give the top a setup margin it lacked, and the SRAM pins
nearly all their hold cells, but the output ports' hold cells outweigh them in t13, and the partition
needs synthesis with ``scan_en`` free to route. The goals of release 1.2 were not set in the configuration.

Sign-off's timing group alone (``--only timing``) was run on p21e and t13b with the new constraints, and
passed at both levels. The shift mode with ``scan_en`` free times the enable's transitions at the test
rate, with setup to spare::

  ljpme_partition (p21e): setup +18.5 ps at SS, hold +5.1 ps at FF in both modes, shift setup +6.92 ns
  ljpme_spreader (t13b):  setup +20.5 ps at SS, hold +11.6 ps at FF in both modes, shift setup +5.65 ns

The partition's hold at FF came down from +11.0 ps in s13. The top's worst setup still lies on
``scan_in[35]`` to ``u_part_ne/scan_in[7]``, because the scan flops' setup arcs from their scan inputs
hold in the functional mode too, and the partitions' scan budgets were not moved to the shift mode. No
other check of sign-off was run on these layouts. The next runs should time the collector's output branch against the output budget
at FF, where the hold cells were taken, and give the partition's placement room above the SRAM row before synthesis with ``scan_en`` low is tried
again.
