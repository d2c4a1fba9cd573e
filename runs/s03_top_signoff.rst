Top sign-off (s03)
==================

The whole sign-off of ``ljpme_spreader`` was run once, with
``signoff run signoff/ljpme_spreader.toml -j 8 -D top=build/snap_top -D synth=build/snap_syn``, on a copy of
the top's layout taken while run t09 was still changing the grid. The copy is t09's first step: the new
RTL, the H-tree cells renamed and the memories' own straps, but not yet the partitions' own M6 straps.
The partition is the signed-off layout of run p19 (s02).

Lines from the report::

  FAIL  structure    5 of 6 items passed
        fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": atom_data[62], atom_data[63], axi_araddr[0], axi_araddr[1], axi_awaddr[0] and 1 more
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 45 ports meet logic with no buffer or pad between: atom_valid, axi_araddr[3], axi_araddr[7], axi_arvalid, axi_awaddr[11] and 40 more
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
        note: each ljpme_partition counts with the 60.14 mW of its own run
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.1926 % (at most 1.5), 15.3 mV at u_part_sw (131.76, 78.57)
        fail drop/VSS: 3.1653 % (at most 1.5), 22.2 mV at u_part_se (341.28, 78.564)
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed

The rest passed: lock, size, design, equiv, parasitics, placement, corners, grid, crossings, bench,
coverage, rtl, gatesim, routing, macros, exceptions, constrained, sdc, drc, levels (the partition's
PASS of s02) and goals (8 cycles an atom, 31 to spread-done, 2,048 readout cycles). The verdict::

  PASS  drc          3 of 3 items passed
        note: the deck ran on 311 of the die's 1551 windows; --seed draws others
  ERROR faults       4 of 5 items passed
        error shallow_skid: fails = 'goals' is not a check that can catch a fault; see 'signoff help checks'
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL ljpme_spreader (not signed off): 26 passed; failed: structure, ir, electrical, faults, record

Setup slack was +60.9 ps and hold +12.6 ps over all modes and corners; synthesized cells 20,020; power on
the workload 266.5 mW, of which 240.6 mW are the four partitions.

Causes and what follows:

- The short-skid fault named the goals as its catch, which the sign-off does not take. The bench's
  workload run now fails on it by itself (2,340 readout cycles against 2,048, seen on a patched copy),
  so the fault names the bench. Not yet re-run in a whole sign-off.
- The six unread inputs are the record's reserved bits 63:62 and the AXI byte offset, which the
  specification leaves unread. They are now listed under ``[[allow]]`` with that reason, not yet re-run.
- The top's flow puts no buffer on its ports. The partition's flow does since run p19; the top needs the
  same step. Listed in ``signoff/pending``.
- The drop: the partitions' current enters their M5 pins near their middles over too few M6 and M7
  crossings. Run t09's last step (own M6 straps over the partitions) brought it to 1.52% VDD and 2.02%
  VSS by ``--only power,ir``, still over the 1.5% share (``runs/t09_top_static_drop.rst``). Listed in
  ``signoff/pending``.

========  ===============  ==============
Item      judged layout    t09 final
========  ===============  ==============
VDD drop  2.19%            1.52%
VSS drop  3.17%            2.02%
========  ===============  ==============
