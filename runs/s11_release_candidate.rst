Clean sign-off of the release 1.1 candidate (s11)
=================================================

``make signoff RELEASE=1`` was run on a fresh clone of commit ``5a6750c`` with an empty ``build/``. It
rebuilt p20 and t12 from synthesis and gave SIGNOFF PASS at both levels under the release bars, with the
goals of release 1.1 and the record of runs p20 and t12 passed::

  SIGNOFF PASS ljpme_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ljpme_spreader: 31 passed; not applicable: frozen, antenna, rebuilt

The own checks then failed: the scan shift check stopped with "no model for ICGx4_ASAP7_75t_R", the gate
that now drives each SRAM's clock pin. The flat timing passed at SS and FF in both modes (every path hold
+11.3 ps at FF in the shift mode, partitions to east strip +60.1 ps). Models of that gate were
added in commit ``e18fcfe`` (``scripts/clock_gate_cells.v``), and ``make own-scan`` then passed on the same build. The own
checks' fault runs and ``make handoff`` were not run for this candidate, so release 1.1 has no clean run
that passed end to end.

==========================================  ===================  ====================
Figure                                      1.0 (s10)            1.1 candidate (s11)
==========================================  ===================  ====================
partition setup SS / hold FF                +11.7 / +0.08 ps     +12.8 / +11.0 ps
partition power on the workload, TT         60.1 mW              46.6 mW
partition cell area, placed cells           5,531.8 um², 44,356  5,327.3 um², 42,386
partition port skew                         28.2 ps              24.7 ps
partition drop VDD / VSS                    0.31% / 0.34%        0.22% / 0.26%
top setup SS / hold FF                      +37.2 / +7.7 ps      +15.1 / +12.6 ps
block power on the workload, TT             266.7 mW             199.3 mW
top cell area, placed cells                 4,229.6 um², 27,038  4,117.0 um², 25,097
top drop VDD / VSS                          0.72% / 1.12%        0.56% / 0.61%
die, partition / top                        30,236 / 148,431     30,023 / 147,818 um²
==========================================  ===================  ====================

The power goals are met by far (a twentieth was the aim, a quarter came), the placed-cell and area goals of
run record a01 are met, and the aims of a tenth less area and a tenth fewer cells are not reached.
