Top grid over the partitions and port buffers (t10)
===================================================

Run t09 left two items of the top's sign-off open: the static drop at the partitions (1.52% on VDD and
2.02% on VSS, against the top's 1.5% share) and 45 ports that met logic with no buffer between. Run t10
rebuilt the top from its power grid to GDS with the p19 partition unchanged.

Cause
-----

Sign-off counts each partition at the 60.1 mW of its own run and draws that current from the
partition's M5 supply pins at their middle height, one node on each of the 46 pins of a rail. Its
current report on t09 showed the path from there::

  M5,36.7200,242.7300,M5,36.7200,243.0000,6.738e-04
  M5,34.5600,240.8400,M5,34.5600,242.7230,1.028e-03

On VSS the nearest M6 crossing stood 1.9 um along a 0.12 um pin (about 7 ohm). M7 then carried each
strap's share a further 3 to 4 um to the nearest M8 strap, and M8 was not aligned with the partitions
at all. The register files were next in line, at 1.03% once the partitions were mended.

Fix
---

All in ``flow/ljpme_spreader/power.tcl``:

- The partitions' own grid puts a VSS and VDD pair of M6 straps astride the pins' middle line, found
  from the partition's LEF, at the same 4.32 um pitch as before.
- M8 carries pairs every 5.472 um, a pitch that divides the distance between the two rows of
  partitions, with a pair centred on each row's middle line. The straps stand 1.0 um apart, which the
  kit's wide-metal rule asks for straps of 1.6 um (the first route, with 0.4 um, had 57 spacing errors).
- The partitions' grid carries M7 straps of its own every 5.44 um, twice the core's, and the memories'
  grid M7 straps every 2.72 um.
- M6 stays clear in a 4 um square around each partition's clock pin. Without it the H-tree's drop
  found no way down from M7 and was routed 68 um along M5 across the partition (4 shorts).

``flow/ljpme_spreader/clock.tcl`` now buffers every input and output once the tree is built, as the
partition's flow does.

The grid was judged before the rebuild by running sign-off's drop analysis on t09's routed database
with only the grid replaced: 0.76% on VDD and 0.65% on VSS.

Results
-------

=====================================  ============  ============
Figure                                 t09           t10
=====================================  ============  ============
Static drop VDD, sign-off              1.52%         0.76%
Static drop VSS, sign-off              2.02%         0.65%
Worst drop at                          partitions    west strip, near the register files
Ports with no buffer (sign-off)        45            0
Setup WNS SS, ps                       7.2           24.9
Hold SS / FF, ps                       36.9 / 12.1   28.3 / 6.6
Tap spread SS / FF, ps                 0.6 / 0.4     0.5 / 0.4
Clock port to any flop SS, ps          504.9         499.3
Flat skew SS / FF, ps                  59.2 / 34.7   48.2 / 34.6
Hold cells                             5,295 (7.7%)  2,210 (3.2%)
SLVT share                             2.6%          3.8%
Router violations                      0             0
=====================================  ============  ============

The flat timing, clock, cell-mix, four-state reset and scan-shift checks (``make own-checks``) all pass
on t10. Flat timing gives setup +7.6 ps at SS (inside a partition) and hold +25.4 ps at SS and +6.0 ps at
FF. The port buffers also took half the hold cells away, since most hold repair had been on the input
ports.

The flow's own drop estimate, fed at the bump sites at the slow corner, reads 3.95% on VDD and 4.60% on
VSS; sign-off feeds each rail over its M9 straps, which is what the limit is judged on.
