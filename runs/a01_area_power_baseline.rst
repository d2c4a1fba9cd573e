Area and power baseline of release 1.0 (a01)
============================================

This record sorts the cells and the power of release 1.0 (partition p19, top t11, sign-off s10) by cause,
and sets the goals of release 1.1 from it. The cell tables come from ``make cell-causes``
(``scripts/report_cell_causes.tcl``) on the routed databases at FF in the functional mode with ``scan_en``
free, as the flow repairs hold. The power tables come from ``make power-groups``
(``scripts/report_power_groups.py``), which splits sign-off's own power run of each level on the sustained
workload at TT. Both were run on the layouts of s10, before any change of this release.

Placed cells by unit and origin
-------------------------------

Repair and hold buffers carry no hierarchy in their names. Each one takes the unit that most of its loads
lie in, and a buffer that only drives ports takes its driver's unit. "Remap" is logic that timing repair
rebuilt after synthesis.

``ljpme_partition`` (count, and area in um²):

======================  =========  ======  =====  =====  =====  ======  =========
Unit                    Synthesis  Repair  Remap  Hold   Clock  Total   Area
======================  =========  ======  =====  =====  =====  ======  =========
``g_lane[0]``, ``[1]``  20,440     2,482   2,394  169    35     25,520  3,307.6
``g_bank[0..3]``        8,091      1,822   112    351    84     10,461  1,253.0
``u_readout``           1,309      2,106   99     677    35     4,226   485.5
``u_broadcast``         540        1,419   0      995    8      2,962   317.1
``u_sequencer``         668        300     3      54     23     1,048   151.1
other                   96         36      0      3      4      139     17.4
total                   31,144     8,165   2,608  2,249  189    44,356  5,531.8
======================  =========  ======  =====  =====  =====  ======  =========

``ljpme_spreader``, own cells:

=================================  =========  ======  =====  =====  =====  =======  =========
Unit                               Synthesis  Repair  Remap  Hold   Clock  Total    Area
=================================  =========  ======  =====  =====  =====  =======  =========
``u_collector.g_entry[*]`` (skid)  3,592      232     32     2,157  219    6,232    1,512.2
``u_collector``                    3,762      1,156   7      27     35     4,987    670.5
``u_weights_x``, ``_y``, ``_z``    8,275      149     73     8      29     8,534    1,115.7
``u_scheduler``                    1,530      280     90     13     39     1,953    335.8
``u_atom_fifo`` with its SRAMs     1,153      184     10     536    14     1,898    218.1
``u_axi``                          916        267     0      207    25     1,415    189.6
``u_table`` with its SRAM          461        15      5      415    4      900      98.0
partition pins, registers, other   284        330     0      27     4      1,119    89.7
total                              19,973     2,613   217    3,390  369     27,038    4,229.6
=================================  =========  ======  =====  =====  =====  =======  =========

The totals also count 476 tie cells, 470 of them on the west partitions' unused inputs.

Repair buffers
--------------

Each repair buffer is traced back to the driver of the net it was inserted on. Wire is the routed length of
that net and of every buffer output on it.

=======================================  =====  =======  =========  ========
Class, ``ljpme_partition``               Nets   Buffers  Area um²   Wire um
=======================================  =====  =======  =========  ========
ports, of which ``scan_en`` 1,411        1,268  3,710    290.3      127,026
lanes' weight broadcast                  90     621      55.8       23,522
lanes' other inputs                      158    415      29.9       12,444
SRAM pins                                223    306      15.8       15,472
coefficient broadcast                    104    257      22.3       9,284
other nets of 64 sinks or more           30     250      22.6       9,243
other                                    1,533  2,606    172.2      108,316
=======================================  =====  =======  =========  ========

``scan_en`` alone takes 1,411 buffers for its 2,934 sinks, mostly inverter pairs from setup repair at
placement, where the scan inputs' paths had -38 ps. The outputs take 1,692 buffers, since the broadcast and
readout cross the partition from one edge to the other. Each weight bit of a lane reaches about 120 loads
(seven grids of twelve coefficient bits), over 280 to 415 um, with 11 to 22 buffers. The banks'
``data_forward`` (356 to 469 sinks) and ``u_command.data_select`` (230 to 323) take 13 to 28 each.

At the top, the ports take 1,067 buffers (``scan_en`` 295), the skid FIFO's select nets of 200 to 450 sinks
264, the partition pins 173, the SRAM pins 153 and the rest 956.

Hold buffers
------------

Each chain of hold buffers is classed by the worst path through its first buffer, at FF.

=====================================  ================  ===============  ================  ===============
Class                                  Partition cells   Partition um²    Top cells         Top um²
=====================================  ================  ===============  ================  ===============
inputs (-40 ps minimum at partition)   1,681             132.8            341               22.4
scan links between clock gates         222               13.1             2,286             134.6
register to register, functional       31                1.8              527               37.9
SRAM address, control and data         315               20.0             234               13.9
=====================================  ================  ===============  ================  ===============

In the partition the inputs dominate: ``rdo_in_data`` takes 632 cells, ``bcast_in_weight`` 621 and
``bcast_in_coef`` 300. The -40 ps input minimum, the 8 ps uncertainty and the flop's hold ask about 60 ps
at FF of a path that is a port buffer and a wire. The outputs, which come straight from flops, meet their
0 ps minimum with 56 ps or more to spare at FF. At the top, the scan chains were stitched by place alone and
crossed between clock gates at almost every link. The skid FIFO's eight entries each have their own gate, and
the capture clock came a median 39.8 ps after the launch clock on those links.

