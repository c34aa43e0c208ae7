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

**Status: the partition is signed off, the top is not.** The partition of
`runs/partition_route_6.rst`, rebuilt on the current RTL, gives SIGNOFF PASS
in func, shift and capture; its utilisation (56.4% against 53% plus or minus
2) misses and is listed. The top of `runs/top_fixes_1.rst`, routed by make
with no router violation and the threshold-swap ECO, gives SIGNOFF OPEN,
every miss on the pending list: shift hold -90.1 ps at partition 3's scan
inputs (-292.4 ps before), setup -8.8 ps in func and capture on the edge
stream's input path into `u_ingress`, -7.4 ps in shift and port skew
84.9 ps at `scan_frame` from `clock_control`'s late ungated registers, clock pin slew 60.1 ps against 60, 37 pins over the signal
slew limit, 1,180 M4.W.3 markers on the partitions' register-file supply
bars (a 'tool:' row, with `make nested-drc-engine` standing in), gate-level
simulation in test mode, and the top's size. Register spread (112.4 ps) and
skew through the hierarchy (150.1 ps) miss their targets. Release 1.0 has
not been made.

![Routed top: SRAM tiers at the left, top logic above the four partitions](runs/engine_final.png)

## Targets and results

Each row names the run record or table under `runs/` that it comes from.

| target (the specification's) | measured | run |
|---|---|---|
| pull throughput at least 5,000 edges per kilocycle at depth 8 | 5,148 (depths 4 to 16) | `runs/depth_sweep.csv`, bench `test=workload` |
| conflict-free update latency at most 14 cycles | 13, an RTL assertion in every bench run | bench |
| partition about 22,000 cells | 22,582 logic cells (25,276 cells) | `runs/partition_route_6.rst` |
| top about 15,000 cells (sign-off allows 45,000) | 48,379 logic cells, listed | `runs/top_fixes_1.rst` |
| bench, mutants, coverage | 15 runs pass; top mutants 27 of 30 (bar 26) and 18 of 20 in the control draw, partition 28 of 30; top lines 99.9%, branches 99.7% | CI, `runs/mutants_4.rst` |
| partition at 1 GHz in func, shift and capture | SIGNOFF PASS: setup +2.9 ps (shift, slow), hold +10.8 ps (fast) | `runs/partition_route_6.rst` |
| partition utilisation 53% plus or minus 2 | 56.4% at the outline's 10,050 um2 die, listed | `runs/partition_route_6.rst` |
| register spread within a group 80 ps | partition 67.9 ps; top 112.4 ps routed, listed | `make targets-partition` (`runs/partition_route_6.rst`), `make targets-engine` (`runs/top_fixes_1.rst`) |
| hold buffers under 8% of cell area | partition 5.27%; top 3.73% routed (4,582 buffers) | `make targets-partition`, `make targets-engine` (`runs/top_fixes_1.rst`) |
| SLVT at most 32% of cells | partition 7.0%; top 3.1% routed | `make targets-partition`, `make targets-engine` (`runs/top_fixes_1.rst`) |
| scan: 8 chains per level within 10%, no unknown capture bit | partition 520 to 521 flops, no unknown bit (`runs/partition_route_6.rst`); top chains of 3,319 to 3,323 flops, no unknown bit, from twelve start states on the final netlists | `make scan-shift-partition`, `make scan-shift-engine` (`runs/top_fixes_1.rst`) |
| four-state reset: no unknown control output | both levels pass on the current synthesis (`edge_tready` first high 134 cycles after release) | `make reset-x` (`runs/top_fixes_1.rst`) |
| static IR 0.5% in the partition, 2.5% top share, at 1.25 times | partition 0.275% (pull), 0.045% (shift); top 1.456% (pull), 0.744% (shift), on the final pair | `make ir-125` (`runs/top_fixes_1.rst`) |
| top timing at 1 GHz | routed by make, after the ECO: setup -8.8 ps (func and capture, SS), -7.4 ps (shift, SS); shift hold -90.1 ps (SS) at 8 scan inputs | `runs/top_fixes_1.rst`, `runs/signoff.csv` |

## What is closed and what is open

Closed: the specification, interface and design review (`doc/`), the
integration notes (`doc/integration.rst`), the reference and queue models,
the RTL of both levels and the self-checking bench with coverage and
mutants in CI; the partition from RTL to GDS and its hand-off views, with
a read-back check of the views (`make views-check-partition`).

Open, each with its figure in `signoff/pending`:

- Top timing (`runs/top_fixes_1.rst`). The shift hold at partition 3's scan
  inputs is counted from the root gate's output in the flow SDC since that
  run, which closed it at global route in its run A; the top has not been
  rebuilt with it. `clock_control`'s ungated registers sit on the tree with
  the top's registers, about 760 ps after the root gates whose enables they
  drive, which costs the shift setup miss and the port skew at
  `scan_frame`. Func and capture miss by 8.8 ps on `edge_tdata` into
  `u_ingress/record_edge`, inside the port's 600 ps.
- Clock tree: register spread 112.4 ps and skew through the hierarchy
  150.1 ps against 80 and 100, clock pin slew 60.1 ps against 60.
- Slew: 37 pins on two `u_gather` nets lengthened by the last incremental
  route after the slew repair. A last slew repair after that route is now
  in the flow and left none at global route in run C, not yet routed.
- Gate-level simulation in test mode: the partition's simulation-only
  checks arm on a scan-loaded reset copy in capture.
- Top hand-off views: built and read back, but 54 clock-to-output arcs of
  `scan_frame` and `scan_out` differ from the top's own timing by 7 to
  21 ps (`views_engine`).
- Top size: 48,379 logic cells against the 45,000 that sign-off allows. No
  function is cut to meet it.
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
(`runs/mutants_4.rst`). At freeze:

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
