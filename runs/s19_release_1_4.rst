Release 1.4 under the release bars (s19)
========================================

A fresh clone of commit ``0d1f0f9`` with an empty ``build/`` and the locked limits beside it ran
``make signoff RELEASE=1``, in a shell with only ``PATH``, ``HOME``, ``TERM`` and ``TMPDIR`` set. It rebuilt
both levels of release 1.3 from synthesis to GDS and signed them off with the release bars, ran the own
checks and their broken copies, then checked the ECO's plan against the rebuilt top, synthesized the
patched RTL, applied the ECO, finished its layout, signed it off with the release bars and ran the own checks
and their broken copies on its layout. The run took 3 h 18 min (11,880 s) and ended with status 0.

::

  SIGNOFF PASS ljpme_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ljpme_spreader: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS ljpme_spreader_eco: 32 passed; not applicable: antenna, rebuilt

Every record check passed (18 of 18 figures at each level and at the ECO), the lock check passed at each
level, and the ECO's goals (12 of 12), its ``frozen`` check (24 nets rerouted, no cell added, removed, moved
or resized, base layers, ports, pins, outline, clock tree and supply layers unchanged) and its 16 faults
passed, with the testbench change as committed. The ECO's figures equal those of run e01: setup +5.3 ps at
SS, hold +12.3 ps at FF, 25,034 placed cells, 4,131.1 um², block power 199.70 mW, top static drop 0.66%.

The layouts equal those of runs s18 and e01 (first 16 hex of SHA-256 of ``6_final.def``):

==============================  ==================
Layout                          ``6_final.def``
==============================  ==================
partition                       ``4b758ee88377c844``
release 1.3 top                 ``74e70c41b5c07ab7``
release 1.4 ECO top             ``6a02aa1f014226eb``
==============================  ==================

Own checks
----------

The own checks passed on release 1.3's layouts and on the ECO's, and each of them failed on its broken copy
(seven caught on release 1.3, six on the ECO). On the ECO's layout the flat timing read setup +5.8 ps at SS
and +230.2 ps at FF and hold +33.9 ps at SS and +10.4 ps at FF in the functional mode, with every neighbour
hold row met at SS and FF in both modes, as in run e01.

Hand-off views
--------------

``make handoff`` in the same clone first stopped at a prerequisite that make read before the ECO's folder was
named (``/ljpme_spreader.lef``). Commit ``be207fb`` names the folder ahead of the hand-off rule and changes
nothing else, and ``make handoff`` of that commit in the same clone then wrote the views in 27 s, the ECO's
top views at SS, TT and FF among them, without rebuilding any stage. First 16 hex of SHA-256:

==============================  ==================
File                            SHA-256
==============================  ==================
``ljpme_spreader.gds``          ``3f78038fd4e5e67a``
``ljpme_spreader.v``            ``da85688b91c639f8``
``ljpme_spreader.lef``          ``aebeca98110c4d2f``
``ljpme_partition.gds``         ``80d11eb97fb9f933``
``ljpme_partition.v``           ``2726d3b8b791b8cf``
==============================  ==================
