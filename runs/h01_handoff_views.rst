Hand-off views of release 1.0 (h01)
===================================

``make handoff`` was run in the clean clone of commit ``c12f276`` right after ``make signoff RELEASE=1``
(run s10), and took 10 s, since every level was built. It wrote ``build/handoff/`` with a ``SHA256SUMS``
file. The views stay out of git.

========================================  ======  =====================  =============  ===========================
File                                      Level   View                   Corner, mode   Bytes
========================================  ======  =====================  =============  ===========================
``ljpme_partition.gds``                   part.   GDS                                   99,991,114
``ljpme_partition.lef``                   part.   LEF abstract                          217,750
``ljpme_partition_ss.lib``                part.   Liberty                SS             3,244,895
``ljpme_partition_tt.lib``                part.   Liberty                TT             3,233,761
``ljpme_partition_ff.lib``                part.   Liberty                FF             3,383,766
``ljpme_partition.v``                     part.   netlist                               8,443,577
``ljpme_partition.spef``                  part.   SPEF                   all corners    84,957,910
``ljpme_partition.func.sdc``              part.   SDC                    ``func``       1,947
``ljpme_partition.shift.sdc``             part.   SDC                    ``shift``      1,390
``ljpme_spreader.gds``                    top     GDS, partitions in                    178,008,928
``ljpme_spreader.lef``                    top     LEF abstract                          115,582
``ljpme_spreader_ss.lib``                 top     Liberty                SS             1,633,540
``ljpme_spreader_tt.lib``                 top     Liberty                TT             1,691,513
``ljpme_spreader_ff.lib``                 top     Liberty                FF             1,668,340
``ljpme_spreader.v``                      top     netlist                               5,270,171
``ljpme_spreader.spef``                   top     SPEF                   all corners    23,992,307
``ljpme_spreader.func.sdc``               top     SDC                    ``func``       2,763
``ljpme_spreader.shift.sdc``              top     SDC                    ``shift``      2,004
``htree.tcl``                             top     H-tree script                         6,464
========================================  ======  =====================  =============  ===========================

Every file but the SDC and the H-tree script comes from the routed database of its level
(``build/ljpme_partition/6_final.odb``, run p19, and ``build/ljpme_spreader/6_final.odb``, run t11). The
Liberty views were each written in a session of their own, from that database with its SPEF and a copy
of the functional constraints without ``set_driving_cell``; the top's with the partition's view of the
same corner. The SDC files are the constraints of each mode as committed. Arcs through the SRAMs rest on
their typical-only views, so the Liberty views are estimates there.

What the project reads
----------------------

The project reads the partition's routed views from the build folder where ``make handoff`` copies them
from (``build/ljpme_partition/views/`` and ``6_final.gds``):

- the top's clock, routing and finish stages read the partition's SS and FF Liberty and its GDS, which
  the finish stage merges into the top's GDS,
- the top's sign-off reads the partition's LEF, its SS, TT and FF Liberty and its GDS,
- the flat checks (``make own-clocks``, ``make own-flat``) read both levels' netlists and SPEF.

The top's floorplan, power grid and placement read another abstract, the placed partition's LEF and SS
Liberty (``flow/ljpme_partition/abstract.tcl``), which is not a hand-off view. Nothing in the project
reads the partition's TT Liberty outside sign-off, or the top's LEF and Liberty views. They are written
for the chip above.
