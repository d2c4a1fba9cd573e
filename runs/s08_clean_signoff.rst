Clean sign-off with the fault runs (s08)
========================================

``make signoff`` was run on a fresh clone of commit ``c3d701a``, with an empty ``build/``. Since run s07
no input of a layout stage changed, and ``make signoff`` now ends with ``make own-faults``. The verdicts::

  power sources: signoff/ljpme_spreader.sources.toml matches the top's grid
  SIGNOFF PASS ljpme_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ljpme_spreader: 31 passed; not applicable: frozen, antenna, rebuilt

The own checks all passed, with the figures of run s07 (flat setup +7.6 ps and hold +24.3 ps in SS
func). The six fault runs of ``make own-faults`` were each caught: the partition's gates made SLVT, one
block clocked early from the H-tree's feed (clock figures), one east block clocked late from a west
strip leaf (flat timing), the write response valid left out of reset, one scan enable tied low, and one
bump moved. ``make signoff`` ended with status 0 after 69 minutes 35 seconds.

The rebuilt layouts are those of runs p19 and t11 bit for bit (first 16 hex digits of each SHA-256):

=====================================  ======================
File                                   p19, t11 and s08
=====================================  ======================
``ljpme_partition`` 6_final.def        ``1f78371c6ec09ad1``
``ljpme_partition`` 6_final.gds        ``e361ca8086c6ea14``
``ljpme_spreader`` 6_final.def         ``0a46eca273782015``
``ljpme_spreader`` 6_final.gds         ``35e3727dedb6580f``
=====================================  ======================

The mutant checks left the survivors of run record m01, and the DRC deck ran on its sample of the top's
windows.
