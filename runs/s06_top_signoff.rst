Top sign-off fed at the bumps (s06)
===================================

The whole sign-off of ``ljpme_spreader`` was run on the routed layout of run t11, built from commit
``bdceb8d``, with ``signoff run signoff/ljpme_spreader.toml -j 8 --record``, over the signed-off partition
of run p19. The drop analysis now feeds each rail at the top's bump array. Its verdict::

  SIGNOFF PASS ljpme_spreader: 30 passed; not applicable: frozen, antenna, rebuilt, record

Lines from the report::

  PASS  ir           2 of 2 items passed, 1041 s
        note: static, with ideal supplies: VDD at the 880 points of power.sources; VSS at the 750 points of power.sources
  PASS  drc          3 of 3 items passed, 2726 s
  PASS  faults       5 of 5 items passed, 245 s

===================================  ===================  ===================
Figure                               s04 (t10)            s06 (t11)
===================================  ===================  ===================
setup slack, func SS                 +29.1 ps             +37.2 ps
hold slack, func FF                  +6.1 ps              +7.7 ps
static IR drop VDD                   0.76% (M9 straps)    0.72% (bumps)
static IR drop VSS                   0.65% (M9 straps)    1.12% (bumps)
worst VSS drop at                    west strip           u_fifo_low (6.34, 72.24)
power on the workload                266.8 mW             266.7 mW
===================================  ===================  ===================

The worst setup path is now inside the x weight unit (``cube_square`` to ``outer_high``), and the worst
hold path runs from ``axi_rready`` to ``read_busy``. The figures replace the top's rows in
``runs/signoff.csv``. The project's own checks pass on t11 (run record t11). The mutant check left the
four survivors of run record m01.
