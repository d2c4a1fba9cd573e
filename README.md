# Shediac-PME grid spreader

The grid spreader is the LJ-PME dispersion block of the Shediac-PME molecular dynamics accelerator. It takes atom records from the coordinate streamer, spreads each atom onto the seven dispersion grids of the chip's 16 x 16 x 16 point cube with one set of fourth-order B-spline weights, and streams the finished grids to the FFT block, clearing them as they are read. It is built in ASAP7 at 1.0 GHz as one top level, `ljpme_spreader`, over four identical hardened partitions, `ljpme_partition`, with 35 SRAMs.

![Placed top: west strip with the coefficient table and the atom FIFO, four partitions as abstracts, east strip](doc/layout.png)

The picture is the placed top of run t05 (before the clock tree), drawn by `make readme-picture` (it is generated; the rule and `flow/common/picture.tcl` are its generator).

**Status: not signed off.** `ljpme_partition` passes its whole sign-off (SIGNOFF PASS, run s02 on layout p19). The top `ljpme_spreader` is routed with the scripted H-tree and its whole sign-off run (s03) passes timing, clocks, DRC, LVS, equivalence, the bench, coverage, mutants and the partition's level, and fails on static IR drop and on unbuffered ports; those items stand in `signoff/pending` with their figures. Figures below come from commit `b3471ba` (layouts) and `c2d895e` (records) and name their runs (`runs/runs.csv`, `runs/*.rst`).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, setup +11.7 ps at SS, hold +0.08 ps at FF | s02 (p19) |
| Top setup at SS, hold at SS and FF (5% OCV) | met | +7.2 ps, +36.9 ps, +12.1 ps | t09 |
| Flat timing across both levels, extracted | met | setup +7.2 ps SS; hold +25.4 ps SS, +4.9 ps FF (shift) | t09, `make own-flat` |
| Cycles per atom, sustained | 8 | 8.0 | bench `workload` |
| Spread-done after the last atom, worst gap | 32 cycles | 31 | bench `workload` |
| Grid readout | 2,048 cycles | 2,048 | bench `workload` |
| H-tree tap arrival spread | 15 ps | 0.6 ps SS, 0.4 ps FF | t09 |
| Clock pin to any flop | 595 ps | 504.9 ps SS | t09 |
| Core skew, flat | 100 ps | 55.0 ps SS, 34.7 ps FF | t09 |
| SLVT share per level | 25% | partition 8.8%, top 2.6% | p19, t09 |
| Hold buffers per level | 10% of cell area | partition 3.2%, top 7.7% | p19, t09 |
| Static IR drop, partition share | 1.0% | 0.34% | s02 |
| Static IR drop, top share | 1.5% | 1.52% VDD, 2.02% VSS (open) | t09 |
| Partition starting utilization | 53% | 52.97% | CI target check |
| Planned cells: partition, top | 28,000, 11,000 | 33,415, about 20,000 (synthesized) | s01 |

Figures through the SRAMs rest on their typical-only views, and the SRAM power on the specification's per-macro figures, so they are estimates.

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- A bit-exact reference model (`model/`) checked against hand-worked cases in `tests/cases/`.
- The RTL of both levels, with `LANES` = 2 chosen by the cell count (`runs/s01_lanes.rst`), and the self-checking top-level testbench (`tb/`), whose 12 runs pass, with coverage of 100% of lines and branches and mutants above their bars.
- The partition from synthesis to GDS and views, signed off (`runs/s02_partition_signoff.rst`).
- The top's H-tree (`flow/ljpme_spreader/htree.tcl`), clock trees, routing and GDS, and the project's own checks (`make own-checks`: scan shift through all 44 chains, four-state reset, clock figures, cell mix, flat timing), which pass on t09.

Open (see `signoff/pending`):
- Static IR drop at the top: 1.52% VDD and 2.02% VSS on t09 against 1.5%; the partitions' current needs more M6 and M7 crossings near their supply pins (`runs/t09_top_static_drop.rst`).
- Port buffers at the top (45 ports), which the top's flow does not insert yet.
- The top's whole sign-off on t09 itself: the run that was judged used the layout before its last grid change.
- RTL freeze is not declared, so coverage is not yet in CI.

## Running it

The test command is `make ci`; CI calls it through `.ci/run`. It runs, in about twelve minutes on a clean clone:
- the sign-off command's `lock`, `design`, `bench` and `mutants` checks on both levels,
- the reference model's cases,
- the partition's flow through placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and the equivalence check of its netlist with the RTL,
- `signoff run --early` on both levels,
- the floorplan and scan target check, and the same check on three broken copies, where it must fail.

Other targets: `make finish-partition views-partition` and `make finish-top` (each level to GDS), `make own-checks` (the project's own checks on the routed levels), `make count` (cell counts at one and two lanes), `make readme-picture`. The whole sign-off of a level is `signoff run signoff/NAME.toml`, partition first.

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
