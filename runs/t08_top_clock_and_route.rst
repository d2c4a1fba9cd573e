Top clock tree and routing (t06 to t08)
=======================================

The top was taken from its placement through the H-tree, the strips' clock trees, routing on M2 to M7 and
the final layout. The power grid now reaches M9 under a bump array, and every run is timed in the
functional and shift modes at SS and FF.

H-tree
------

``flow/ljpme_spreader/htree.tcl`` places a buffer beside the ``core_clk`` pin, the root midway between
the columns' clock pins in the middle of the horizontal channel, and a buffer under each column. The
feed runs down the vertical channel on M7, the trunk along the channel on M6, and the drops on M7 up and
down to the partitions' M5 clock pins. The nets carry a rule of double spacing on M6 and M7, because the
kit's table of widths has no double width there and the router tapered a wider rule to the least width.
Routed, the two drops measure 164.4 um each, the trunk 209.6 um on M6, and the feed 158.5 um on M7.

The strips hang on four taps beside the root, on the feed: the west strip, the east strip's ungated
registers, and the east strip's clock gates, which carry the skid FIFO. Each tap is then delayed by a
chain of buffers in front of its input until its registers' mean arrival reaches the partitions' mean
register arrival at SS (the arrival at the clock pin plus the mean insertion from the partition's own
clock report). The ``axi_clk`` tree is delayed the same way to the west strip's mean.

Partition views
---------------

The views written from the placed partition give the clock pin the whole unbuffered clock net, 336 fF,
and a minimum pulse width of 1.73 ns. With them the drops took 600 ps and nothing could be balanced.
``flow/ljpme_spreader/partition_views.tcl`` writes views from the partition's clock tree database instead,
one corner a session (t07). Once the routed partition's views appeared in ``build/ljpme_partition/views``
the Makefile took them, with the routed clock report, and t08 ran on them.

Balancing and estimates
-----------------------

In t07 the gaps were judged on global routes with the platform's layer values. Once routed and
extracted, the strips' trees came out faster than on those estimates while the H-tree hardly moved::

  5_1_global ss: west registers 464.0 to 488.1 ps late, mean 443.3 ps (1718)
  5_route ss: partition registers 447.6 to 489.9 ps late, mean 431.3 ps
  5_route ss: west registers 398.3 to 433.9 ps late, mean 395.2 ps (1718)

The same database gave 391 ps on global routes in a session whose estimates followed the extraction
rules. From t08 the clock and route stages make their estimates foretell extraction, through a hook in
``tools/``. Hold repair padded by 10 ps in t07 put 8,154 hold cells in (10.4% of the standard-cell
area), most on the skid FIFO's scan links, which cross between its clock gates. t08 pads by 5 ps.

scan_en
-------

The functional constraints time ``scan_en`` at 1 GHz while the flow left it free, so every path worse
than -100 ps at placement started there. The later stages read the functional constraints with
``scan_en`` held at 0, as sign-off does, and the shift constraints beside them, each mode at both
corners as a scene of its own. Setup repair then works on functional paths alone, and hold repair covers
the functional and the shift paths. The worst paths left in the functional mode run from ``scan_in``
ports to the partitions' scan inputs and from their scan outputs to ``scan_out`` ports, which the
partition views time whatever ``scan_en`` is. The summaries give the slack without scan ports as well.

Results
-------

=============================  ==========  ==========  ==========
Figure                         t07         t08 SS      t08 FF
=============================  ==========  ==========  ==========
Tap spread, ps                 1.3         0.5         0.3
Port to partition pin, ps      182         182         114
Port to any register, ps       490         483         287
Flat skew, ps                  91.6        40.5        30.0
Setup WNS, ps                  31.4        0.2         245
Setup without scan ports, ps               18.7
Hold WNS, ps                   13.1        30.5        4.4
Hold cells                     8,154       3,616
Global route overflow          0           0
Router violations              0           0
=============================  ==========  ==========  ==========

Power grid and bumps
--------------------

M8 and M9 carry 1.6 um straps every 14.4 um, three pairs to a bump pitch of 43.2 um, so each bump sits on
a strap of its own rail. The VSS bumps sit in the middle of the VDD squares: 88 VDD and 70 VSS bumps,
30.5 um apart. ``build/ljpme_spreader/power_sources.toml`` lists them for sign-off as five points along
the M9 strap under each 16 um pad, and ``bumps.csv`` as one per bump. The finish stage gives M8 and M9
the extraction rules' resistance and estimates the static drop at SS with default activity, the
partitions counted at their eight SRAMs (32 mW) alone::

  VDD: Worstcase IR drop: 3.22e-02 V   Percentage drop : 5.12 %
  VSS: Worstcase IR drop: 4.10e-02 V   Percentage drop : 6.50 %

The worst point lies in the west strip's weight generators. Fed over every M9 strap the drop is still
4.2%, so the bumps add about 0.7% and the rails and the M2 to M5 via stacks under the strips carry most
of it. M5 straps every 2.16 um in place of 4.32 um took the placed estimate from 4.9% to 4.2%. This
misses the top's 1.5% share and is not solved.

Not checked
-----------

Sign-off was not run on this layout. The figures rest on the partitions' timing views and on the typical
SRAM views, so they are estimates. The router's own checker was the only DRC.
