Top static drop and the new RTL (t09)
=====================================

The top was rebuilt from synthesis to GDS on the new RTL of ``core_registers`` and ``atom_fifo``, with
the p19 partition's routed views. The H-tree's port buffer and tap buffers now have names of their own
(``htree_port_buffer``, ``clock_tap_west_buffer`` and so on), so the netlist no longer has a cell that
shares its name with a net. Sign-off's gate-level step refused the old netlist for that reason.

Cause
-----

Sign-off judges the drop with the workload's activity at TT, with each supply fed over its M9 straps.
On t08, with the cells renamed in a copy, it failed at the two register files of the atom FIFO::

  fail drop/VDD: 3.1407 % (at most 1.5), 22 mV at u_atom_fifo.u_fifo_low.u_macro (6.34, 72.24)
  fail drop/VSS: 3.5169 % (at most 1.5), 24.6 mV at u_atom_fifo.u_fifo_low.u_macro (6.34, 72.24)

The weight generators were not the cause. No standard cell dropped more than 9.9 mV. Each register
file draws 5.5 mW in the workload on 234 um2, and its supply pins are M4 stripes. The core's M5 straps
crossed each file only twice a rail. The M8 and M9 straps also started 12.8 um into the core, so no
VSS strap on M9 came nearer the west edge than x = 22 um.

Once the partition's own sign-off existed, each partition counted with its 60.1 mW, and the drop moved
to the partitions' middles (2.19% VDD, 3.17% VSS). Sign-off feeds that current into the partitions' M5
pins near their middle, and the one M6 crossing there took most of it.

Fix
---

All changes are in ``flow/ljpme_spreader/power.tcl``.

- The SRAM and the register files get a grid of their own, with M5 straps every 1.08 um and M6
  straps every 2.16 um, joined down to their M4 pins and up to M7.
- The partitions get M6 straps of their own every 4.32 um, joined to M7.
- M8 carries straps every 7.2 um. M9 stays at 14.4 um under the bumps.
- M8 and M9 start with the VSS strap wherever one fits ahead of the first VDD strap. Every bump still
  sits on a strap of its own rail.

Results
-------

The drop figures come from sign-off (``--only power,ir``). Its notes say that the SRAM and register
file powers are only what their Liberty and ``macro_mw`` give.

=====================================  ============  ============  ============
Figure                                 t08           t09 step 1    t09
=====================================  ============  ============  ============
Partition power counted                Liberty       Liberty       60.1 mW each
Static drop VDD, sign-off              3.14%         1.16%         1.52%
Static drop VSS, sign-off              3.52%         0.74%         2.02%
Drop at the bumps, SS, flow estimate   5.12 / 6.50%  3.63 / 4.82%  3.77 / 4.87%
Setup WNS SS, ps                       0.2           51.5          7.2
Hold SS / FF, ps                       30.5 / 4.4    37.2 / 8.9    36.9 / 12.1
Tap spread SS, ps                      0.5           1.3           0.6
Clock port to any flop SS, ps          482.5         493.6         504.9
Flat skew SS, ps                       40.5          48.5          59.2
Hold cells                             3,616         4,991         5,295
Global route overflow                  0             0             0
Router violations                      0             0             0
=====================================  ============  ============  ============

Step 1 had the memories' grid, the doubled M8 and the new start of the M8 and M9 straps, but no
partition grid yet. With the partitions at 60.1 mW it dropped 2.19% on VDD and 3.17% on VSS. A local
sign-off analysis of the same layout with the partition grid added gave 1.29% on VDD. Sign-off then read 1.52% on VDD and 2.02% on VSS, both at the
middles of the north partitions::

  fail drop/VDD: 1.5171 % (at most 1.5), 10.6 mV at u_part_nw (131.76, 242.73)
  fail drop/VSS: 2.023 % (at most 1.5), 14.2 mV at u_part_ne (341.28, 242.724)

The top still misses its 1.5% share at the partitions. The next step is more M6 to M5 crossings near
the partitions' middles, or an M7 grid of their own over them.

Route stage
-----------

The clock stage's global route leaves its congestion markers in the database. A later route that finds
no congestion stores none, so the route stage read the clock stage's 13 markers again as its own and
refused detailed routing. ``route_overflow`` in ``flow/ljpme_spreader/route.tcl`` now drops the old
markers before each route.

Not checked
-----------

Most of the hold cells, 2,447, sit on scan inputs in the east strip, where the skid FIFO's scan links
cross between the gated and the ungated trees. The drop estimated at the bumps at SS with default
activity is still 3.8% and 4.9%, above the 1.5% share. Sign-off does not judge it. A whole sign-off
run of the top was not made.
