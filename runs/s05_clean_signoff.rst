Clean sign-off of both levels (s05)
===================================

``make signoff`` was run once on a fresh clone of commit ``555ed3f``, with an empty ``build/``. It
synthesized both levels, built the partition and then the top to GDS, wrote the partition's views, ran
the whole sign-off of each level, the partition first, and then the project's own checks. The verdicts::

  SIGNOFF PASS ljpme_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ljpme_spreader: 31 passed; not applicable: frozen, antenna, rebuilt

The own checks that followed all passed: the cell mix of each level, the clock figures at SS and FF,
flat timing in both modes at SS and FF, the four-state reset run, and scan shift through the 8 chains of
the partition and the 36 of the top. The whole run took about 96 minutes on the shared machine, and
``make signoff`` ended with status 0.

Both ``record`` checks passed (17 of 17 items each): every figure equals its row in
``runs/signoff.csv``, which came from runs s02 and s04. The rebuilt layouts are the recorded ones bit for
bit:

=====================================  ======================  ======================
File                                   p19 and t10             clean clone
=====================================  ======================  ======================
``ljpme_partition`` 6_final.def        ``1f78371c6ec09ad1``    ``1f78371c6ec09ad1``
``ljpme_partition`` 6_final.gds        ``e361ca8086c6ea14``    ``e361ca8086c6ea14``
``ljpme_spreader`` 6_final.def         ``020145912f6224be``    ``020145912f6224be``
``ljpme_spreader`` 6_final.gds         ``e2194e8184e6f38e``    ``e2194e8184e6f38e``
=====================================  ======================  ======================

(the first 16 hex digits of each file's SHA-256)

Two changes made that possible. Each level's layout runs on the thread count of its recorded run (4 for
the partition, 8 for the top). The top's clock tree, routing and finish now always read the routed
partition's views: a first clean run, at ``348342e``, parsed the Makefile before those views existed,
took the views from the partition's clock tree, and built a different top (final setup +17.4 ps and
4,529 hold cells, against +24.9 ps and 2,210). That run was stopped before its sign-off.

The mutant checks ran on the bench of run record m01 and left the survivors listed there: 17, 21, 25
and 96 of the top's check, 6, 10, 96 and 109 of the partition's.

The DRC deck ran on its sample of 311 of the top's 1,551 windows, as in s04.

This run's configuration fed the top's drop over each rail's whole M9 straps. Fed at the bump array, as
from run t11 on, t10 read 1.57% on VDD and 1.87% on VSS against the top's 1.5% (run record t11), so s05
stands for the rebuild and the other checks, and run s06 for the top's drop.
