Release 2.0 layouts signed off in the working build (s21)
=========================================================

The partition of run p24 and the top of run t15 were signed off in the working build, one whole run at a
time, with ``--record`` and without the release bars: first ``ljpme_partition_1100``, then
``ljpme_spreader_1100``, which counts that partition run's power, then ``ljpme_partition`` and ``ljpme_spreader``. A partial run of each 1.0 GHz configuration
with ``--record`` came first, and the top's wrote a block power of 12.86 mW, since it counted no partition run;
the whole run wrote 200.30 mW over it. The own checks and each of their broken copies ran at both grades
(``make own-checks own-faults OWN_GRADE_MHZ=1100``, then ``1000``).

::

  SIGNOFF PASS ljpme_partition_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ljpme_spreader_1100: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS ljpme_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ljpme_spreader: 30 passed; not applicable: frozen, antenna, rebuilt, record

Two earlier whole runs of ``ljpme_partition_1100`` failed on the power check, which runs the workload at the
signed-off period: the bench ran at 1 ns until the configuration passed it ``+period_ns=0.909``, and the first
form of that setting (a run's name with a plusarg) was refused. Both stay in the run table.

======================================  ==================  ==================
Figure                                  1.0 GHz             1.1 GHz
======================================  ==================  ==================
partition setup at SS                   +59.0 ps            +20.0 ps
partition hold at FF                    +11.5 ps            +11.5 ps
top setup at SS                         +118.2 ps           +27.2 ps
top hold at FF                          +12.1 ps            +12.1 ps
flat setup at SS (own check)            +104.2 ps           +13.2 ps
flat hold at SS and FF (own check)      +36.6, +12.8 ps     +36.6, +12.8 ps
partition power                         46.86 mW            51.42 mW
block power                             200.30 mW           219.77 mW
partition static drop                   0.27%               0.30%
top static drop                         0.61%               0.67%
======================================  ==================  ==================

The block at 1.1 GHz reads 219.77 mW, four times the partition's 51.42 mW and the top's own, so the top
counts the partitions at their 1.1 GHz power (design review, finding V5). Every cost goal holds at both
grades: partition 5,408.5 um² and 43,535 cells (goals 5,568.7 um² and 44,375), top 4,184.2 um² and 25,331
cells (4,337.7 um² and 26,285), and the powers above against 47.5 and 202.9 mW at 1.0 GHz and 52.2 and
223.2 mW at 1.1 GHz. The top has 1,036 hold cells, under release 1.1's 1,392. Every fault of the top's
configuration (the five of the review findings, the four of the ``STATUS`` reads around resets and the 16
mutants of the summary bits) failed the bench.

The own checks passed at both grades, and each of their seven broken copies was caught at each grade: SLVT
21.1% and 17.7%, hold cells 3.62% and 2.45% of the cell area, tap spread 0.1 ps, clock pin to any flop
510.5 ps, flat skew 58.7 ps at SS, every neighbour row met at SS and FF in both modes, 8, 9 and 36 scan chains
shifting bit for bit, and no unknown control output after reset.

What this is not: a release run. The layouts were built in a working build, not from a fresh clone, the
release bars were not applied, and ``make handoff`` was not run. The setup aim of +10 ps is met at both
levels and flat at 1.1 GHz. The record check was not applicable in these runs, since they wrote the figures
that the release run will compare.
