# Shediac-PME grid spreader

The grid spreader is the LJ-PME dispersion block of the Shediac-PME molecular dynamics accelerator. It takes atom records from the coordinate streamer, spreads each atom onto the seven dispersion grids of the chip's 16 x 16 x 16 point cube with one set of fourth-order B-spline weights, and streams the finished grids to the FFT block, clearing them as they are read. It is built in ASAP7 at 1.0 GHz as one top level, `ljpme_spreader`, over four identical hardened partitions, `ljpme_partition`, with 35 SRAMs.

![Placed top: west strip with the coefficient table and the atom FIFO, four partitions as abstracts, east strip](doc/layout.png)

The picture is the placed top of run t10, whose placement run t11 repeats (before the clock tree), drawn by `make readme-picture` (it is generated; the rule and `flow/common/picture.tcl` are its generator).

**Status: signed off.** One `make signoff` from a clean checkout of commit `c3d701a` (run s08, as run s07 on `bdceb8d` before it) rebuilt the partition p19 and the top t11 bit for bit, gave SIGNOFF PASS for `ljpme_partition` and for `ljpme_spreader`, with the top's drop fed at its bump array, and passed the project's own checks and their fault runs. The first whole sign-offs of these layouts were runs s02 (partition) and s06 (top). Layout figures come from commits `bdceb8d` (t11) and `49c1ad6` (p19); each figure names its run (`runs/runs.csv`, `runs/*.rst`).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, setup +11.7 ps at SS, hold +0.08 ps at FF | s02, s07, s08 (p19) |
| Top sign-off | SIGNOFF PASS | PASS, setup +37.2 ps at SS, hold +7.7 ps at FF | s06, s07, s08 (t11) |
| Flat timing across both levels, extracted | met | setup +7.6 ps SS; hold +24.3 ps SS, +4.9 ps FF | t11, `make own-flat` |
| Cycles per atom, sustained | 8 | 8.0 | bench `workload` |
| Spread-done after the last atom, worst gap | 32 cycles | 31 | bench `workload` |
| Grid readout | 2,048 cycles | 2,048 | bench `workload` |
| H-tree tap arrival spread | 15 ps | 0.4 ps SS, 0.5 ps FF | t11 |
| Clock pin to any flop | 595 ps | 500.7 ps SS | t11 |
| Core skew, flat | 100 ps | 47.7 ps SS, 34.5 ps FF | t11 |
| SLVT share per level | 25% | partition 8.8%, top 3.8% | p19, t11 |
| Hold buffers per level | 10% of cell area | partition 3.2%, top 4.7% | p19, t11 |
| Static IR drop, partition share | 1.0% | 0.34% | s02 |
| Static IR drop, top share, fed at the bumps | 1.5% | 0.72% VDD, 1.12% VSS | s06 |
| Partition starting utilization | 53% | 52.97% | CI target check |
| Planned cells: partition, top | 28,000, 11,000 | 33,415, 20,020 (synthesized) | s01, s06 |

Figures through the SRAMs rest on their typical-only views, and the SRAM power on the specification's per-macro figures, so they are estimates.

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- A bit-exact reference model (`model/`) checked against hand-worked cases in `tests/cases/`.
- The RTL of both levels, with `LANES` = 2 chosen by the cell count (`runs/s01_lanes.rst`), frozen at commit `b498973` (the specification, section RTL freeze). Later RTL changes need a reason from a report, a review finding or a failing test.
- The self-checking top-level testbench (`tb/`), whose 12 runs pass, with coverage of 100% of lines and branches (in CI from the freeze) and mutants above their bars.
- The partition from synthesis to GDS and views, signed off (`runs/s02_partition_signoff.rst`).
- The top with its H-tree (`flow/ljpme_spreader/htree.tcl`), clock trees, routing and GDS, signed off with the drop fed at its bump array (`runs/s06_top_signoff.rst`, `runs/t11_top_bump_sources.rst`; the first passing run was s04 on t10, `runs/t10_top_grid_and_ports.rst`), and the project's own checks (`make own-checks`: scan shift through all 44 chains, four-state reset, clock figures, cell mix, flat timing), which pass on t11. Each own check, and the flow's checks on the placed partition, fail on a broken copy of their input (`runs/f02_check_faults.rst`).
- The hand-off views of both levels (`make handoff`).
- One `make signoff` run from a clean checkout of the final layouts (`runs/s07_clean_signoff.rst`), repeated with the fault runs of the own checks (`runs/s08_clean_signoff.rst`). An earlier one, on t10 (`runs/s05_clean_signoff.rst`), fed the top's drop over whole M9 straps; fed at the bumps, t10 missed the top's share, which t11 mends.

Open, or listed as weak:
- The bump array (28.8 um per rail, interleaved at 20.4 um, 12 um pads) assumes a fine-pitch micro-bump process, which the specification does not state.
- Eight surviving mutants, four of the top's check and four of the partition's, each shown unobservable at the top's ports by an argument or an exhaustive sweep (run record m01). A ninth, of the atom FIFO's ready, is now killed by a bench check.
- Thin margins: partition hold at FF (+0.08 ps, on a scan input) and partition port skew (28 ps against 30 ps). The top's hold at FF is +7.7 ps.

`signoff/pending` is empty.

## Running it

The test command is `make ci`; CI calls it through `.ci/run`. It runs, in about ten minutes on a clean clone:
- the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks on the top, and `lock`, `design` and `mutants` on the partition,
- the reference model's cases,
- the partition's flow through placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and the equivalence check of its netlist with the RTL,
- `signoff run --early` on both levels,
- the floorplan and scan target check, and the same check on three broken copies, where it must fail,
- the flow's own checks on the placed partition as built and on broken inputs (a constraint query that matches nothing, outputs without a delay, a turned SRAM, a cell without its supply, a port without a pin), the reference model's case check on a case with one wrong expected value, and the equivalence check on a copy of the netlist with one XOR gate made an XNOR, where each must fail.

Other targets: `make signoff` (both levels from a clean checkout to GDS, the sign-off command on each, then the own checks), `make finish-partition views-partition` and `make finish-top` (each level to GDS), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each level, in `build/handoff/`), `make own-checks` (the project's own checks on the routed levels), `make own-faults` (each own check, and the check of the committed power sources, on a broken copy, where it must fail), `make power-sources` (the top's bump array for sign-off's drop, `signoff/ljpme_spreader.sources.toml`), `make count` (cell counts at one and two lanes), `make readme-picture`. The whole sign-off of a level is `signoff run signoff/NAME.toml`, partition first.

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
