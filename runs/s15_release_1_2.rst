Clean sign-off of release 1.2 and its hand-off views (s15)
==========================================================

A fresh clone of commit ``fbf7970`` with an empty ``build/`` ran ``make signoff RELEASE=1`` and then
``make handoff``, in a shell with only ``PATH``, ``HOME``, ``TERM`` and ``TMPDIR`` set. The sign-off took
108 min 29 s and the hand-off 19 s, on a machine that also rebuilt release 1.1 for run record s14 part
of that time. Both levels passed under the release bars, with the 1.2 goals and the record figures of
s14 met. The lock check is not applicable in a clone that has no lock beside it::

  SIGNOFF PASS ljpme_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ljpme_spreader: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The own checks passed (cell mix, clock figures, flat timing at SS and FF in both modes, four-state reset,
scan shift through all 44 chains with the first-flop proof), and all seven fault runs were caught, the
scan input fanout fault among them.

The layouts equal those of s14, and the top's GDS differs only in the dates that the GDS merge writes:

==============================  ==================  ==================
File (first 16 hex of SHA-256)  s15                 s14
==============================  ==================  ==================
partition ``6_final.def``       c3ce4b0f9d5848ec    c3ce4b0f9d5848ec
partition ``6_final.gds``       c6cd2dbbcec24374    c6cd2dbbcec24374
top ``6_final.def``             07aa966586311738    07aa966586311738
top ``6_final.gds``             8ef47219014fcc16    92678b882eb66fcb
==============================  ==================  ==================

DRC ran 258 rules on 64 of the partition's 320 windows and 311 of the top's 1,551, with no judged marker
and with the GDS holding every wire, via, pin and cell of the database. LVS traced the metal and vias of
both GDS files to every cell pin with no open or short, and extracted no device, because the kit has no
LVS deck.

Hand-off views
--------------

``make handoff`` wrote ``build/handoff/`` with a ``SHA256SUMS`` file. The views are made as in run
record h02, each Liberty view in a session of its own corner and from an SDC without the driving cells.
The functional SDC of the top now carries the multicycle of the partitions' scan pins, and both levels'
views leave ``scan_en`` free, so that the shift mode keeps its arcs.

======================================  =========  ======================================  =========
``ljpme_partition``                     Size       ``ljpme_spreader``                      Size
======================================  =========  ======================================  =========
``ljpme_partition.gds``                 98.2 MB    ``ljpme_spreader.gds``                  175.7 MB
``ljpme_partition.lef``                 0.2 MB     ``ljpme_spreader.lef``                  0.1 MB
``ljpme_partition_ss.lib``              3.5 MB     ``ljpme_spreader_ss.lib``               1.6 MB
``ljpme_partition_tt.lib``              3.4 MB     ``ljpme_spreader_tt.lib``               1.6 MB
``ljpme_partition_ff.lib``              3.4 MB     ``ljpme_spreader_ff.lib``               1.6 MB
``ljpme_partition.v``                   8.1 MB     ``ljpme_spreader.v``                    5.1 MB
``ljpme_partition.spef``                82.9 MB    ``ljpme_spreader.spef``                 24.2 MB
======================================  =========  ======================================  =========

Each level's two SDC files, and the top's H-tree script ``htree.tcl``, are under 0.1 MB. The top's GDS holds the partition's layout once, merged by KLayout, and is the file that DRC and LVS
passed on in this run.
