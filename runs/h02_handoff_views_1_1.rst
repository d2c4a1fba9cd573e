Hand-off views of release 1.1 (h02)
===================================

``make handoff`` was run in the clean clone of run s13 right after ``make signoff RELEASE=1``, and took
14 s, since every level was built. It wrote ``build/handoff/`` with a ``SHA256SUMS`` file. The
views stay out of git. The list and the way each view is written are those of run record h01.

========================================  ======  =====================  =============  ===========================
File                                      Level   View                   Corner, mode   Bytes
========================================  ======  =====================  =============  ===========================
``ljpme_partition.gds``                   part.   GDS                                   97,095,396
``ljpme_partition.lef``                   part.   LEF abstract                          216,964
``ljpme_partition_ss.lib``                part.   Liberty                SS             3,389,584
``ljpme_partition_tt.lib``                part.   Liberty                TT             3,448,717
``ljpme_partition_ff.lib``                part.   Liberty                FF             3,530,090
``ljpme_partition.v``                     part.   netlist                               8,118,153
``ljpme_partition.spef``                  part.   SPEF                   all corners    81,454,521
``ljpme_partition.func.sdc``              part.   SDC                    ``func``       2,259
``ljpme_partition.shift.sdc``             part.   SDC                    ``shift``      1,568
``ljpme_spreader.gds``                    top     GDS, partitions in                    174,084,816
``ljpme_spreader.lef``                    top     LEF abstract                          115,972
``ljpme_spreader_ss.lib``                 top     Liberty                SS             1,625,620
``ljpme_spreader_tt.lib``                 top     Liberty                TT             1,687,455
``ljpme_spreader_ff.lib``                 top     Liberty                FF             1,665,032
``ljpme_spreader.v``                      top     netlist                               5,121,108
``ljpme_spreader.spef``                   top     SPEF                   all corners    23,966,325
``ljpme_spreader.func.sdc``               top     SDC                    ``func``       2,763
``ljpme_spreader.shift.sdc``              top     SDC                    ``shift``      2,004
``htree.tcl``                             top     H-tree script                         6,741
========================================  ======  =====================  =============  ===========================

The top's GDS holds each cell once: the partition's layout and the SRAM and standard cells under it are
written one time, where release 1.0's held a copy in each of the top's and the partition's streams
(178,008,928 bytes in h01). The hand-off GDS files are the files that sign-off judged in run s13 (the same
SHA-256 as ``6_final.gds`` of each level, ``4af82f44ce9d4408`` and ``20264725e34e261d``). On the top's, the DRC check ran the deck's 258 rules on its
sample of 311 of 1,551 windows and passed. The check does not judge 360,930 markers in 14 rules that stock
blocks break too. It found every wire, via and pin of the database in the GDS and no cell that
differs from it. The LVS check found no short, no open net of 30,052, no port without its
label, no n-well without a tap and no shape on a device layer over the cells. As in release 1.0, LVS
extracts no device, because the kit has no LVS deck, and the partition is traced to its pins at the top.

The SDC files are the constraints of each mode as committed, and arcs through the SRAMs rest on their
typical-only views, so the Liberty views are estimates there.
