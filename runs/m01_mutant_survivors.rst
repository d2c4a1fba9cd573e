Surviving mutants of the top and the partition (m01)
====================================================

The mutant check of ``ljpme_spreader`` passed its bars but left five mutants alive::

  17 (all): rtl/partition/ljpme_partition.sv:75: u_part_sw.u_broadcast.accept stuck at 1
  21 (all): rtl/top/spline_weights.sv:39: bit 9 of 'first[41:0] & third[41:0]' stuck at 1, in the logic of u_scheduler.u_weights_y.cube_row_carry (Yosys's $and, pin Y, bit 9 of 30)
  25 (all): rtl/top/spline_weights.sv:90: 'group_propagate[bit_index] & group_propagate[below]' stuck at 0, in the logic of u_scheduler.u_weights_z.outer_value
  94 (control): rtl/top/atom_fifo.sv:116: u_atom_fifo.ready_if_accept stuck at 0
  96 (control): rtl/partition/bank_update.sv:53: u_part_se.u_clear.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_part_se.g_bank[1].u_bank.write_valid

The RTL is frozen, so only the bench changed. Each mutant was written by hand into a copy of the tree,
limited to its own instance (through the position straps, or a copy of the weight unit in one place
only), and the bench was run on the copy with ``--only bench``. The gate and bit of mutants 21 and 25
were found by tracing the mutated gate through the sign-off's mutated netlist, whose cone reaches the
registers of the unit named in the line.

The ready rule (94)
-------------------

The mutant drops ``atom_ready`` for one cycle after every accepted atom. The atom FIFO still runs ahead
of the 8-cycle broadcast slots, so neither the grids nor any latency changes. The bench checked
``atom_ready`` only while the port must be closed and at an idle boundary after a ``FRAME_ATOMS``
response, so the drop went unseen.

The bench now holds ``atom_ready`` to the rule of the Interface document (section West port): it must be
high inside a frame, and at a frame boundary once a length is armed, unless the FIFO and its show-ahead
register may hold 129 records. The arm is followed at the AXI port. A ``FRAME_ATOMS`` response sets it
and a frame's first atom takes it. Either reset, or a frame that starts while a ``FRAME_ATOMS`` write is
in flight, leaves the arm unknown, and the boundary is then not checked until the next response.
The FIFO level is bounded by the atoms accepted since the core reset, less those of frames whose
spread-done has come. That bound equals the level during a readout and is loose while a long frame
spreads.

Every run fails on the mutant, for example::

  workload: atom_ready low at cycle 1381 inside a frame, with at most 1 records waiting

The part at an armed boundary was seen to fail on a second mutant, ``ready_if_accept`` without its arm
term, which the old bench passes and the new one fails in 6 of 12 runs::

  hazard: atom_ready low at cycle 900 with a frame length armed, with at most 48 records waiting

On the clean RTL the rule held in 128 (weights) to 47,867 (workload) cycles inside frames, and in up to
492 cycles at armed boundaries (axi).

Carries of the weight generator (21 and 25)
-------------------------------------------

Mutant 21 forces one majority bit in the first carry-save row of the y unit's cube tree, so that
F^3 gains 2^10 whenever that majority is 0. Mutant 25 clears the group propagate of bits 16 to 30 after
step 3 of the z unit's outer-sum adder (bit 30, below 23), so a carry out of bits 0 to 15 cannot reach
bit 31 when bits 16 to 30 all propagate.

The weight unit is a function of the 14-bit fraction alone. Every register loads in every cycle, with
no reset and no enable, so equal weights for all 16,384 fractions mean equal weights for any sequence.
A copy of ``spline_weights`` with each mutation was compared with the original over all 16,384
fractions, and no fraction gives other weights. Both mutants are unobservable. The neighbours show how
close they are. In mutant 21's row, bits 0 to 11 change no weight and bit 12 changes one fraction. Of
the outer adder's 108 propagate gates, 30 change some weight.

The bench's weights run already sends every fraction through each unit. It fails on the nearest
observable neighbours, so a change at a single fraction is seen::

  cube row bit 12 (1 fraction):  frame 0 beat 1444 (x 11, y 10, z 4) grid 0 at cycle 132990: got ff8a5039, expected ff8a503a
  step 2, bit 31 (9 fractions):  frame 0 beat 354 (x 2, y 6, z 2) grid 0 at cycle 131900: got 00e90839, expected 00e9083d

Broadcast during the bank clear (17)
------------------------------------

``accept`` matters only in a cycle in which ``u_part_sw`` is out of reset, clearing its banks and
given a valid packet. Let r be the first cycle in which the top's block resets (scheduler, FIFO,
registers, and the west partitions' reset pins) are high. The partition's own reset register rises in
r + 1 and the clear runs from r + 1 to r + 256. The scheduler's valid registers are held low through the
reset, and after it a packet needs a popped atom. ``core_held`` is high until ``clear_count`` reaches 0
in r + 257, so ``atom_ready`` rises in r + 258 at the earliest, and an atom taken then reaches the partition's
pins in r + 263 (a + 5 in the West strip table of the specification). In practice it is much later, because the reset clears the arm and ``FRAME_ATOMS`` cannot
be written while ``core_held`` is high. A reset during the clear starts the count again. The top
therefore never sends a packet during a clear, for any reset length. A scratch probe in a copy of the
partition found no packet during a clear in any of the 12 runs.

The write valid of one bank (96)
--------------------------------

Only ``write_valid`` loses its reset, in bank 1 of ``u_part_se``. The mutated netlist ORs the select into
that register's reset term alone, so ``data_valid`` and ``pending_valid`` keep theirs. ``write_valid``
drives only the bank's SRAM enable, write and address select. Let the partition's reset be low from
cycle k. In k + 1 the mutant writes the sum register to the pending address, and then zero to address 0,
until the reset ends. The original bank is idle in those cycles, since the lane stages and the command
register are reset at the end of k. The clear then writes zero to all 256 addresses in both, and the bank
is not read before the clear ends. A write leaves the SRAM's read data as it was. Contents and read data
are therefore equal once the clear ends, for any reset length, and the mutant is unobservable.

Survivors of the partition
--------------------------

The mutant check of ``ljpme_partition``, which runs the top's bench, also passed its bars and left four
mutants alive. Their numbers are the partition check's own and are written with a ``p`` below::

  6 (all): rtl/partition/readout_register.sv:60: bit 0 of a constant inverted in 'if (!reset_n) begin', in the logic of u_readout.own_sat (Yosys's $mux, pin A, bit 0 of 7)
  10 (all): rtl/partition/ljpme_partition.sv:75: u_broadcast.accept stuck at 1
  96 (control): rtl/partition/point_sequencer.sv:101: u_clear.reset_n stuck at 1 as the condition of 'stage_valid <= '0;', in the logic of u_sequencer.stage_valid
  109 (control): rtl/partition/ljpme_partition.sv:75: g_bank[0].u_bank.clear_active stuck at 0 in '~clear_active', in the logic of u_broadcast.accept

A mutant of the partition is in all four instances, and each was written by hand into the partition's
source in a copy of the tree. The copy's bench also folded every top output into a signature in each
cycle, and counted the cycles in which the mutated logic was exercised. Each mutant passes all 12 runs,
and in every run its signature and cycle count equal those of the RTL, so the ports carry the same values
in every cycle of the bench.

Three of the four act only around a core reset, and the arguments below follow the reset tree. Let
``core_rst_n`` be low from cycle a to cycle b, where the specification's minimum gives b >= a + 7. The
block resets and the reset pins of all four partitions are low from a + 3 to b + 3, because the west and
east branch registers have the same depth. The partitions' own reset registers are low from a + 4 to
b + 4, and the bank clear runs from b + 5 to b + 260 in all four. ``core_held`` is high from a + 1 to
b + 260, so the collector's ``partitions_running`` is low from a + 2 to b + 261. In those cycles the
collector drops the east partitions' valid, done and saturation outputs.

Broadcast during the clear (p10 and p109)
-----------------------------------------

Both mutants tie ``accept`` high, p10 at the port of ``u_broadcast`` and p109 at the inverter that feeds
it. This is the top's mutant 17 in every instance, and its argument carries over. The broadcast valid
registers of both rows are reset with the scheduler, so neither west partition is offered a packet from
a + 4 until b + 267 at the earliest. An east partition takes the west input register of its row, which
the mutant passes on as it is, one cycle later, and its clear has the same window as the west's. No
partition is therefore offered a packet during its clear, for any reset length, and the probe counted
none at the pins of any of the four in any run.

The reset of the own saturation register (p6)
---------------------------------------------

The mutant resets bit 0 of ``own_sat`` to 1. The register holds its reset value from a + 5 to b + 5 and
then loads the banks' events as before. ``own_sat`` drives only ``rdo_out_sat``, which the east partition
merges into its own and the collector turns into ``sat_events``. The west partition's bit reaches the
east pins through ``forward_sat`` in b + 6 at the latest. Every cycle in which the mutant differs lies
between a + 5 and b + 6, inside the collector's window, so ``SAT_FLAGS`` never sees it, for any reset
length. No beat can show it either, because the readout data register and ``rdo_out_valid`` have no
path from ``own_sat``. The probe saw the bit at the east pins while the collector held them, in 36
cycles of each run and 262 of the reset run, which resets the core many times::

  RTL:    PROBE signature b780255b9d141aed cycles 39257 ... own_sat_in_reset 0 ... east_sat_while_held 0
  mutant: PROBE signature b780255b9d141aed cycles 39257 ... own_sat_in_reset 840 ... east_sat_while_held 262

The stage valid bits without reset (p96)
----------------------------------------

Without its reset ``stage_valid`` goes on shifting in the reset. The broadcast valid and ``running``
keep theirs and are low from a + 5, so ``issue`` is low and the bits drain by a + 9. The extra bank reads
therefore fall in a + 5 to a + 8. The partitions' own reset registers stay low through a + 11 at least,
so ``data_valid``, ``pending_valid`` and ``write_valid``, which keep their reset, stay low. The reads
change only the SRAMs' read data, which a bank uses only in the cycle after a read, so the next read
replaces it before it is used.

No lane write can escape the clear even with a reset shorter than the specification allows. The stray
updates then end by a + 11, inside the clear. A write in a cycle that follows one with ``clear_active``
high takes the clear address and the sum register, which the clear loads with zero, and the stray
saturation events reach the east pins by a + 11, inside the collector's window. The reset run exercises
the mutant. A second scratch pass shortened every core reset of the bench to one cycle, and the stray
updates then ran in 16 cycles of a clear, with the signature still that of the RTL under the same
resets::

  RTL,    8-cycle resets: PROBE signature b780255b9d141aed cycles 39257 ... reads_in_reset 4 ... data_in_clear 0
  mutant, 8-cycle resets: PROBE signature b780255b9d141aed cycles 39257 ... reads_in_reset 20 ... data_in_clear 0
  RTL,    1-cycle resets: PROBE signature ab14b973c2544966 cycles 39010 ... reads_in_reset 4 ... data_in_clear 0
  mutant, 1-cycle resets: PROBE signature ab14b973c2544966 cycles 39010 ... reads_in_reset 4 ... data_in_clear 16

With one-cycle resets the reset run and the third random run fail on the RTL as well, so that pass
served the comparison only.

Results
-------

==========  ========================================  ============  ===========================================
Survivor    What it changes                           Verdict       Test or argument
==========  ========================================  ============  ===========================================
17          west-south partition takes packets        unobservable  no packet reaches a partition during its
            during its bank clear                                   clear (argument, scratch probe)
21          +2^10 on F^3 in the y weight unit for     unobservable  no weight changes at any of the 16,384
            some fractions                                          fractions (sweep of the unit)
25          one carry path of the z unit's outer sum  unobservable  no weight changes at any of the 16,384
                                                                    fractions (sweep of the unit)
94          ``atom_ready`` low for a cycle after      killed        ready rule in the bench, all 12 runs fail
            each accepted atom
96          ``write_valid`` of one bank not reset     unobservable  the clear overwrites every write made in
                                                                    the reset (argument)
p6          bit 0 of every partition's own            unobservable  the collector drops the flags until the
            saturation register resets to 1                         clear ends (argument, port signature)
p10         every partition takes packets during      unobservable  argument of 17 in all four instances,
            its bank clear                                          probe, port signature
p96         the lane stage valid bits are not reset   unobservable  stray reads end in the reset, and every
                                                                    write in the clear is the clear's
                                                                    (argument, port signature)
p109        as p10, through the inverter of           unobservable  as p10
            ``accept``
==========  ========================================  ============  ===========================================

Each unobservable mutant also passed all 12 runs when written into a copy by hand, as expected.

====================================  ================  ================
Wall time of the 12 runs              Before            After
====================================  ================  ================
first run (``rtl_simulation_s``)      15.6 s            15.9 s
repeats on the shared machine         16.1 to 21.3 s    15.9 to 22.4 s
====================================  ================  ================

The spread between repeats follows the machine's load, and the new check adds nothing that shows above
it. Together with coverage the bench passes with 100% of lines and branches. The partition's survivors
left the bench as it was, and it passed again with coverage at 100% of lines and branches.

Not checked
-----------

The sweep of the weight unit and the probe of mutant 17 ran in scratch copies and are not part of the
bench. The ready rule is not checked while a frame longer than 129 atoms has filled the FIFO during
spreading, where the bound on the level is loose. The sign-off's own mutant check of the top
was run again on the new bench (``--only lock,bench,coverage,mutants,gatesim,faults``, all passing): it
killed 94 and left 17, 21, 25 and 96, as above.

The signature and the probe of the partition's survivors ran in a scratch copy and are not part of the
bench, and they cover only the bench's stimulus. The partition's mutant check ran again in the clean sign-off of run s05, on the
same bench, and left the same four. Scan
shift was not exercised, since the bench holds ``scan_en`` low. Under one-cycle core resets the RTL
failed two runs, among them with ``AXI write channel ready at cycle 3659 with the core in reset or
clearing``, and that was not followed up because the reset is below the minimum.
