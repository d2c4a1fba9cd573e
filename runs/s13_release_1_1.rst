Clean release sign-off of 1.1 (s12, s13)
========================================

``make signoff RELEASE=1`` was run on a fresh clone of the release 1.1 candidate with an empty ``build/``,
and ``make handoff`` after it in the same clone (run record h02). It rebuilds both levels from synthesis to
GDS, runs the sign-off command with the release bars on each, partition first, then the own checks and
their fault runs.

The first run (s12)
-------------------

Run s12, on commit ``343a26f``, gave SIGNOFF PASS at both levels and passed every own check, and then
stopped with status 2 in the own checks' fault runs after 72 minutes 44 seconds. The flat timing fault,
which clocks an east partition from a leaf of the west strip's tree, was caught, but not by the failure
that the fault run expects::

  flat: ss func readout west to east partitions, hold    slack at least 0 ps      -19.1 ps      FAIL
  flat: ss func every path, setup                        slack at least 0 ps      -130.4 ps     FAIL
  flat: ss func partitions to east strip, setup          slack at least 0 ps      14.5 ps       PASS
  own: no failure of 'partitions to east strip, setup.*FAIL'

On the 1.1 layouts the edit makes the block about 120 ps late, and its paths to the east strip keep
+14.5 ps, where release 1.0 gave -41.8 ps. The fault run now expects the readout hold failure (commit
``1df33d7``). The other five fault runs were caught as expected. ``make handoff`` then ran in 12 s.

The clean run (s13)
-------------------

Run s13 was made on commit ``d91cda4``, which adds that fix and the rounding tie bench (run record m02)
to ``343a26f``. It ended with status 0 after 74 minutes 27 seconds, and ``make handoff`` took 14 s.

The verdicts::

  power sources: signoff/ljpme_spreader.sources.toml matches the top's grid
  SIGNOFF PASS ljpme_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ljpme_spreader: 31 passed; not applicable: frozen, antenna, rebuilt
  own: caught the partition's logic gates made SLVT
  own: caught one block clocked from the tree's feed
  own: caught one east block clocked from a west strip leaf
  own: caught the write response valid left out of reset
  own: caught one scan flop with its enable tied low
  own: caught one bump moved to the die's edge

Both reports carry ``"release": true``. The rebuilt layouts are those of s12 (first 16 hex digits of each
SHA-256):

=====================================  ======================  ======================
File                                   s12                     s13
=====================================  ======================  ======================
``ljpme_partition`` 6_final.def        ``696d5aa11228c152``    ``696d5aa11228c152``
``ljpme_partition`` 6_final.gds        ``4af82f44ce9d4408``    ``4af82f44ce9d4408``
``ljpme_spreader`` 6_final.def         ``bf725ce7c9a0e0b8``    ``bf725ce7c9a0e0b8``
``ljpme_spreader`` 6_final.gds         ``52abba6502937618``    ``20264725e34e261d``
=====================================  ======================  ======================

The two top GDS files differ only in the dates of their 284 library and structure headers, which the
GDS merge writes at the time of the run. With those date fields cleared, both hash to
``ad1e3dbc62f7f7c1``. In release 1.0 the layout tool wrote the top's GDS alone, and its rebuilds matched bit
for bit (run s10).

The hashes of runs p20 and t12 were not kept. Their stage reports give the same counts and figures as
s12 and s13 (42,386 and 25,097 placed cells, 2,089 and 1,392 hold cells, final flow setup +21.6 ps and
+2.9 ps).

After s13, each level was signed off once more in the same clone with ``--record`` in place of the release
bars (``SIGNOFF PASS ljpme_partition: 28 passed``, ``SIGNOFF PASS ljpme_spreader: 30 passed``, the record
check not applicable while it writes). ``runs/signoff.csv`` came out unchanged, the top's ``power_mw`` row
of 199.3 mW included, which had been written by hand from the figures of p20 and t12.

Figures
-------

==========================================  =====================  ======================
Figure                                      ``ljpme_partition``    ``ljpme_spreader``
==========================================  =====================  ======================
setup slack, SS                             +12.8 ps               +15.1 ps
hold slack, FF                              +11.0 ps               +12.6 ps
port skew                                   24.7 ps                15.5 ps
static drop, VDD / VSS                      0.22% / 0.26%          0.56% / 0.61%
power on the workload, TT                   46.6 mW                199.3 mW
standard-cell area                          5,327.3 um²            4,117.0 um²
placed cells                                42,386                 25,097
die area                                    30,022.6 um²           147,817.8 um²
die aspect                                  1.2947
mutants caught, all / control               93.3% / 90.0%          90.0% / 95.0%
DRC windows checked                         64 of 320              311 of 1,551
==========================================  =====================  ======================

Own checks
----------

=================================================  ====================  ====================
Check                                              SS                    FF
=================================================  ====================  ====================
flat setup, every path                             +6.8 ps
flat hold, every path                              +31.5 ps              +11.3 ps
neighbor hold, west strip to partitions            +145.6 ps             +74.4 ps
neighbor hold, broadcast west to east              +267.3 ps             +154.4 ps
neighbor hold, readout west to east                +225.2 ps             +95.1 ps
neighbor hold, partitions to east strip            +149.9 ps             +60.1 ps
H-tree tap spread                                  0.8 ps                0.8 ps
clock pin to any flop                              455.9 ps              284.3 ps
flat skew                                          66.4 ps               45.8 ps
=================================================  ====================  ====================

The shift mode gives the same hold figures as the functional mode. The cell mix check read SLVT shares
of 6.7% and 11.2% and hold cells of 3.15% and 2.18% of the cell area, the four-state reset check found no
unknown control output in 2,467 cycles, and the scan shift check shifted all 8 chains of the partition
and all 36 of the top bit for bit. Each of the six fault runs was caught: the SLVT cell mix, a block
clocked from the tree's feed, an east block clocked from a west strip leaf, the write response valid left
out of reset, one scan flop with its enable tied low, and a bump moved to the die's edge.

The passes rest on the notes of run s10 that still apply: DRC on the deck's sample of windows, LVS
without device extraction, 690 of the partition's 10,614 compare points on random cycles, no antenna
rules in the kit, and typical-only SRAM views and per-macro SRAM power, which make the figures through
the SRAMs estimates.
