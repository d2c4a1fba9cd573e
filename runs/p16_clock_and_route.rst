Partition clock tree and routing (p10 to p16)
=============================================

The placed partition of p09's flow (38,168 cells, 2,915 scan flops, 19 clock gates, 8 SRAMs) was taken
through the clock tree, global and detailed routing on M2 to M5, fill and GDS. Every stage times setup at
SS and hold at SS and FF. The constraints are read again once the tree is built, so the port budgets count
from the mean register arrival. The flow gives paths from and to the scan ports two cycles for setup,
because these ports only switch in shift mode at 100 MHz. Hold on them stays at one cycle, so the shift
paths still get hold repair with ``scan_en`` free.

Clock tree
----------

The SRAM clock pins are taken off the net before the tree is built and hung on it afterwards, each through
a buffer of its own beside the pin. In p10 each buffer took the nearest leaf net. Two banks then clocked
their SRAMs after the registers (4 to 9 ps at FF), and hold repair padded their inputs, whose library hold
is 50 ps. From p12 on each buffer takes the ungated tree net whose arrival, with what buffer and wire
add, lands 30 ps ahead of the registers' mean at FF. That lead is set at FF, where hold binds, because the
wire part of the delay does not scale between corners. p11 set it at SS and left every SRAM 2 to 40 ps
behind the registers at FF, with 3,512 hold cells.

The placer had left each clock gate beside its enable logic, since it does not weigh the gated clock nets
(bank 3's sum gate stood 50 um west of its registers). The gates are now moved to the median of their
registers before the tree is built. The timer then saw the west half of the tree 60 ps later than the east
half, where the tree builder had seen a 15 ps spread, so the tree is evened out by the timer once it is
built and once more after the SRAM buffers load it.

=====  ===================================  ========  ========  ==========  =============  ===========
Run    Change                               WNS ps    Hold ps   Skew ps SS  Hold cells     SRAM lead FF
=====  ===================================  ========  ========  ==========  =============  ===========
p10    first tree, SRAMs on nearest leaf    0.2       -11.0     56          1,499 (2.5%)   -9 to 23
p11    gates moved, lead set at SS          2.3       5.3       76          3,512 (5.5%)   -40 to -2
p12    tree evened out, lead set at FF      13.4      10.0      76          1,478 (2.4%)   11 to 41
p13    evened out again after the SRAMs     6.9       10.1      41          1,333 (2.3%)   4 to 34
=====  ===================================  ========  ========  ==========  =============  ===========

The hold miss of p10 was ``scan_in[2]`` to its first flop, which needed about 100 ps of delay at FF and
had 230 ps for setup at SS with the port's 700 ps input delay at 1 GHz. The two-cycle setup on the scan
ports cured it.

Global route
------------

The placement estimates missed the detours around the SRAM row, over which only M5, a vertical layer, is
free. The first global route read -209 ps where the tree stage had read +7 ps. In p14 one repair followed
by a full reroute gave -110 ps. The worst paths ran from the banks to the readout register in the east and
from ``bcast_in_coef`` to the broadcast register, where the input's hold cells and a long wire share the
setup window. Repair now runs in up to three rounds, each rerouting only the nets that it touched.

The congestion report counts against the capacity less the layer adjustment. At the placement's 0.25, 886
tracks stayed over it after the rounds (p15), mostly at the channel mouths under the SRAM row and in the
1 um band above it. The router said that every such edge still had free tracks. The route stage now holds
back 0.12 of each layer, and the gate before detailed routing counts only edges without a free track.

=====  ===========================  ========  ========  ========================================
Run    Setting                      WNS ps    TNS ps    Overflow (tracks, over adjusted)
=====  ===========================  ========  ========  ========================================
p14    one repair, full reroute     -110.0    -467.7    2,317 at 0.25
p15    three rounds, 0.25           -36.3     -177.9    886 at 0.25, none without a free track
p16    three rounds, 0.12           -3.8      -3.9      110 at 0.12, none without a free track
=====  ===========================  ========  ========  ========================================

Detailed route and finish
-------------------------

Detailed routing of p16 took 5.5 minutes on four threads and ended with no violation. Repair on the
extracted wires mended 21 slew misses and rerouted 39 nets, again with no violation. The check after fill
finds none either. ASAP7's technology LEF has no antenna rules, so the antenna check finds nothing and no
repair is run.

================================  =====================
Figure (extracted, p16)           Value
================================  =====================
Setup WNS, TNS at SS              +12.1 ps, 0
Hold at SS, FF                    +26.5 ps, +11.5 ps
Hold at SRAM inputs, SS and FF    +97.1 ps, +22.4 ps
Clock pin to register, SS         260.5 to 297.9 ps
Skew at SS, FF                    37.4 ps, 29.3 ps
SRAM lead at SS                   16 to 84 ps
Hold cells                        2,535, 190.7 um2, 3.6%
SLVT share                        20.3%
Routing violations                0
================================  =====================

Latency and skew are measured over the 2,915 register clock pins from each pin's late rise arrival,
derates included. The hold figures are the flow's, with its own extraction. The GDS leaves the fakeram
cell empty, since the kit has no layout for it.

Not checked here: shift-mode timing in a session of its own (a clock gate whose test enable is held at 1
passes no edge in this timer, so the gated registers would go untimed), flat timing with the top, and the
views against a sign-off extraction.
