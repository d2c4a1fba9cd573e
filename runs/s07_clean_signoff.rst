Clean sign-off of the final layouts (s07)
=========================================

``make signoff`` was run on a fresh clone of commit ``bdceb8d``, with an empty ``build/``, as in run s05
but with the top fed at its bump array. It synthesized both levels, built the partition and the top to
GDS, checked that ``signoff/ljpme_spreader.sources.toml`` matches the top's grid, ran the whole sign-off
of each level, the partition first, and then the project's own checks. The verdicts::

  power sources: signoff/ljpme_spreader.sources.toml matches the top's grid
  SIGNOFF PASS ljpme_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ljpme_spreader: 31 passed; not applicable: frozen, antenna, rebuilt

The own checks all passed: the cell mix of each level, the clock figures at SS and FF, flat timing in
both modes at SS and FF, the four-state reset run, and scan shift through the 8 chains of the partition
and the 36 of the top. ``make signoff`` ended with status 0, about 86 minutes after it started, on a
machine shared with other runs.

The rebuilt layouts are the recorded ones bit for bit (first 16 hex digits of each file's SHA-256):

=====================================  ======================  ======================
File                                   p19 and t11             clean clone
=====================================  ======================  ======================
``ljpme_partition`` 6_final.def        ``1f78371c6ec09ad1``    ``1f78371c6ec09ad1``
``ljpme_partition`` 6_final.gds        ``e361ca8086c6ea14``    ``e361ca8086c6ea14``
``ljpme_spreader`` 6_final.def         ``0a46eca273782015``    ``0a46eca273782015``
``ljpme_spreader`` 6_final.gds         ``35e3727dedb6580f``    ``35e3727dedb6580f``
=====================================  ======================  ======================

The clone's ``runs/signoff.csv`` still held the top's rows of run s04 (t10), since s06 was recorded in a
later commit. Its ``record`` check passed all 17 items against them. The mutant checks left the
survivors of run record m01, and the DRC deck ran on its sample of the top's windows.
