Release 2.0 under the release bars (s22)
========================================

A fresh clone of commit ``ec85cd7`` with an empty ``build/`` and the locked limits beside it ran
``make signoff RELEASE=1``, in a shell with only ``PATH``, ``HOME``, ``TERM`` and ``TMPDIR`` set. It
synthesized both levels at 909 ps, built each to GDS, signed off the four configurations with the release
bars (``ljpme_partition_1100``, ``ljpme_partition``, ``ljpme_spreader_1100``, ``ljpme_spreader``), ran the
own checks and their broken copies at 1.1 GHz and at 1.0 GHz, and wrote the spares report. The run took
2 h 2 min (7,348 s) and ended with status 0. ``make handoff`` of the same commit in the same clone then wrote
the views in 10 s without rebuilding any stage, and ended with status 0.

::

  SIGNOFF PASS ljpme_partition_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ljpme_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ljpme_spreader_1100: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS ljpme_spreader: 31 passed; not applicable: frozen, antenna, rebuilt

Every record check passed (18 of 18 figures in each configuration, against run s21's rows of
``runs/signoff.csv``), as did the lock, the goals (6 of 6 at the partition, 7 of 7 at the top) and the top's
25 faults at each grade. The figures equal run s21's:

======================================  ======================  ======================
Figure                                  1.0 GHz                 1.1 GHz
======================================  ======================  ======================
partition setup at SS                   +59.0 ps                +20.0 ps
partition hold at FF                    +11.5 ps                +11.5 ps
top setup at SS                         +118.2 ps               +27.2 ps
top hold at FF                          +12.1 ps                +12.1 ps
flat setup at SS (own check)            +104.2 ps               +13.2 ps
flat hold at SS and FF (own check)      +36.6, +12.8 ps         +36.6, +12.8 ps
partition power                         46.86 mW                51.42 mW
block power                             200.30 mW               219.77 mW
partition cell area and cells           5,408.5 um², 43,535     5,408.5 um², 43,535
top cell area and cells                 4,184.2 um², 25,331     4,184.2 um², 25,331
======================================  ======================  ======================

The flow's stage figures equal those of runs p24 and t15: the partition routed with WNS +13.6 ps and hold
+11.7 ps, 43,535 cells and 21.1% SLVT, and the top with +26.9 ps and +12.8 ps, 25,331 cells and 1,036 hold
cells. ``make readme-picture`` in the clone drew a picture byte for byte equal to the committed
``doc/layout.png``. Layout and hand-off hashes (first 16 hex of SHA-256):

==============================  ==================
File                            SHA-256
==============================  ==================
partition ``6_final.def``       ``f7658510b5de0330``
top ``6_final.def``             ``d109bf3782306062``
``ljpme_partition.gds``         ``f181512332e2373b``
``ljpme_spreader.gds``          ``76d35a01e5cbe51d``
``ljpme_partition.v``           ``e577e035758b0f64``
``ljpme_spreader.v``            ``a97796f9a50489f9``
``ljpme_spreader.lef``          ``a4e1d2ec4091bcd0``
==============================  ==================

Run s21 recorded no layout hashes, so the layouts' equality with p24 and t15 rests on the equal figures and
picture, not on a hash.

Own checks
----------

The own checks passed at both grades, and each of their seven broken copies was caught at each grade (14
caught). At 1.1 GHz the flat timing read setup +13.2 ps at SS and +194.8 ps at FF and hold +36.6 ps at SS and
+12.8 ps at FF in the functional mode, every neighbour row met at SS and FF in both modes; at 1.0 GHz setup
+104.2 ps at SS with the same hold. SLVT 21.1% and 17.7%, hold cells 3.62% and 2.45% of the cell area, H-tree
tap spread 0.1 ps, clock pin to any flop 510.5 ps at SS, flat skew 58.7 ps at SS and 28.7 ps at FF, every
scan chain shifting bit for bit, and no unknown control output after reset. The committed power sources
matched the top's grid.

Hand-off views
--------------

``build/handoff/`` holds each level's GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF, its functional
SDC for each grade (``NAME.func_1100.sdc``, ``NAME.func_1000.sdc``) and its shift SDC, and the H-tree script,
with ``SHA256SUMS``. The two functional SDCs of each level differ only in the line ``set grade_mhz``.

One set of views for both grades
--------------------------------

The Liberty views are written with the constraints read at ``GRADE_MHZ`` = 1100. After the run,
``make views-grades`` of commit ``643502e`` (which adds the target after the release commit, and changes no
stage) in the same clone wrote each level's views again with the constraints read at 1000, one corner a
session, without rebuilding any stage, and each equals the hand-off view byte for byte::

  views: ljpme_partition_ss.lib at 1000 MHz equals the view at 1100 MHz
  views: ljpme_partition_tt.lib at 1000 MHz equals the view at 1100 MHz
  views: ljpme_partition_ff.lib at 1000 MHz equals the view at 1100 MHz
  views: ljpme_spreader_ss.lib at 1000 MHz equals the view at 1100 MHz
  views: ljpme_spreader_tt.lib at 1000 MHz equals the view at 1100 MHz
  views: ljpme_spreader_ff.lib at 1000 MHz equals the view at 1100 MHz
  views: one set serves 1100 and 1000 MHz

``make views-grades-fault`` wrote the partition's views from its functional SDC with the driving cell kept,
and the comparison failed at the first corner, as it must::

  views: ljpme_partition_ss.lib at 1000 MHz differs from the view at 1100 MHz
  views: caught the partition's view written with the driving cell
