Clean release sign-off of 1.0 (s10)
===================================

``make signoff RELEASE=1`` was run on a fresh clone of commit ``c12f276``, with an empty ``build/``, and
``make handoff`` after it in the same clone (run record h01). It rebuilt both levels from synthesis to
GDS, ran the sign-off command with the release bars on each, partition first, then the own checks and
their fault runs. It ended with status 0 after 78 minutes 22 seconds. The verdicts::

  power sources: signoff/ljpme_spreader.sources.toml matches the top's grid
  SIGNOFF PASS ljpme_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ljpme_spreader: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports carry ``"release": true``. The rebuilt layouts are those of runs p19 and t11 bit for bit
(first 16 hex digits of each SHA-256):

=====================================  ======================
File                                   p19, t11, s08 and s10
=====================================  ======================
``ljpme_partition`` 6_final.def        ``1f78371c6ec09ad1``
``ljpme_partition`` 6_final.gds        ``e361ca8086c6ea14``
``ljpme_spreader`` 6_final.def         ``0a46eca273782015``
``ljpme_spreader`` 6_final.gds         ``35e3727dedb6580f``
=====================================  ======================

Figures
-------

==========================================  =====================  ======================
Figure                                      ``ljpme_partition``    ``ljpme_spreader``
==========================================  =====================  ======================
setup slack, SS                             +11.7 ps               +37.2 ps
hold slack, FF                              +0.08 ps               +7.7 ps
static drop, VDD / VSS                      0.31% / 0.34%          0.72% / 1.12%
power on the workload, TT                   60.1 mW                266.7 mW
die area                                    30,236.4 um²           148,431.0 um²
die aspect                                  1.2947
placed cells                                44,356                 27,038
DRC windows checked                         64 of 320              311 of 1,551
==========================================  =====================  ======================

The own checks passed with the figures of run s09: flat setup +7.6 ps and hold +24.3 ps at SS, hold
+4.9 ps at FF; neighbor hold at FF +107.3 ps (west strip to partitions), +201.5 ps (broadcast), +122.3 ps
(readout) and +48.3 ps (partitions to east strip); tap spread 0.4 ps SS and 0.5 ps FF; clock pin to any
flop 500.7 ps SS; flat skew 47.7 ps SS. The six fault runs were each caught, the flat timing fault now
through the setup failure it names (partitions to east strip, -41.8 ps).

The passes rest on the notes listed in run record s09: DRC on the deck's sample of windows, LVS without
device extraction, 704 of the partition's compare points on random cycles, no antenna rules in the kit,
and typical-only SRAM views and per-macro SRAM power, which make the figures through the SRAMs estimates.
