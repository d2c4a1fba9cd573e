Top with SRAM clock gates and scan chains by clock gate (t12)
=============================================================

Run t12 builds the top over the partition of run p20, with the coefficient table's and the atom FIFO's clocks
gated by their enables, the scan chains stitched by clock gate, and the partition's GDS merged once. The
floorplan, grid and bump array are those of t11; the die follows the partition's outline, 461.86 x 321.03 um.

The first run stopped in the clock stage ("domain error" in the strip balancing): the H-tree put every clock
gate of a strip on a tap of its own, and on the west side those were now only the SRAMs' gates, with no
register behind them to measure. The SRAMs' gates now stay on the registers' tap, where the SRAMs' clock pins
stood before.

::

  ljpme_spreader 4_cts: WNS -28.9 ps, TNS -97.7 ps (without scan inputs -12.5 ps, -12.7 ps), hold 10.9 ps, utilization 87.4%, 24091 cells (SLVT 11.8%)
  ljpme_spreader 5_1_global: WNS -4.3 ps, TNS -4.3 ps (without scan inputs 0.8 ps, 0.0 ps), hold 12.0 ps, utilization 87.4%, 25050 cells (SLVT 11.2%)
  ljpme_spreader 6_final: WNS 2.9 ps, TNS 0.0 ps (without scan inputs 6.4 ps, 0.0 ps), hold 13.0 ps, utilization 87.4%, 25097 cells (SLVT 11.2%)
  ljpme_spreader 6_final: 1392 hold cells, 93.5 um2, 2.2% of standard-cell area

==========================================  ==============  ==============
Figure                                      t11             t12
==========================================  ==============  ==============
placed cells                                27,038          25,097
hold cells                                  3,390           1,392
repair buffers                              2,613           2,843
standard-cell area, flow                    4,448.0 um²     4,335.3 um²
scan chain crossings between clock nets     almost every    1, 10, 9, 8
                                            link
flow setup SS / hold FF at the end          +26.1 / +5.4    +2.9 / +13.0 ps
tap spread, SS                              0.4 ps          0.8 ps
flat skew, SS                               51.1 ps         66.3 ps
SLVT share                                  3.8%            11.2%
top GDS                                     178.0 MB        174.1 MB
==========================================  ==============  ==============

The scan links between clock gates took 2,286 hold cells in t11. Of the 1,392 left, about 560 pad the SRAMs'
inputs (the FIFO's write data 269, the table's 215), whose gates put their clocks after the strip's
registers, and 236 the table's entry register. The top's SRAM gates hang on the tree as the tree builder
placed them; hanging them earlier, as in the partition, was not tried.

Setup at the end of the flow is +2.9 ps, on the scan inputs' paths to the partitions, which now arrive by
600 ps (run record p20). Sign-off figures of this layout are in run record s11.
