STATUS summary bits as a metal-only ECO (e01)
=============================================

Release 1.4 adds ``STATUS`` bits 5 (saturated) and 6 (range error) to release 1.3's routed top, wired from
its spare cells (specification, section Changes after sign-off). The ECO starts from release 1.3's routed
top (layout t14h, ``6_final.def`` ``74e70c41b5c07ab7``) and keeps every cell, the fill and the supply
layers. All runs are on 8 threads in one build folder, beside other runs.

Plan
----

``make eco-plan`` found the flags' register outputs, the read select of ``STATUS`` (``u_axi._0427_``,
equal to ``read_word == 0`` over all 1,024 words) and the read values of ``axi_rdata[5]`` and ``[6]`` at
their AO32 enable multiplexers (``u_axi._0483_``, ``u_axi._0490_``), and put the eight gates on the nearest
free spares::

  eco-plan: sat01      nand2  spare_i19_nand2_0           3.3 um from its pins
  eco-plan: saturated  nand2  spare_i20_nand2_1           4.7 um from its pins
  eco-plan: read5      ao21   spare_i20_ao21_0            5.1 um from its pins
  eco-plan: read6      ao21   spare_i17_ao21_0            6.0 um from its pins
  eco-plan: 8 spare cells, 24 nets change, +86.9 um of wire; plan in eco/status_summary.plan

The ECO's goals were set from it before the first run: no cell added, removed, moved or resized, and at
most 24 nets rerouted.

Runs
----

The first run unrouted every changed net. It routed with no violation, but sign-off's ``frozen`` check
counted 25 nets rerouted: one via of ``_3774_``, which shares the cell ``u_axi._1139_`` with the select
net, had moved 72 nm (from y = 253.611 to 253.683 um), because the router entered that cell's pins afresh.
The ECO file now unroutes only the nets that leave a pin (the five tie-off nets and the two read values),
and the nets that only gain a pin keep their wire and get a branch. The second run changed exactly the 24
planned nets, with no routing violation::

  6_eco: 8 nets created, 24 nets changed, 7 of them unrouted
  6_eco: new paths func_ss setup: 509.1 ps, from u_registers.sat_flags[5]$_SDFF_PP0_/QN to u_axi.axi_rdata[5]$_DFFE_PP_/D
  6_eco: new paths func_ff hold: 72.9 ps, from u_registers.range_flag$_SDFFE_PP0P_/QN to u_axi.axi_rdata[6]$_DFFE_PP_/D

The worst new path by setup is the existing read of ``sat_flags[5]`` through ``SAT_FLAGS``, which now
passes the AO21 of bit 5, and the shortest is the new read of ``range_flag``. Every scene kept its worst
slack (setup +9.5 ps at SS and hold +13.0 ps at FF in the flow, as release 1.3).

Sign-off
--------

The whole sign-off of the ECO's configuration with ``--record`` passed, after the partition's own whole
run on the same build:

::

  PASS  frozen       11 of 11 items passed
  PASS  equiv        6 of 6 items passed
  PASS  faults       16 of 16 items passed
  SIGNOFF PASS ljpme_spreader_eco: 31 passed; not applicable: antenna, rebuilt, record

==========================  =================  =================
Figure                      Release 1.3 (s18)  ECO (e01)
==========================  =================  =================
setup at SS                 +5.3 ps            +5.3 ps
hold at FF                  +12.3 ps           +12.3 ps
placed cells                25,034             25,034
block power                 199.70 mW          199.70 mW
static drop, top            0.66%              0.66%
cells added, removed,       \-                 0, 0, 0, 0
moved, resized
nets rerouted               \-                 24 (goal 24)
synthesized cells           20,070             20,384
==========================  =================  =================

The synthesized cells are those of the patched RTL, to which the ECO's netlist is proved equal. The
count differs by 314 from release 1.3's because synthesis restructured other logic, not because of the
change. Each of the 16 mutants of the changed line failed the bench. The own checks passed on the ECO's
layout: flat setup +5.8 ps at SS on the same path from ``atom_valid`` as release 1.3's +6.4 ps (the cause
of the 0.6 ps was not traced), flat hold +33.9 ps at SS and +10.4 ps at FF, every neighbour hold row as in
release 1.3, core skew 48.8 ps at SS and 48.4 ps at FF, and the scan shift through all 36 chains.

``make eco-spares`` reports the top's spares that the ECO leaves::

  type   cell                    count per isl.   used   left
  flop   DFFHQNx1_ASAP7_75t_R       26     1.00      0     26
  nand2  NAND2x1_ASAP7_75t_R        52     2.00      4     48
  nor2   NOR2x1_ASAP7_75t_R         52     2.00      2     50
  inv    INVx1_ASAP7_75t_R          52     2.00      0     52
  ao21   AO21x1_ASAP7_75t_R         26     1.00      2     24
  oa21   OA21x2_ASAP7_75t_R         26     1.00      0     26
  xor2   XOR2x2_ASAP7_75t_R         26     1.00      0     26
  mux2   AO22x1_ASAP7_75t_R         26     1.00      0     26
  buf    BUFx2_ASAP7_75t_R          26     1.00      0     26

The tie cells stay as they were, with fewer inputs on their nets.

The testbench change was extended after this run by the cycle-exact reads of review finding U4, so its
faults and bench ran again only in the clean run s19.
