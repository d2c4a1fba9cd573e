Clean rebuild of the release 1.3 candidate (s17)
================================================

A fresh clone of commit ``bd5a8bd`` with an empty ``build/`` ran ``make signoff RELEASE=1`` with
``--record`` added to the sign-off flags, in a shell with only ``PATH``, ``HOME``, ``TERM`` and ``TMPDIR`` set.
The flags were meant to run the release bars and renew ``runs/signoff.csv`` in one run, since run s16 had
left no valid record of the top. Synthesis and the layouts of both levels took 25 min 25 s, and then the
sign-off command refused the pair of flags before it ran any check::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make handoff`` in the same clone then wrote the hand-off views. The layouts equal those of run s16, but for
the dates that the GDS merge writes into the top's GDS:

==============================  ==================  ==================
File (first 16 hex of SHA-256)  s17                 s16
==============================  ==================  ==================
partition ``6_final.def``       4b758ee88377c844    4b758ee88377c844
partition ``6_final.gds``       80d11eb97fb9f933    80d11eb97fb9f933
top ``6_final.def``             74e70c41b5c07ab7    74e70c41b5c07ab7
top ``6_final.gds``             0ea2ff01d5a871f6    d9d7d3b104142a5f
==============================  ==================  ==================

Record runs
-----------

The whole sign-off of each level then ran in the same clone with ``--record`` alone, partition first:

::

  SIGNOFF PASS ljpme_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ljpme_spreader: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The lock check is not applicable in a clone that has no lock beside it. The top's five fault runs were
caught, and its goals met: block power 199.70 mW (goal 200.0), 25,034 placed cells (25,090) and
4,131.1 um² (4,146.8). The partition read setup +22.9 ps at SS, hold +13.6 ps at FF and 46.74 mW, and the top
setup +5.3 ps at SS and hold +12.3 ps at FF. The two runs renewed ``runs/signoff.csv``, which is committed
from the clone unchanged. The partition's run took 19 min 47 s and the top's 40 min on 14 threads.

Hand-off views
--------------

======================================  =========  ======================================  =========
``ljpme_partition``                     Size       ``ljpme_spreader``                      Size
======================================  =========  ======================================  =========
``ljpme_partition.gds``                 96.9 MB    ``ljpme_spreader.gds``                  174.0 MB
``ljpme_partition.lef``                 0.2 MB     ``ljpme_spreader.lef``                  0.1 MB
``ljpme_partition_ss.lib``              3.3 MB     ``ljpme_spreader_ss.lib``               1.7 MB
``ljpme_partition_tt.lib``              3.4 MB     ``ljpme_spreader_tt.lib``               1.8 MB
``ljpme_partition_ff.lib``              3.3 MB     ``ljpme_spreader_ff.lib``               1.8 MB
``ljpme_partition.v``                   8.1 MB     ``ljpme_spreader.v``                    5.1 MB
``ljpme_partition.spef``                81.5 MB    ``ljpme_spreader.spef``                 24.1 MB
======================================  =========  ======================================  =========

Not done
--------

The run under the release bars, which compares the figures with the renewed record, and the own checks'
fault runs in the clone, were not run: they follow in one ``make signoff RELEASE=1`` of the commit that
holds the renewed ``runs/signoff.csv``. Until that run passes, release 1.3 is not signed off.
