Top sign-off (s04)
==================

The whole sign-off of ``ljpme_spreader`` was run on the routed layout of run t10, built from commit
``7561de4``, with ``signoff run signoff/ljpme_spreader.toml -j 8 --record``, over the signed-off partition
of run p19 (s02). Its verdict::

  SIGNOFF PASS ljpme_spreader: 30 passed; not applicable: frozen, antenna, rebuilt, record

Lines from the report::

  PASS  electrical   13 of 13 items passed, 137 s
  PASS  slack        36 of 36 items passed, 142 s
        note: timed by the project's Liberty views as given, not flat: ljpme_partition
  PASS  ir           2 of 2 items passed, 704 s
        note: static, with ideal supplies: VDD over its 31 pin shapes on M9; VSS over its 32 pin shapes on M9
  PASS  mutants      2 of 2 items passed, 897 s
  PASS  drc          3 of 3 items passed, 2536 s
        note: the deck ran on 311 of the die's 1551 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       5 of 5 items passed, 260 s

===================================  ===================  ===================
Figure                               Value                Limit
===================================  ===================  ===================
setup slack, func SS                 +29.1 ps             0
hold slack, func FF                  +6.1 ps              0
core_clk port skew, SS               18.0 ps              50 ps
clock slew, TT                       26.8 ps              60 ps
static IR drop VDD / VSS             0.76% / 0.65%        1.5% (top's share)
power on the workload                266.8 mW             none
synthesized cells (top only)         20,020               none at this level
router violations                    0                    0
bench: cycles per atom               8                    8
bench: spread-done cycles            31                   32
bench: readout cycles                2,048                2,048
===================================  ===================  ===================

The figures are recorded in ``runs/signoff.csv``. Sign-off times the top with the partition's routed
Liberty views, not flat. The project's flat timing over both netlists with their extracted parasitics
(``make own-flat``) passes on the same layout with setup +7.6 ps at SS and hold +6.0 ps at FF, and the
clock, cell-mix, four-state reset and scan-shift checks pass too (run record t10).

The DRC deck ran on 311 of the die's 1,551 windows, the sample that sign-off draws. The mutant check
passes its bars with five survivors, which are taken up in run record m01.
