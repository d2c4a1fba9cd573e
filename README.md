# Shediac-PME grid spreader

The grid spreader is the LJ-PME dispersion block of the Shediac-PME molecular dynamics accelerator. It takes atom records from the coordinate streamer, spreads each atom onto the seven dispersion grids of the chip's 16 x 16 x 16 point cube with one set of fourth-order B-spline weights, and streams the finished grids to the FFT block, clearing them as they are read. It is built in ASAP7 at 1.0 GHz as one top level, `ljpme_spreader`, over four identical hardened partitions, `ljpme_partition`, with 35 SRAMs.

![Placed top: west strip with the coefficient table and the atom FIFO, four partitions as abstracts, east strip](doc/layout.png)

The picture is the placed top of run t05, drawn by `make readme-picture` (it is generated; the rule and `flow/common/picture.tcl` are its generator).

**Status: not signed off.** Both levels are synthesized at full size and placed; the partition's clock tree and routing and the top's H-tree are in progress. No `signoff run` of a whole level has been made yet. The figures below come from commit `e66b48c` and name their runs (`runs/runs.csv`).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | partition -38.4 ps, top -5.8 ps (functional paths, after placement, estimate) | p10, t05 |
| Cycles per atom, sustained | 8 | 8.0 | bench `workload` |
| Spread-done after the last atom, worst gap | 32 cycles | 30 | bench `workload` |
| Grid readout | 2,048 cycles | 2,048 | bench `workload` |
| SLVT share per level | 25% | partition 14.8%, top 4.5% (placed) | p10, t05 |
| Partition starting utilization | 53% | 52.97% at the floorplan, 55.2% placed | CI target check, p10 |
| Planned cells: partition, top | 28,000, 11,000 | 33,415, 20,252 (synthesized) | s01, t05 |
| H-tree tap arrival spread | 15 ps | not built yet | |
| Clock pin to any flop | 595 ps | not built yet | |
| Core skew, flat | 100 ps | not built yet | |
| Hold at SS and FF, neighbor paths | met | not yet timed with a built tree | |
| Hold buffers per level | 10% of cell area | not built yet | |
| Static IR drop (top 1.5%, partition 1.0%) | 2.5% per rail | not run | |

Placed timing rests on the SRAMs' typical-only views and, at the top, on the model of an unrouted partition, so it is an estimate.

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- A bit-exact reference model (`model/`) checked against hand-worked cases in `tests/cases/`.
- The RTL of both levels, with `LANES` = 2 chosen by the cell count (`runs/s01_lanes.rst`).
- The self-checking top-level testbench (`tb/`), which passes every run; mutants pass their bars.
- Constraints for the `func` and `shift` modes of both levels (`constraints/`).
- The flow through placement of both levels with scan chains stitched, equivalence of the placed partition with the RTL, and a check of the floorplan and scan targets (`scripts/check_targets.tcl`).

Open:
- Clock trees, the scripted H-tree, routing, GDS and hand-off views of both levels.
- Whole sign-off runs, flat timing across both levels, and the own scripts for tap spread, insertion delay, flat skew, hold-buffer area and the scan shift simulation.
- Coverage, which joins CI at RTL freeze; RTL freeze is not declared.

## Running it

The test command is `make ci`; CI calls it through `.ci/run`. It runs, in about ten minutes:
- the sign-off command's `lock`, `design`, `bench` and `mutants` checks on both levels,
- the reference model's cases,
- the partition's flow through placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and the equivalence check of its netlist with the RTL,
- `signoff run --early` on both levels,
- the floorplan and scan target check, and the same check on three broken copies, where it must fail.

Other targets: `make synth-partition place-partition synth-top place-top`, `make count` (cell counts at one and two lanes), `make readme-picture`.

The design needs the machine's `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD, Yosys and Python 3 and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | package, wrappers for the SRAMs and clock gates, `partition/`, `top/` |
| `tb/` | top-level testbench and the SRAM models |
| `model/`, `tests/cases/` | reference model and its hand-worked cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock and routing scripts per level |
| `tools/` | tool commands, synthesis script and hooks |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | own checks |
| `runs/` | run table and run records |
| `doc/` | specification, interface, design review, integration notes |
