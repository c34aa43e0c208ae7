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

![Top floorplan: four partitions in the bottom band, the macro arm on the left, the notch at the top right](runs/engine_floorplan.png)

![Routed partition: five register files on the left and right edges, pins on the top edge](runs/partition_final.png)

![Routed top: the SRAM arm on the left, the partitions in the bottom band, the notch at the top right](runs/engine_final.png)

The design is **not signed off**. See "Status" below.

## Targets and results

Figures are from runs of this repository; each row names its run record or
table under `runs/`. RTL freeze is at commit 1906b83 (see below). The one
RTL change since, in check-only assertions, moved both synthesised netlists:
the rebuilt partition and the top's second pass to global route carry it,
while the routed top on record (`runs/engine_route_1.rst`) and the first
partition predate it. "Estimate" marks a figure that rests on the SRAMs'
typical-only views or an abstract.

| target (the specification's) | measured | run |
|---|---|---|
| pull throughput at least 5,000 edges per kilocycle at depth 8, 4,500 at depth 4 | 5,148 at depths 4, 8, 14 and 16 | `runs/depth_sweep.csv`, bench `test=workload` |
| `UPDATE_QUEUE_DEPTH` nearest 22,000 partition cells | depth 14: 22,103 logic cells | `runs/partition_depth_synthesis.csv` |
| top about 15,000 cells (ceiling 30,000, synthesis up to 1.5 times) | 47,640 logic cells after the RTL timing changes (41,006 at freeze; commit 379cde8), over the 45,000 that sign-off allows; listed | `runs/top_timing_4.rst`, `make synth-engine` |
| conflict-free update latency at most 14 cycles | 13, checked by an RTL assertion in every bench run | bench, `doc/spec.rst` |
| bench, mutants, coverage (top) | 15 runs pass; mutants 26 of 30 (bar 26) and 17 of 20 on commit 3c5c3cf; lines 99.9%, branches 99.6% (CI run on commit 2aec247) | CI, `runs/mutants_3.rst` |
| partition mutants | 28 of 30 and 18 of 20; no survivor changes an engine output in function | `runs/mutants_3.rst` |
| partition signed off at 1 GHz | rebuilt with the test-mode read data: SIGNOFF FAIL on one endpoint, shift setup -3.2 ps at `upd_value[20]` (listed), every other check passing, hold +7.4 ps (`runs/partition_route_4.rst`); before that change, SIGNOFF PASS in func, shift and capture: setup +22.2 ps (func, slow), +0.5 ps (shift outputs), hold +9.3 ps (fast), 0 router violations; DRC (36 of 117 windows drawn) and LVS (metal traced to pins, ASAP7 has no device deck) pass | `runs/partition_route_4.rst`, `runs/partition_route_3.rst` |
| partition utilisation 53% | 56.9% at the outline's 10,050 um2 die (listed; 54.8% and 9,991 um2 before the test-mode change) | `runs/partition_route_4.rst` |
| skew within a group 80 ps | partition 75.3 ps, top 200.6 ps on the routed top on record (both final, extracted) | `make targets-partition`, `make targets-engine` |
| hold buffers under 8% of cell area | partition 5.69%, top 0% on the routed top on record (no hold repair in that pass) | `make targets-partition`, `make targets-engine` |
| SLVT at most 32% of cells | partition 6.6%, top 5.0% (final) | `make targets-partition`, `make targets-engine` |
| scan: 8 chains per level within 10% | partition 526 to 527 flops, capture with no unknown bit and no mask (`runs/partition_route_4.rst`); top segments 1,139 flops, whole chains 3,235 to 3,239; both shift and capture on the final netlists | `make scan-shift-partition`, `make scan-shift-engine` |
| four-state reset: no unknown control output | both levels pass on their synthesis of commit 379cde8 (and of 52136a6): no unknown output sample in 300 cycles, `ctl_ready` first high in cycle 128 and `edge_tready` in cycle 134 | `runs/reset_x_1.rst`, `make reset-x` |
| static IR 0.5% in the partition at 1.25 times (0.4% at the workload) | 0.18% at the workload's 43.07 mW (sign-off); at 1.25 times 0.24% VDD and 0.20% VSS (pull), 0.05% and 0.06% (shift); estimates, register files at their set power | `runs/partition_route_3.rst`, `runs/ir_125_1.rst` |
| static IR, top share 2.5% at 1.25 times (2.0% at the workload) | 1.61% at the workload's 244.8 mW, from the bumps (sign-off); at 1.25 times 1.24% VDD and 1.54% VSS (pull, 125.8 mW with the SRAMs and partitions at their set power), 0.57% and 0.35% (shift, traced scan simulation) | `runs/engine_signoff_2.rst`, `runs/ir_125_1.rst` |
| top timing at 1 GHz | placed with ideal clocks after the RTL timing changes: -84.2 ps, TNS -5,747 ps, against the gate of -30 ps (two path classes left); routed without timing repair (first pass): -907 ps setup, -177 ps hold in func at sign-off, of which the scan enable register's constraints made the worst; the same database with the corrected SDCs reads -449.4 ps and -177.2 ps (own sessions); rebuilt to global route with port buffers and hold repair, -403.8 ps and -57.2 ps, no overflow | `runs/top_timing_4.rst`, `runs/engine_signoff_2.rst`, `runs/top_constraints_1.rst`, `runs/engine_backend_2.rst` |
| sign-off in func, shift and capture | partition: SIGNOFF FAIL on one shift endpoint (-3.2 ps), listed; top: whole run on record, OPEN, every miss listed | `runs/signoff.csv`, `runs/partition_route_3.rst`, `signoff/pending` |

## Status

The design is **not signed off**. What is done and landed:

- The specification, interface and design review (`doc/`), the reference and
  queue models, the full RTL of both levels and the self-checking bench, which
  passes with coverage in CI. Its mutants meet the bar at the top (26 of 30,
  `runs/mutants_3.rst`).
- The partition from RTL to GDS: scan, clock tree, routing with no
  violation, fill, extraction, GDS and the hand-off views (abstract, Liberty
  at each corner from a session of its own). Before the test-mode read
  data its whole sign-off run gave SIGNOFF PASS in func, shift and capture
  (`runs/partition_route_3.rst`). Rebuilt with it, every sign-off check but
  one passes (one shift input misses setup by 3.2 ps), the scan shift
  simulation captures no unknown bit with no mask, and the four-state reset
  passes; utilisation is 56.9% at the outline's die (`runs/partition_route_4.rst`). The top
  on record was built and signed off against the partition before this one
  (`runs/partition_signoff_1.rst`).
- The top from its synthesised netlist to GDS: scan (eight chains of 1,139
  flops at the top and 3,235 to 3,239 in all, in the architecture's order),
  placement, the clock tree from `clock_control`'s root gates with the top's
  registers balanced to the partitions' (735 ps against 741 ps), global
  routing with no overflow, detailed routing to 4 markers, fill, extraction
  and GDS with the partitions' own GDS merged in (`runs/engine_route_1.rst`),
  and its hand-off views (abstract, and Liberty at each corner from a session
  of its own), collected with the partition's by `make views`.
  Its whole sign-off run passes lock, design, bench, coverage, mutants, size,
  equivalence, structure, placement, macros, grid, antenna, power, IR (1.61%
  at the workload against 2.0%), DRC, corners, parasitics, constraints and
  exceptions (`runs/engine_signoff_2.rst`).
- The scan shift simulation passes on both final netlists on record: every
  chain shifts exactly its counted length and the group pulses are exact
  from random starts. Those netlists predate the wrappers' test registers,
  and the simulation then masked the capture bits that macro read data
  reaches (288 in the partition, up to 8,289 at the top). The script now
  masks nothing, and an unknown capture bit fails its chain.

What is open (each miss stands in `signoff/pending` with its figure):

- Top timing. The routed top on record has no timing repair: -907 ps setup
  and -177 ps hold in func at sign-off, clock spread 200.6 ps against 80, 173
  pins over the slew limit and no port buffers. `runs/top_timing_3.rst` reads
  the miss apart: two thirds of it is the clock tree (gated and register
  branches of unequal depth, clock gates 103 to 227 ps ahead of their
  registers, the partitions' clock pins unbuffered), the rest the
  distributor's arbitration, the gather's zero-flag select and the
  egress-to-frontier distance. The constraint faults it found (the scan
  enable register timed as live in func and capture and with a wrong hold
  edge in shift, the rst_n bounds, scan_out in the flow) are corrected
  (`runs/top_constraints_1.rst`). The top rebuilt on them to global route,
  with port buffers and hold repair, reads -403.8 ps setup and -57.2 ps hold
  with 159.9 ps of register spread (`runs/engine_backend_2.rst`); it has not
  been routed or signed off. Since then the top's RTL takes its path
  classes apart one by one (gather zero flags, distributor flags and room,
  the egress-to-frontier stage, registered gate enables, a local
  `test_mode` in the SRAM wrappers, the fetch carry, a `stream_open` copy,
  `rst_n` out of the units), and a placement density of 0.75 stops the
  global placer diverging. Placed with ideal clocks the top reads -84.2 ps
  against the gate of -30 ps, with two classes left, and after the tree
  -265.6 ps with 120.9 ps of register spread, 3,681 hold buffers and the
  partition clock pins at 34.6 ps (`runs/top_timing_4.rst`). These were
  trial builds; no top database of this RTL is routed or on record.
- Top size: the RTL timing changes took the top's synthesis to 47,640
  logic cells, over the 45,000 that sign-off allows (1.5 times the 30,000
  ceiling). No function is cut to meet it.
- Top layout: two pins on the notch's vertical edge short to VSS where M6
  pins meet the ends of the core's M6 straps (4 router markers, one LVS
  short); the rst_n synchroniser's first stage sits in a scan chain. Both
  are fixed in the flow for the next pass.
- Top RTL match: 6,805 of 6,877 registers' next states differ from the RTL
  in sign-off's comparison on the top on record. Synthesis gave flops of
  register arrays and of the recoded ingress state machine the names of other
  RTL bits. The synthesis script now keeps the RTL's names, and the check
  passes on the new synthesised netlist (`runs/engine_rtl_1.rst`), but not
  yet on a laid-out top.
- Flat timing across the hierarchy fails on the databases on record: func
  -449.4 ps setup and -177.2 ps hold, shift hold -177.2 ps, with the
  corrected SDCs (it was -996 ps and -3,934 ps before them).
- The top's flow changed after its routed database (the notch's pins on M4,
  the reset synchroniser out of the chains, port buffers, hold repair, the
  corrected SDCs), and its synthesis moved with the RTL change, so the routed
  top on record and its views predate the signed-off partition. `make`
  rebuilds the top from these files; the results above name the commits
  they came from.
- The rebuilt partition misses shift setup by 3.2 ps on `upd_value[20]`,
  where func hold repair put seven buffers on a shift input with 0.4 ns of
  budget, and its utilisation (56.9%) is above 53% plus 2 points, since the
  outline goal holds the die on a grown netlist.
- Gatesim failed at both levels on RTL assertions that judged their
  power-up state before the reset had reached the unit. A reset-seen flag on
  those check-only assertions (commit d99a08b, after RTL freeze) fixed it:
  the rebuilt partition's gatesim passes, and the top's waits for its next
  sign-off run.
- IR at 1.25 times: the signed-off partition passes (0.24% and 0.20% pull
  against its 0.5% share), and the routed top on record passes (1.24% and
  1.54% against 2.5%), but the top's run read the earlier partition and the
  rebuilt top has not been through it, so the check stays listed
  (`runs/ir_125_1.rst`).
- The committed bump list (`signoff/spmv_engine.bumps.toml`) is the routed
  top's on record. The rebuilt partition is slightly smaller, so the rebuilt
  top's bumps move by 0.97 um and its grid gives 520 feed points instead of
  510; the copy is refreshed with the next top sign-off.

## RTL freeze

The RTL is frozen at commit 1906b83. Later RTL changes need a reason from a
report, a review or a failing test. Commit d99a08b adds a reset-seen flag to
the check-only assertions of step_control, sweep, update_queue and
accumulator_bank, because gatesim failed on their power-up state before the
reset arrived; it changes no logic, but the netlists moved (partition
24,826 to 24,644 cells at synthesis, top 45,673 to 45,762). At freeze:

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
| `make scan-shift-partition`, `make scan-shift-engine`, `make reset-x`, `make flat-timing`, `make ir-125`, `make targets-partition`, `make targets-engine` | our own netlist and target checks |
| `make signoff`, `make views` | the whole rebuild with sign-off and our own checks, and the hand-off views |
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
