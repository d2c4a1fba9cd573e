Top placement (t01 to t03)
==========================

The top was placed with the four partitions as abstracts written from the placed partition of p08
(LEF and a slow-corner timing model). Its own logic is placed in the west and east strips, and the
channels are kept free by soft blockages. The global route of the placed top overflows by one track.

Every path worse than -100 ps starts at ``scan_en``. The functional constraints give it 450 ps of
input delay at 1 GHz, and the flow leaves it free so that hold repair covers the shift paths. Its tree
then has 520 ps to reach 6,047 scan flops in both strips and the four partitions from one pin at the
middle of the south edge::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: u_axi.write_data[25]$_DFFE_PP_
  rebuffer4242/A (BUFx6f_ASAP7_75t_SL)   wire 96.5 ps   slew 291.7 ps
  slack (VIOLATED)                                          -299.2

In operation ``scan_en`` is held low, and the functional sign-off holds it by case analysis, so these
paths are not real. The summary reports the figures without the scan inputs as well.

The worst functional paths are in the weight generator, where one stage multiplies the 28-bit square
by seven bits of the fraction::

  Startpoint: u_scheduler.u_weights_y.square_fraction[7]$_DFF_P_
  Endpoint: u_scheduler.u_weights_y.cube_upper[33]$_DFF_P_
  slack (VIOLATED)                                          -82.3

``cube_upper``, ``cube_lower`` and ``outer_high`` of all three axes fail by up to 100 ps, which is a
matter for the RTL. In t01 the chain of the top's scan flops that runs from the west strip to the east
strip ended at a pin in the west, and ``scan_out[1]`` missed its output delay by 66 ps. The top's chain
pins now move to the south edge below the first and last flop of their chain.

====  ========  ============  ==========================  ==========
Run   WNS ps    TNS ps        without scan inputs, ps     Overflow
====  ========  ============  ==========================  ==========
t01   -436.9    -64,262.5     -82.3                       not run
t02   -299.2    -443,857.7    -100.4, TNS -1,661.9        1
====  ========  ============  ==========================  ==========

In t02 the scan chains of the nw and ne partitions reached their ports on the south edge straight
over the south partitions. Rows stop at the partitions, so those wires could not be buffered::

  u_part_nw/scan_out[5] (ljpme_partition)          158.3 ps
  rebuffer1499/Y (BUFx2_ASAP7_75t_SL)   36.5 fF   slew 193.2 ps
  scan_out[17] (out)                               slew 371.6 ps
  slack (VIOLATED)                                          -54.8

In t03 the north row's scan pins and ``scan_en`` stand on the south edge below the channel between the
columns, and their nets run down the channel, where repeaters can stand. ``scan_out[17]`` then meets
its output delay, and the global route no longer overflows.

====  ========  ============  ==========================  ==========
Run   WNS ps    TNS ps        without scan inputs, ps     Overflow
====  ========  ============  ==========================  ==========
t02   -299.2    -443,857.7    -100.4, TNS -1,661.9        1
t03   -429.4    -48,105.0     -92.3, TNS -1,987.2         0
====  ========  ============  ==========================  ==========

The worst path from ``scan_en`` in t03 crosses the die from its pin to ``u_axi.frame_atoms[11]`` at the
north end of the west strip. The top's timing rests on the partition model of a placed, unrouted
partition and on the typical-only SRAM views, so it is an estimate.
