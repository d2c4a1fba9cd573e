STATUS checks around resets and clears on broken copies (f03)
=============================================================

The testbench reads ``STATUS`` bits 5 and 6 around resets and clears for review finding U4. Four of
those reads had not been seen to fail on their own: the read after an AXI reset alone, the idle read
after both resets, the read after the race sweep's clear and the read after a partial clear. What
each expects is given in the interface (sections Registers and Requests that meet). Each now has a
broken copy of the RTL in ``tests/faults/``, and each is a ``[[fault]]`` of the top's sign-off at both
grades, which the bench must catch. The testbench and the RTL are unchanged.

Results
-------

Every copy was made from ``26103de``, patched, and run with
``signoff run signoff/ljpme_spreader.toml --only lock,design,bench -j 4``. The unpatched copy passed
(``PASS bench 16 of 16 items passed, 67 s``). Every patched copy failed the bench, and the first error
of each failing run is shown here.

==================================  ===================================  ================
Patch                               Check that caught it                 Runs that failed
==================================  ===================================  ================
``status_after_axi_reset.patch``    read after an AXI reset alone        saturation
``status_after_both_resets.patch``  idle read after both resets          saturation
``status_race_clear.patch``         read after the race sweep's clear    saturation
``status_partial_clear.patch``      per-frame read after a random clear  random 1 and 2
==================================  ===================================  ================

::

  after an AXI reset alone with both flags set: register 000 reads 00000000 at cycle 132203, expected 00000060 under mask ffffffff
  idle after both resets with both flags set: register 000 reads 00000001 at cycle 157949, expected 00000000 under mask ffffffff
  after a clear racing the last events: STATUS bit 5 is 0 at cycle 85737, the flag read before it 1
  after spread-done 15: STATUS saturated bit 0 at cycle 70303, expected 1 with SAT_FLAGS 0000100
  after spread-done 12: STATUS saturated bit 0 at cycle 46073, expected 1 with SAT_FLAGS 0011100

The AXI reset fault hides bits 5 and 6 until the next core reset. The reads of ``check_sticky`` and of
the first core reset trial see the same state, so the run logged 7 errors in all, the first at the read
after the AXI reset.
The race fault sets bit 5 only as a flag rises and drops the events of a clear's own cycle. It gave the
only error of the whole bench, on the sweep's first lead, whose clear met an event of each of grids 2
to 6.

Both resets
-----------

Bits 5 and 6 cannot be checked by the idle read alone. Before that read, ``check_after_core_reset``
reads ``STATUS`` during the bank clear (exactly 0x11) and again when the clear has ended (bits 4 to 6).
Both see the same state, 32 and 10 cycles earlier. A scratch copy that kept bits 5 and 6 over both
resets failed first during the clear::

  both resets with both flags set: register 000 read 00000071 (response 0) during the clear, expected 00000011

The idle read is the only one that checks bit 0 after the clear, so the committed fault keeps busy high
after both resets taken with a flag set. Its error is the only one of the bench.

Partial clears
--------------

The saturation run never clears some of the set flags. Its write-one-to-clear steps ("clear grid 3",
"clear grids 0, 2, 4, 6") come after the frames of every partition and bank have been cleared. A probe of
the clear requests, added to a scratch copy of the unpatched RTL, showed that every flag was 0 at each of
those five clears. The per-grid clears later in the run each clear the only flag set. The partial clear
fault, which clears bit 5 at every clear that clears a set flag, therefore passed the saturation run. It
was caught by the random runs' checks after each frame, because the testbench clears random flags there.
In run 1 a clear of ``1010010`` met the flags ``0000110`` and left ``0000100``.

The fault check (``signoff run signoff/ljpme_spreader.toml --only faults -j 4``) caught all 25 faults
of the top in 1,037 s, the four new ones at the lines above.

Not checked
-----------

The 1.1 GHz configuration was validated but its fault check was not run. It reads the same faults
through the shared configuration. The saturation run's write-one-to-clear checks remain weak, because no
flag is set when they clear. Partial clears with flags set are checked only by random runs 1 and 2, with
the random masks that their seeds draw. The netlist simulations, coverage and mutants were not run on
the broken copies.
