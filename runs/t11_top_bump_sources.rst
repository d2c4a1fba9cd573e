Top drop fed at the bumps (t11)
===============================

Until run t10 the top's sign-off fed each rail over all of its M9 straps, since its configuration named
no power sources. The bump array that the power grid stage lays out is the real feed, so sign-off now
reads it from ``signoff/ljpme_spreader.sources.toml``: five points along the M9 strap under each pad,
written by ``flow/ljpme_spreader/power.tcl`` (``make power-sources``). ``make signoff`` stops if the
committed file differs from the grid that the layout was built with.

Cause
-----

Sign-off's drop analysis, run on t10's routed database with the bump points as sources, read::

  VDD 1.57% at u_part_nw (131.76, 242.73)
  VSS 1.87% at u_atom_fifo.u_fifo_low.u_macro (6.34, 72.24)

The bumps of one rail stood 43.2 um apart on M9 straps 1.6 um wide. The nearest VSS column to the
register files at the west edge stood at x = 36.6 um, so their current ran 30 um along M8.

Fix
---

The same analysis on t10's database, with only the grid and the bumps replaced:

=====================================  ===========  ===========
Bump pitch per rail, M9 strap width    VDD          VSS
=====================================  ===========  ===========
43.2 um, 1.6 um (t10)                  1.57%        1.87%
43.2 um, 4.0 um                        1.15%        1.50%
36.0 um, 4.0 um                        0.96%        4.39%
28.8 um, 3.6 um, 10 um pads            0.76%        1.20%
28.8 um, 3.6 um, 12 um pads            0.73%        1.15%
=====================================  ===========  ===========

At 36.0 um the first VSS column fell further from the west edge. The top now has bumps 28.8 um apart on
each rail, interleaved at 20.4 um, with 12 um pads on M9 straps 3.6 um wide, three strap pairs to a
bump pitch (``flow/ljpme_spreader/setup.tcl``). Nothing below M9 changed.

Results
-------

=====================================  ============  ============
Figure                                 t10           t11
=====================================  ============  ============
Setup WNS SS, ps                       24.9          26.1
Hold SS / FF, ps                       28.3 / 6.6    24.7 / 5.4
Tap spread SS / FF, ps                 0.5 / 0.4     0.4 / 0.5
Clock port to any flop SS, ps          499.3         499.3
Flat skew SS / FF, ps                  48.2 / 34.6   51.1 / 34.5
Hold cells                             2,210 (3.2%)  3,390 (4.7%)
Router violations                      0             0
=====================================  ============  ============

Placement was the same as t10's, but the clock stage came out differently, and it added more hold cells.
The flow's own drop estimate, at the slow corner from 12 um sources at the bumps, reads 3.50% on VDD and
3.90% on VSS, against sign-off's 0.72% and 1.12% (run s06). The two do not price the same load. The
estimate counts 186 mW: each partition at its SRAMs' 32 mW, and the top's own cells at 58 mW with the
default activity at 0.63 V. Sign-off counts 266.7 mW at the typical corner on the workload: each partition
at 60.1 mW, which leaves about 26 mW for the top's own cells. The estimate's worst VDD node
(``u_scheduler.u_weights_z``, 28.5 um, 237.9 um) lies in the top's own logic, midway between the VDD bump
columns at x = 15.0 um and 43.8 um, where it counts about twice the workload's current at a 10% lower
supply. Its average drop is 1.5 mV. The two analyses were not compared node by node.
