Partition with SRAM clock gates, new hold budgets and the trailing-zero sticky bit (p20)
========================================================================================

Run p20 builds the partition from the causes of run record a01: each SRAM's clock gated by its enable, the
broadcast and readout outputs carrying the 40 ps of skew in place of the inputs, the scan inputs at 600 ps,
scan chains stitched by clock gate, and each lane's sticky bit formed from trailing zeros. Seven layouts
were judged on the way, each to the clock tree or to GDS, on 4 threads. The last is p20.

Runs on the way
---------------

==========================================================  ===========  =============  ============  ========
Layout                                                      SRAM clock   Hold cells,    Cells, final  Hold,
                                                            at FF, ps    clock / final                final ps
==========================================================  ===========  =============  ============  ========
p19 (release 1.0)                                           110 to 140   1,207 / 2,249  44,356        -1.9
ICGx1 gates, clock gates not moved to their registers       240 to 273   5,105 / -      stopped
ICGx4 beside each SRAM's clock pin                          147 to 165   1,782 / 2,557  43,524        +10.6
and the hold budget split                                   147 to 165   2,180 / 2,851  42,557        +12.0
and the gate's buffer beside the tree net's driver          105 to 148   1,039 / 2,437  43,426        +12.3
and the nearest 12 tree nets tried                          157 to 193   1,499 / 3,283  43,518        +13.9
and the sticky bit, the earliest 6 nets tried as well       127 to 144   1,983 / 3,100  43,123        +10.1
and the buffer tried beside each net's driver (p20)         115 to 142   1,213 / 2,089  42,386        +10.1
==========================================================  ===========  =============  ============  ========

Hold is the flow's own final figure, whose reference differs from sign-off's. The aim of the SRAM clock is the
registers' mean less 30 ps, 95 to 112 ps at FF. In the first run a scripting fault kept every clock gate from
moving to its registers, and the smallest gate drove each SRAM's clock pin with a slew of 162 ps, so the SRAMs
came 150 ps late and their data pins took 5,105 hold cells at the clock tree; that run was stopped there.

Each SRAM's gate adds 20 to 40 ps to its clock, and the wire from the tree's root to the SRAM row takes 40 to
70 ps at FF. No net of the tree brings the far banks within 20 ps of the aim, so their data pins keep 1,000 to
1,500 hold cells. The hold budget split removed about 1,000 hold cells at the inputs but, in its first run, the
late SRAM clocks took more at their data pins.

A run that delayed each bank's sum registers behind its SRAMs, by three or four buffers in front of the sum
gate, so that the SRAMs' data pins would need no hold cells, stopped at global route with setup at -55.1 ps
(``g_bank[0].u_bank.sum[7]`` to ``u_readout.own_sat[0]``) and a register skew of 162 ps at SS. It was dropped.

Result
------

::

  ljpme_partition 4_cts: WNS 20.6 ps, TNS 0.0 ps, hold 10.4 ps, utilization 55.5%, 37697 cells (SLVT 17.1%)
  ljpme_partition 5_1_global: WNS 3.0 ps, TNS 0.0 ps, hold 10.8 ps, utilization 57.0%, 42331 cells (SLVT 6.7%)
  ljpme_partition 6_final: WNS 21.6 ps, TNS 0.0 ps, hold 10.1 ps, utilization 57.0%, 42386 cells (SLVT 6.7%)
  ljpme_partition 6_final: 2089 hold cells, 140.7 um2, 2.6% of standard-cell area

==========================================  ===============  ================
Figure                                      p19              p20
==========================================  ===============  ================
synthesized cells                           33,415           32,285
placed cells                                44,356           42,386
repair buffers                              8,165            7,777
hold cells                                  2,249            2,089
standard-cell area, flow                    5,644.9 um²      5,440.1 um²
die                                         197.86 x 152.82  197.75 x 152.55
flow setup / hold at the end                +1.5 / -1.9 ps   +21.6 / +10.1 ps
==========================================  ===============  ================

The hold repair now reaches its 10 ps margin. The scan inputs' path to the first flop of each chain has room
for it, and the budget split left few input paths to pad. Of the 2,089 hold cells, about 1,120 pad the SRAMs'
data pins, 290 ``u_broadcast.weight`` and 190 ``u_readout.forward_data``.

Sign-off figures of this layout are in run record s11.
