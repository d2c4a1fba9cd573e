Surviving mutants of the release 1.1 RTL (m02)
==============================================

The mutant check was run on both levels with the RTL of release 1.1, with the default draw and, on the
partition, with seeds 2 to 5. The logic that 1.1 changed is the lanes' sticky bit formed from trailing
zeros (``spread_lane``), the SRAM wrappers with their clock gates (``rtl/lib/``) and the ``scan_en``
connections to those gates.

Default draw
------------

Both levels leave the survivors of run record m01 and no other. The top's survivor 25 of m01 is drawn as 26
now, with the same change. Mutants of the 1.1 logic were drawn and caught: ``low_nonzero[3]`` and
``low_nonzero[10]`` inverted, a bit of ``low_coef & low_nonzero`` inverted, ``total[9]`` inverted in the tie
compare, a clock gate's clock stuck at 0 and at 1, and the FIFO read gate's enable inverted. An SRAM clock
gate's enable stuck at 1 was set aside by the check, since it changes only the SRAM's pins while idle.

Other draws
-----------

===========  ==============================================================  ======================
Seed         Survivor                                                        After the tie bench
===========  ==============================================================  ======================
2            8: a bank SRAM's clock gate input clock inverted                survives (below)
2            19: ``total[1]`` stuck at 0 in the tie compare                  caught
3            25: ``above`` stuck at 0 in a bank's saturating adder           not in 1.1 logic
4            5: a saturation flag in ``bank_update``                         not in 1.1 logic
5            13: ``low_nonzero[5]`` stuck at 1 into the sticky AND           caught
5            107: ``forward_done`` stuck at 0 in ``done | forward_done``     not in 1.1 logic
===========  ==============================================================  ======================

The locked bench reaches exact ties only by chance (design review T6), so 19 and 13 survived it. A second
bench, ``tests/bench/ljpme_ties_tb.sv``, is listed under ``[[extra_bench]]`` at both levels. It loads 24
directed cases, each once in every partition and lane on all seven grids, and checks every beat against the
reference model: an exact tie with the result's LSB 1 and one with it 0, a near tie for each of the ten
bits of the tie compare, and a sticky case for each of the twelve coefficient bits, where the point
weight's lowest set bit meets exactly that coefficient bit. ``tests/cases/ties/make_ties.py`` finds the
cases by exact arithmetic on the model's weights and checks them on a bit model of the lane, which it
compares with the model's rounding for every product. The run takes 11,427 cycles.

With the bench listed, seed 2 leaves only survivor 8 and seed 5 only survivor 107, the same mutants were
drawn, and the default draws leave those of run record m01. The bench's mutant was also written by hand into a
copy of the tree, with bit 1 of the tie compare cleared, and the bench failed there in all 56 lane grids::

  frame 0 beat 261 (x 2, y 0, z 5) grid 0 at cycle 2283: got fffcb55c, expected fffcb55d

The locked bench passes 11 of its 12 runs on that copy (``weights`` fails). A release counts only the
locked bench, and the partition scores 93.3% with it at seed 2.

The inverted SRAM clock (8)
---------------------------

With the clock inverted, bank 1's high SRAM acts at the falling edge inside the cycle in which its enable is
high, instead of at the rising edge that ends it. Its enable, write strobe, address and write data come from
rising-edge registers through logic alone, so in zero-delay simulation they hold the same values at both
edges, and a write lands half a cycle early. Its read data is taken only at the rising edge after a read:
by the sum register when ``data_valid`` is set, by ``own_data`` one cycle after a command read, and by
``own_sat`` through ``saturated``, which ``data_valid`` masks. An early read would show only if the same
bank were read in two cycles in a row. That never happens: update reads of a bank alternate, because
``step`` advances in every issue cycle, command reads of a bank are at least four beats apart, and the
scheduler keeps readout packets clear of the update reads. A probe on every bank found no back-to-back
reads and no read and write in the same cycle in the 12 locked runs, after reset. Every top output was
also compared in every core cycle with the mutant on and off, on the check's own mutated netlist, over the
12 runs from zero, all-ones and random starts, and all 36 pairs were equal. The mutant changes timing
alone, which the sign-off timing of the netlist judges.

Not reached
-----------

A stuck-at-0 on an input of the trailing-zero OR below the point weight's lowest set bit is not reached
(210 of the 222 inputs of a lane). It needs a point weight with 35 - q low zero bits for coefficient bit q,
which was not searched for. The inputs at that bit, and every stuck-at-1 or inverted input, are reached.
The tie bench was not run on the gate netlists.
