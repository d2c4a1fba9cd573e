Partition sign-off (s02)
========================

The whole sign-off of ``ljpme_partition`` was run on the routed layout of run p19, built from commit
``49c1ad6``, with ``signoff run signoff/ljpme_partition.toml -j 8 --record``. Its verdict::

  SIGNOFF PASS ljpme_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Lines from the report::

  PASS  slack        36 of 36 items passed
        note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 704 of 10606 compare points rest on 20000 random cycles
  PASS  lvs          7 of 7 items passed
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed

============================  ==============  ===================
Figure                        Value           Limit
============================  ==============  ===================
setup slack, func SS          +11.7 ps        0
hold slack, func FF           +0.08 ps        0
clock latency (mean)          257 ps          none at this level
clock skew                    45 ps           100 ps
port skew                     28 ps           50 ps
static IR drop                0.34% (2.4 mV)  1.0%
power on the workload         60.1 mW         none
placed cells                  44,356          none
synthesized cells             33,415          84,000 (1.5 x 56,000)
utilization, routed           57.3%           none
router violations             0               0
============================  ==============  ===================

The figures are recorded in ``runs/signoff.csv``. Two margins are thin. Hold at the fast corner is met by
0.08 ps, on a path from ``scan_in[3]`` to the first flop of its chain, since the scan input budget leaves a
narrow window. Port skew is 28 ps against sign-off's 50 ps at this period (this record gave 30 ps until
run s09 read the bar from the report). Hold has no room for a later change of the partition without a new
repair. Run record s09 reads both margins in detail.

The SRAM figures rest on their typical-only timing views, and the power on the specification's 4 mW for
each fakeram_256x128, so both are estimates. The rtl check is a proof for all but 704 compare points,
the lane results, which rest on random cycles.