Power on the workload, TT
-------------------------

Sign-off counts each SRAM twice over: its Liberty power, and the specification's fixed figure (4 mW a
``fakeram_256x128``, 1.5 mW a ``fakeregfile_64x64``). The partition's 60.14 mW is 28.14 mW of its instances
and 8 times 4 mW. The block's 266.68 mW is four partitions, the top's own instances (19.14 mW) and 7 mW.

=================================  =======  ======  =======================
Group, whole block                 Cells    mW      Share
=================================  =======  ======  =======================
SRAMs, specification's figure      35       135.00  50.6%
SRAMs, Liberty                     35       104.47  39.2%
registers                          17,687   8.45    3.2%
combinational logic                137,906  9.02    3.4%
clock buffers and gates            1,210    5.69    2.1%
repair, port and hold buffers      47,659   4.06    1.5%
=================================  =======  ======  =======================

Of the SRAMs' Liberty power, 99.5 mW is the energy of their clock pins: 1.345 pJ at each edge, at every edge
of the 1 GHz clock, whether the SRAM is accessed or not. On the workload the bank SRAMs are enabled in 38.1%
of the cycles, the atom FIFO's ports in 1.1% and the coefficient table in 2.3%. Standard-cell leakage is
0.25 mW at TT (SLVT 62% of it), so threshold swaps cannot move the total. The standard cells draw 26.96 mW of internal and switching power against 0.25 mW of
leakage. The SRAMs draw 99.8 mW internal, 0.17 mW switching and 4.51 mW leakage.

Lane products
-------------

The two lanes hold 22,274 of the partition's 33,415 synthesized cells (2,920.5 um² of cell area). One low
product of a 12-bit coefficient and a 25-bit weight half, registered on both sides, is 646 cells and
85.1 um². Synthesis already chooses between AND rows and radix-4 digits for each product written with
``*``. Written out by hand, other structures were larger, each synthesized with the whole partition:

=============================================================  ======  ========  ===========
Structure of the seven grids' products, per lane               Cells   Area um²  Slack, ps
=============================================================  ======  ========  ===========
as in 1.0, products written with ``*``                         22,274  2,920.5   5
sticky bit from trailing zeros, products with ``*``            20,804  2,775.9   5
radix-8 coefficient digits, 3w formed once per lane            22,853  2,967.0   2
weight recoded once per lane into radix-4 digits               24,704  3,275.1   2
radix-4 coefficient digits summed with ``+``                   23,609  3,134.9   4
=============================================================  ======  ========  ===========

The sticky bit of each low product was the OR of its 24 low bits, so the whole low half of every product sat
on the late path. It is nonzero exactly when some set coefficient bit at place p meets a set weight bit
below 24 - p, so one OR of the weight's low bits per place, shared by the seven grids, gives it without the
product. The equivalence check proves the lane equal to that of 1.0, and the change saves 1,470 cells.

Skid FIFO and weight generators
-------------------------------

The skid FIFO's depth equals the readout's credit loop of 8 beats (design review R4). One beat less stretched
the readout to 2,340 cycles, against the required 2,048. Its 3,584 flops, with the collector's read multiplexer, are
2,182.7 um², half the top's area, and neither can shrink without breaking the readout. The three weight
generators (design review R7) deliver x, y and z within the 4 cycles that the spread-done count allows, and
the workload's spread-done is 31 of 32 cycles. A shared generator would take the three axes in turn and add
at least two cycles, so none can go.

What each change can recover
----------------------------

========================================================  =======================  ==================
Change                                                    Partition                Top
========================================================  =======================  ==================
gate each SRAM clock by its enable                        -13.3 mW                 -13.3 mW own,
                                                                                   -66.5 mW block
hold budgets: outputs carry the 40 ps, inputs 0           about -1,500 hold cells
scan chains stitched by clock gate                        about -200 hold cells    about -2,000
sticky bit from trailing zeros                            -1,470 cells, -145 um²
scan input budget of 600 ps (frees the hold repair)       margin, not cells
========================================================  =======================  ==================

The SRAM clock gates cost one gate and one buffer per SRAM, and the gates delay each SRAM's clock by about
25 ps at FF, so the SRAMs' inputs need some hold cells back.

No cause found reaches the aim of a tenth less standard-cell area: the partition's lanes are half its area
and the best structure found saves 5% of them, and the top's skid FIFO and weight generators are three
quarters of its area and are fixed by R4 and R7. The aim of a tenth fewer placed cells needs the hold and
repair buffers to fall by about half at each level, which the changes above come near at the top and not in
the partition. Power falls by far more than the aim of a twentieth.

Goals of release 1.1
--------------------

The goals stand in ``signoff/ljpme_partition.toml`` and ``signoff/ljpme_spreader.toml``, which sign-off checks
at every run. They are set at what the changes above give, with a little room, and the aims are kept beside
them.

==================  =================  ==========  ==================  ==========
Figure              Partition 1.0      Goal 1.1    Top 1.0             Goal 1.1
==================  =================  ==========  ==================  ==========
``cell_area_um2``   5,531.8            5,450       4,229.6             4,150
aim                                    4,980                           3,810
``placed_cells``    44,356             43,500      27,038              25,800
aim                                    39,900                          24,300
``power_mw``        60.1               50.0        266.7               215.0
aim                                    57.1                            253.0
==================  =================  ==========  ==================  ==========
