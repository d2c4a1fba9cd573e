Sign-off of the release 1.2 candidate (s14)
===========================================

The candidate is the layouts p21e and t13e of run record p21, rebuilt from commit ``029be44`` in an
empty build folder, partition on 4 threads and top on 8. The rebuild repeats p21e and t13e (42,266 and
24,595 placed cells, flow setup +9.7 and +82.5 ps, 2,493 and 800 hold cells). Both levels were signed
off whole with ``--record``, which renewed ``runs/signoff.csv`` (commit ``fbf7970``), and the own checks
and their fault runs followed, all from ``make signoff SIGNOFF_FLAGS="-j 8 --record"``::

  SIGNOFF PASS ljpme_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ljpme_spreader: 30 passed; not applicable: frozen, antenna, rebuilt, record

The goals of release 1.2 passed at both levels (6 and 7 items). Every own check passed, and each fault
run was caught.

===========================================  =========================  ===========================
Figure                                       ``ljpme_partition``        ``ljpme_spreader``
===========================================  =========================  ===========================
setup at SS, worst endpoint                  +18.5 ps, a lane result    +90.3 ps, from ``atom_valid``
hold at FF, worst endpoint                   +5.1 ps, ``rdo_in_data``   +9.2 ps, a scan link in
                                             to ``forward_data[5]``     ``u_collector``
shift setup at SS, on ``scan_en``            +6.92 ns                   +6.17 ns, to ``u_part_se``
standard-cell area                           5,299.8 um²                4,095.7 um²
placed cells                                 42,266                     24,595
power on the workload, TT                    46.70 mW                   199.52 mW (block)
===========================================  =========================  ===========================

The own flat timing, with the exception now named through the partitions' scan pins, passed at SS and
FF in both modes: setup +9.7 ps at SS (inside ``u_part_nw``, the partition's own worst path) and hold
+8.2 ps at FF (``axi_wdata[0]`` to ``u_axi.write_data[0]``), where p21's run had failed setup at
-102.7 ps on ``scan_in[35]``. The flat skew at SS is 99.1 ps against its limit of 100 ps, and the clock
pin to any flop 500.4 ps against 595 ps.

Scan signals, before and after
------------------------------

Release 1.1 (p20, t12) was rebuilt from commit ``008a022`` for these figures, and ``make cell-causes``
and a hold query on the scan inputs of every flop were run on both builds at FF, with the flow's
extracted parasitics.

=================================================  =====================  =====================
Figure                                             Release 1.1            Release 1.2
=================================================  =====================  =====================
``scan_en`` repair buffers, partition              242 (2,942 sinks)      150
``scan_en`` repair buffers, top                    291 (6,045 sinks)      293
top's worst functional setup at SS (sign-off)      +15.1 ps, scan input   +90.3 ps,
                                                   to a partition         ``atom_valid``
partition hold to a scan input at FF, func/shift   +11.3 / +11.3 ps       +8.7 / +8.7 ps
partition hold from ``scan_in`` at FF, both modes  +28.6 ps               +8.7 ps
top hold to a scan input at FF, func/shift         +13.1 / +13.1 ps       +10.2 / +10.2 ps
top hold to ``scan_out`` at FF, both modes         +55.0 ps               +45.2 ps
=================================================  =====================  =====================

The scan inputs' hold is the same in both modes, because the scan flops' SI checks hold whatever
``scan_en`` selects, and hold does not scale with the period. The shift mode now times ``scan_en``
itself at the test rate (+6.92 ns at the partition's SRAM clock gates). The partition's scan inputs are
no longer repaired for setup at 1 GHz, so their hold repair stops nearer its margin (+8.7 ps against
+28.6 ps). At the top, the net still takes 293 buffers, a tree built for its 6,045 sinks' slew and load.

SRAM clocks, before and after
-----------------------------

The aim of each SRAM clock is the registers' mean arrival less 30 ps. The partition's figures come from
its final clock report, the top's from its clock stage.

=================================================  =====================  =====================
Figure                                             Release 1.1            Release 1.2
=================================================  =====================  =====================
partition SRAM clock lead on the mean at FF        -19.8 to +16.9 ps      -22.1 to +38.4 ps
(aim +30 ps)
partition register skew, SS / FF (late)            65.6 / 44.9 ps         48.3 / 26.1 ps
top SRAMs at FF against their aim                  not logged             6.2 ps early to
                                                                          9.4 ps late
flat skew, SS / FF                                 66.3 / 45.7 ps         92.5 / 33.9 ps (flow),
                                                                          99.1 / 35.9 ps (own)
=================================================  =====================  =====================

In the partition, banks 1 and 2 now come 30 to 38 ps ahead of the mean, on their aim, but bank 0 comes
on the mean and bank 3 19 to 22 ps after it. The clock method of release 1.1 stays, since the spine and
the flipped row of p21 were dropped. At the top, the SRAM gates hung on the west strip's tree come
within 10 ps of their aim.

Hold cells by the path they pad, at FF:

=================================  ==========  ==========  ==========  ==========
Class                              Partition   Partition   Top 1.1     Top 1.2
                                   1.1         1.2
=================================  ==========  ==========  ==========  ==========
SRAM address, control and data     1,296       1,607       571         38
partition or top input ports       688         653         274         307
output ports                       6           206         15          31
register to register               39          6           440         377
register to register, scan         60          19          18          43
partitions to top registers        -           -           74          4
untimed                            -           2           -           -
total                              2,089       2,493       1,392       800
=================================  ==========  ==========  ==========  ==========

The top's SRAM pins lost nearly all their hold cells. The partition's SRAM data pins took 346 more, at
banks 0 and 3, whose clocks come late, and its outputs took 200 more.

What was not done or stays weak
-------------------------------

- The partition is synthesized with ``scan_en`` free. Synthesized with it low, the partition did not
  route (p21d) or overflowed at placement (p21f to p21i).
- The partition's hold at FF came down from +11.0 ps (s13) to +5.1 ps, on ``rdo_in_data[5]``. The flow's
  stage reports read hold in the functional SS scene only, since the partition's stages time four
  scenes, and printed +11.8 ps. The repair worked on every scene.
- The flat skew at SS (99.1 ps) is within 1 ps of its limit, because the strips take the later of the
  two corners' gaps (t13d).
- Power on the workload is 199.52 mW against 199.3 mW in release 1.1.
- The hold query on the scan inputs is an ad hoc report and is not committed. Its release 1.1 figures
  come from the rebuild of ``008a022``, whose layouts equal p20 and t12 (42,386 and 25,097 cells, 2,089
  and 1,392 hold cells). The query from the scan input ports was later committed as ``make scan-hold``.
  On this run's layouts it repeats the partition's release 1.2 figures (+8.68 ps in both modes, from
  ``scan_in[5]``), but not the top's. The top's +10.2 ps is the worst hold at any flop's scan input, a
  scan link inside ``u_collector``, and no path from a scan input port. From the top's scan input ports
  ``make scan-hold`` gives +23.79 ps in both modes, and +67.91 ps to the partitions' scan pins.
