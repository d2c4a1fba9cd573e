Own checks on broken inputs (f02)
=================================

The flow's own checks on the placed partition (constraints, macros, supplies, pins), the reference
model's case check, the equivalence script and the check of the committed power sources had run only on
good inputs. Each is now fed a broken input, made by one edit, and must fail there and pass on the input
as built. The first four run in CI (``make ci-check-faults``) on the placed partition. The power sources
check joins ``make own-faults``, which ``make signoff`` now runs after the own checks.

Results
-------

``make ci-check-faults`` on commit ``676fb71``, in a CI run from a clean clone (9 min 21 s in all)::

  faults: constraints as written: pass as expected
  faults: macros as placed: pass as expected
  faults: supplies as connected: pass as expected
  faults: pins as placed: pass as expected
  faults: g_bank\[0\].u_bank.u_high.u_macro turned: fail as expected
  faults: _1593_ without VDD: fail as expected
  faults: core_rst_n without a pin: fail as expected
  faults: a query that matches nothing: fail as expected
  faults: outputs without a delay: fail as expected
  FAIL two_atoms.case (9 values)
  ci: the equivalence check failed on the changed gate

The constraint report named the query (``get_ports {scan_output[*]}``) and 757 unconstrained endpoints
once the output delays were dropped. The equivalence check found the XNOR through ``rdo_out_done`` and
``rdo_out_sat[0]``. The equivalence script now tells a difference (exit 1) from a run with no verdict.

The flat timing fault
---------------------

``make own-faults`` failed on t11. Its flat timing fault clocks one east block from the H-tree's feed,
about 100 ps early, and expected the west-to-east block crossing to fail. On t11 that crossing kept
104.8 ps of setup, down from 208.1 ps. The check did fail, but through other lines:

==================================  ==========  ==========
SS func slack, ps                   t11         t11, fault
==================================  ==========  ==========
west blocks to east blocks, setup   208.1       104.8
east blocks to east strip, hold     114.8       25.4
core to AXI, hold                   38.9        -10.8
every path, setup                   7.6         -4.0
==================================  ==========  ==========

Since ``make signoff`` ran the own checks but not their faults, this went unseen on the final layout. The flat
fault now clocks the east block from a leaf of the west strip's tree, about 190 ps late, and expects its
paths into the east strip to miss setup. They do, by 41.8 ps (``u_part_ne`` readout register to
``u_collector.grid_data[14]``). The clock figure check keeps the early fault, which it still catches on
the tap spread. ``make own-faults`` passed in 1 min 49 s with all six faults caught.

Not checked
-----------

The stage scripts' own stops (overflow and slack at global route, router violations at finish) were not
fed broken inputs.
