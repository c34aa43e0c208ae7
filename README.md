# Armadale-SPMV

Armadale-SPMV is the semiring sparse matrix-vector engine of one HBM3E channel,
in ASAP7 at 1.0 GHz with staggered-shift scan. Each step reduces an
8,192-vertex tile against the vertex vector under min-plus, or-and or
plus-times with output masking, in pull mode (the whole tile streamed) or push
mode (row pointers, then edge lists of the frontier's vertices). The top
`spmv_engine` holds the ingress, gather, distributor, egress, fetch, frontier,
direction, step control and clock control units with twelve SRAM macros, and
four copies of the hardened `spmv_partition` (two lanes, four update queues,
four accumulator banks and the sweep, five register-file macros each).

**Release 1.0 is commit 26b338a, and its top is not signed off.** The
release run (`RELEASE=1 make signoff` from a clean clone, `runs/release_1_0.rst`)
gives SIGNOFF PASS for the partition, also under the release bars, and
SIGNOFF FAIL for the top. The top's misses, each with its figure and cause
in `signoff/pending`: setup -5.7 ps (SS, func and capture) at one
`edge_tdata` input into `u_ingress`, shift hold -1.1 ps (FF) at one scan
input into partition 3, port register skew 80.9 ps against 50 at
`scan_frame` (an ungated register the tree balances late), gate-level
simulation in test mode (the partition's checks armed by a scan-loaded reset
copy, fixed in later RTL), 1,330 M4.W.3 markers on the partitions'
register-file bars (a 'tool:' row, `make nested-drc-engine` standing in and
passing), and the top's size (48,379 logic cells against 45,000). Its
electrical check passes, but the commit still listed the slew pins of the
previous build, so the check failed on that stale row. Our own checks miss
on flat timing (func -35.1 ps, capture -46.1 ps, hold -1.3 ps), register
spread (109.1 ps against 80), skew through the hierarchy (147.0 against
100), the partition's utilisation and 54 clock-to-output arcs of the top's
test outputs in its views. Later commits carry fixes judged at global route
and not yet built to GDS (`runs/top_fixes_2.rst`, `runs/partition_route_7.rst`).

**Latest top build (run N, `runs/top_fixes_5.rst`, not a release):** the
first routed top on the current RTL (commit 0510672 and later), from
synthesis (run L), with three ECO changes on its routed database (run N).
The global route stage now takes out hold buffers that paths short of
setup no longer need and repairs setup once more (run I had stopped there
at -128.7 ps through three such buffers), the root gate enable copies sit
on the scan enable register's ungated leaf, the ECO reads its SDC again on
the extracted wires, keys its cells by their database names, moves late
partition clock pins and moves a clock driver only when that brings its
pins under the slew limit. Against the partition of
`runs/partition_route_7.rst` (SIGNOFF PASS), the top's sign-off is
SIGNOFF OPEN on run N with nothing failing outside `signoff/pending`:
slack passes in every mode and corner (setup +7.6 ps, hold +3.3 ps), port
register skew passes in every mode (21.2 ps in func, 0.7 ps at
`scan_frame` in shift), gate-level simulation passes all 24 items. Still
open at the top: the clock pin slew of one gated leaf in `u_egress`
(71.9 ps against 60 at two pins), the DRC 'tool:' row and the size.
Our own checks pass on run N: flat timing in every mode and corner, the
register spread (73.5 ps), the skew through the hierarchy (84.1 ps), the
scan shift from all twelve starts with no unknown capture bit, the
four-state reset and IR at 1.25 times; the views' test-output arcs stay
listed.

![Routed top: SRAM tiers at the left, top logic above the four partitions](runs/engine_final.png)

## Targets and results

Each row names the run record or table under `runs/` that it comes from.
Figures are from the release run at commit 26b338a (`runs/release_1_0.rst`)
unless a row names run N (`runs/top_fixes_5.rst`), the latest top build and
not a release; the picture above is run N's. `runs/signoff.csv` holds
sign-off's latest records: the partition of `runs/partition_route_7.rst`
and the top of run N.

| target (the specification's) | measured | run |
|---|---|---|
| pull throughput at least 5,000 edges per kilocycle at depth 8 | 5,148 (depths 4 to 16) | `runs/depth_sweep.csv`, bench `test=workload` |
| conflict-free update latency at most 14 cycles | 13, an RTL assertion in every bench run | bench |
| partition about 22,000 cells | 22,582 logic cells (25,276 cells) | `runs/release_1_0.rst` |
| top about 15,000 cells (sign-off allows 45,000) | 48,379 logic cells (release), 48,424 (run N), listed | `runs/release_1_0.rst`, `runs/top_fixes_5.rst` |
| bench, mutants, coverage | 15 runs pass; top mutants 27 of 30 (bar 26) and 18 of 20 in the control draw, partition 28 of 30; top lines 99.9%, branches 99.7% | CI, `runs/mutants_4.rst` |
| partition at 1 GHz in func, shift and capture | SIGNOFF PASS, also under the release bars: setup +2.9 ps (shift, slow), hold +10.8 ps (fast) | `runs/release_1_0.rst` |
| top at 1 GHz in func, shift and capture | release: SIGNOFF FAIL, setup -5.7 ps (func and capture, SS, 1 endpoint), shift hold -1.1 ps (FF, 1 endpoint); run N: SIGNOFF OPEN, slack passes in every mode and corner (setup +7.6 ps, hold +3.3 ps), open on one leaf's clock pin slew, the DRC tool row and size | `runs/release_1_0.rst`, `runs/top_fixes_5.rst` |
| partition utilisation 53% plus or minus 2 | 56.4% at the outline's 10,050 um2 die, listed | `runs/release_1_0.rst` |
| register spread within a group 80 ps | partition 67.9 ps; top 109.1 ps (release), 73.5 ps (run N) | `make targets-partition`, `make targets-engine` (`runs/release_1_0.rst`, `runs/top_fixes_5.rst`) |
| skew through the hierarchy 100 ps | 147.0 ps (release), 84.1 ps (run N) in func and capture | `make targets-engine` (`runs/release_1_0.rst`, `runs/top_fixes_5.rst`) |
| hold buffers under 8% of cell area | partition 5.27%; top 4.91% (6,105 buffers; run N 3.68%, 4,474) | `runs/release_1_0.rst`, `runs/top_fixes_5.rst` |
| SLVT at most 32% of cells | partition 7.0%; top 3.2% (run N 3.8%) | `runs/release_1_0.rst`, `runs/top_fixes_5.rst` |
| scan: 8 chains per level within 10%, no unknown capture bit | partition 520 to 521 flops, top segments of 1,239 flops; no unknown bit at either level on the final netlists; run N passes from all twelve starts | `make scan-shift-partition`, `make scan-activity-engine` (`runs/release_1_0.rst`, `runs/top_fixes_5.rst`) |
| four-state reset: no unknown control output | both levels pass (release and run N) | `make reset-x` (`runs/release_1_0.rst`, `runs/top_fixes_5.rst`) |
| static IR 0.5% in the partition, 2.5% top share, at 1.25 times | release: partition 0.275% (pull), 0.045% (shift); top 1.463% (pull), 0.749% (shift); run N: partition 0.241% (pull), 0.047% (shift); top 1.470% (pull), 0.665% (shift) | `make ir-125` (`runs/release_1_0.rst`, `runs/top_fixes_5.rst`) |
| flat timing across both levels | release: func -35.1 ps, capture -46.1 ps (slow), hold -1.3 ps (fast); run N: passes in every mode and corner (setup +3.3 ps slow, hold +3.3 ps fast) | `make flat-timing` (`runs/release_1_0.rst`, `runs/top_fixes_5.rst`) |

## What is closed and what is open

Closed: the specification, interface and design review (`doc/`), the
integration notes (`doc/integration.rst`), the reference and queue models,
the RTL of both levels and the self-checking bench with coverage and
mutants in CI; the partition from RTL to GDS and its hand-off views, with
a read-back check of the views (`make views-check-partition`).

Open, each with its figure in `signoff/pending` (run N unless named):

- Clock tree: the clock pin slew of one gated leaf in `u_egress` (71.9 ps
  at two pins against 60, 67.6 ps at the driver's fastest flavour), the
  only failing item of sign-off's clocks check. The leaf needs splitting
  at the tree or global route stage.
- Top hand-off views: 54 clock-to-output arcs of the test outputs, whose
  buffers drive 125 um of wire that `write_timing_model` does not model
  under load (`views_engine`, `runs/top_fixes_2.rst`).
- DRC: a 'tool:' row; sign-off draws the partitions' register files empty
  at the top, and `make nested-drc-engine` stands in.
- Top size: 48,424 logic cells on run N against the 45,000 that sign-off
  allows. No function is cut to meet it.
- Partition utilisation (56.4%) and the outline goal cannot both hold.
- ECOs on the routed top are threshold swaps only (flow/eco.tcl), because
  the installed router has not yet taken a routed database back
  incrementally here (`runs/partition_route_5.rst`).

## RTL freeze

The RTL is frozen at commit 1906b83. Later RTL changes need a reason from a
report, a review or a failing test. Commit d99a08b adds a reset-seen flag to
the check-only assertions of step_control, sweep, update_queue and
accumulator_bank, because gatesim failed on their power-up state before the
reset arrived; it changes no logic, but the netlists moved (partition
24,826 to 24,644 cells at synthesis, top 45,673 to 45,762). Commit 5224e75
re-arms those checks after two reset edges and holds every root gate closed
while the scan enable register reads 1 outside test mode
(`runs/mutants_4.rst`). Commit 0510672 makes the root gates' enable copies
in `clock_control` load their originals' next state, because the scan
shift check failed from starts inside test mode (`runs/top_fixes_4.rst`). At freeze:

| level | cells at synthesis | logic cells | cell area at synthesis | final cells | final cell area | macros | die |
|---|---|---|---|---|---|---|---|
| `spmv_partition` | 24,826 | 22,103 | 3,224 um2 | 25,814 placed | 3,748 um2 | 5, 1,358 um2 | 82.35 x 122.04 um, 10,050 um2 |
| `spmv_engine` (own logic) | 45,673 | 41,006 | 5,903 um2 | 48,765 placed | 7,259 um2 | 12, 7,745 um2 | L of 76,008 um2 in 361.64 x 280.26 um |

The partition's outline (53% utilisation) stands as a goal on
`die_area_um2` in `signoff/spmv_partition.toml`.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, KLayout and Python 3 with numpy,
and reads the ASAP7 platform of OpenROAD-flow-scripts in place from
`$FLOW_HOME/platforms/asap7`. Results go to `build/`.

| command | what it does |
|---|---|
| `bash .ci/run` (`make ci`) | the CI checks: lock, design, bench, mutants and coverage of the top; the partition flow through placement with the floorplan check; early constraint checks of both levels; the depth check and the scan hops between partitions |
| `make bench` | `signoff run signoff/spmv_engine.toml --only lock,design,bench` |
| `make place-partition` | partition synthesis, floorplan, power grid, scan and placement |
| `make backend-partition` | partition clock tree, global and detailed routing, finish, GDS and views |
| `make floorplan-engine grid-ir-engine` | top floorplan, power grid and the grid-only IR analysis |
| `make backend-engine`, `make views-engine` | top scan, placement, clock tree, routing, finish and GDS, and its views |
| `make depth-sweep`, `make depth-synthesis` | workload throughput and partition size at several `UPDATE_QUEUE_DEPTH` defaults |
| `make queue-model` | the cycle-level gather and distributor model |
| `make scan-shift-partition`, `make scan-shift-engine`, `make scan-inputs-partition`, `make reset-x`, `make flat-timing`, `make ir-125`, `make targets-partition`, `make targets-engine`, `make targets-hierarchy-skew-cases` | our own netlist and target checks |
| `make signoff`, `make views` | the whole rebuild with sign-off and our own checks, and the hand-off views of both levels collected under `build/views` and read back against the layout and the block's timing |
| `make pictures` | the layout pictures in `runs/` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `sim/` | RTL, one module per file, and our simulation models of the four SRAM macro types |
| `tb/`, `tests/cases/`, `model/` | self-checking top-level testbench, its generated cases and the Python reference and queue models |
| `constraints/` | SDC files by level and mode, and the flow's own SDC per level |
| `flow/` | the make-driven stage scripts (Yosys, OpenROAD) and the shared Tcl library |
| `scripts/` | CI, our own checks (scan shift, reset, flat timing, IR at 1.25 times, targets, floorplan, depth) and the sweeps |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run records and tables |
