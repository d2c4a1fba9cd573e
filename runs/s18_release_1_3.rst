Release 1.3 under the release bars (s18)
========================================

A fresh clone of commit ``01dee61`` with an empty ``build/`` ran ``make signoff RELEASE=1`` and then
``make handoff``, in a shell with only ``PATH``, ``HOME``, ``TERM`` and ``TMPDIR`` set. It rebuilt both
levels from synthesis to GDS, ran the sign-off command on each with the release bars, which compare the
main figures with ``runs/signoff.csv`` of run s17, and then the own checks and each of them on its broken
copy. The whole run took 2 h 15 min (8,104 s) beside other work on the machine, and ended with status 0.

::

  SIGNOFF PASS ljpme_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ljpme_spreader: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Both record checks passed (18 of 18 figures within 2% of the record at each level), and the top's goals
and its five faults passed. The lock check is not applicable in a clone that has no lock beside it.

The layouts equal those of runs s16 and s17 (first 16 hex of SHA-256 of ``6_final.def``): partition
``4b758ee88377c844``, top ``74e70c41b5c07ab7``.

Own checks
----------

Every own check passed, and each failed on its broken copy (seven caught). The flat timing of the top with
its blocks read:

==========================================  ===============  ===============
Flat timing, functional mode                SS               FF
==========================================  ===============  ===============
every path, setup                           +6.4 ps          +230.1 ps
every path, hold                            +33.9 ps         +10.4 ps
west strip to partitions, hold              +140.0 ps        +61.9 ps
broadcast west to east partitions, hold     +293.9 ps        +154.7 ps
readout west to east partitions, hold       +281.2 ps        +122.6 ps
partitions to east strip, hold              +151.9 ps        +88.7 ps
flat core skew                              48.8 ps          48.4 ps
==========================================  ===============  ===============

The shift mode has the same hold figures. ``make handoff`` in the same clone wrote the hand-off views.
