Own checks on the routed levels (f01)
=====================================

The project's own checks ran on the routed partition of p16 and the routed top of t08. Each has a make
target, and ``make own-checks`` runs them all. ``make own-faults`` feeds each check a copy broken by one
edit and passes only when the check fails on it.

Flat timing and clocks
----------------------

The top's final netlist is linked with the partition's netlist under each of the four instances, the
top's SPEF is read, and the partition's SPEF is read once for each instance with ``-path``. Each corner
and mode is a session of its own, which takes about six seconds in the layout tool. Every driver with a
load has parasitics. Registers are sorted into the west and east strips by their place in the routed top,
and into the block columns by instance.

========================= =========== =========== ========= ==========
Setup / hold slack (ps)   SS func     SS shift    FF func   FF shift
========================= =========== =========== ========= ==========
west strip to west blocks 130 / 241   9130 / 241  583 / 101 9583 / 101
west to east blocks       60 / 322    9060 / 322  388 / 141 9388 / 141
east blocks to east strip 147 / 112   9147 / 112  503 / 58  9503 / 58
AXI to core               217 / 131   9217 / 131  600 / 23  9600 / 23
core to AXI               265 / 39    9265 / 39   556 / 35  9556 / 35
every path                12.1 / 26.5 7470 / 26.5 239 / 0.7 7690 / 1.3
========================= =========== =========== ========= ==========

The worst hold of all, 0.7 ps at FF, runs from ``u_collector.grid_data[65]`` to its output port. The
worst setup at SS is inside a partition and equals the partition's own 12.1 ps.

======================================= ============= ============= ============
Clock figure, late arrivals             SS            FF            Limit
======================================= ============= ============= ============
H-tree tap spread                       0.5 ps        0.3 ps        15 ps
clock pin to any flop                   483.8 ps      290.9 ps      595 ps
core_clk skew over 16,996 flops         38.5 ps       33.7 ps       100 ps
spread of mean arrivals, top and blocks 4.0 ps        11.7 ps       70 and 48 ps
partition insertion from its tap, mean  279 to 281 ps 161 to 162 ps none
partition skew                          35 to 37 ps   29 ps         100 ps
======================================= ============= ============= ============

The taps are taken at each partition's first clock buffer, because the clock pin is no timing node in
the linked hierarchy. In the west partitions 224 registers of the readout input get no clock edge in the
functional mode, because their clock gate is enabled by the readout input, which the top ties low.

Cells and utilization
---------------------

=================================== =============== ==============
Figure                              ljpme_partition ljpme_spreader
=================================== =============== ==============
SLVT share of cells (limit 25%)     20.3%           3.9%
hold cell area share (limit 10%)    3.59% (2,536)   4.82% (3,616)
utilization, routed                 56.14%          87.87%
utilization at the start (53% +- 1) 52.97%          none set
=================================== =============== ==============

Hold cells are those named ``hold<N>`` by repair together with every HB delay cell.

Scan and reset
--------------

Every chain shifted a random pattern bit for bit, in a simulation of the routed netlists with cell models
from the kit's Liberty functions and an own clock gate model. The partition has 8 chains of 364 or 365
flops. The top has 36, its own 4 with 1,507 or 1,508 flops. Every one of the 17,689 scan flops is on a
chain. The top's netlist has four cells that share their name with a net (``htree_feed``,
``clock_tap_east``, ``clock_tap_east_gates`` and ``clock_tap_west``), which the simulator refuses, so the
check renames them in its copy and says so. The H-tree script should give them names of their own.

The four-state simulation of the RTL top from an unknown state found no control output unknown in
2,467 cycles after the resets had acted, through a table write, a frame of two atoms and its full
readout of 2,048 beats.

Not checked
-----------

The partition's SPEF leaves 173 loads of 161 nets without a resistor path to their driver, which the
timer reports on reading it. The scan simulation has no delays, so it shows connectivity and order, and
the shift timing rests on the flat timing above. The SRAM views are typical only, so every figure that
passes through an SRAM is an estimate.
