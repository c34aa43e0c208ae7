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

The design is **not signed off**. See "Status" below.

## Targets and results

Figures are from runs of this repository; each row names its run record or
table under `runs/`. RTL freeze is at commit 1906b83 (see below); the
partition's layout was built from the same partition RTL, and the top's from
the same top netlist. "Estimate" marks a figure that rests on the SRAMs'
typical-only views or an abstract.

| target (the specification's) | measured | run |
|---|---|---|
| pull throughput at least 5,000 edges per kilocycle at depth 8, 4,500 at depth 4 | 5,148 at depths 4, 8, 14 and 16 | `runs/depth_sweep.csv`, bench `test=workload` |
| `UPDATE_QUEUE_DEPTH` nearest 22,000 partition cells | depth 14: 22,103 logic cells | `runs/partition_depth_synthesis.csv` |
| top about 15,000 cells (ceiling 30,000, synthesis up to 1.5 times) | 41,006 logic cells, 45,673 cells, 5,903 um2 | `make synth-engine` |
| conflict-free update latency at most 14 cycles | 13, checked by an RTL assertion in every bench run | bench, `doc/spec.rst` |
| bench, mutants, coverage (top) | 11 runs pass; mutants 29 of 30 and 16 of 20; lines 99.8%, branches 99.6% | CI |
| partition mutants | 29 of 30 and 18 of 20; the three survivors change no engine output | `runs/mutants_2.rst` |
| partition routed at 1 GHz | setup +11.2 ps (slow), hold -1.3 ps (fast, one input), 0 router violations; sign-off DRC (36 of 117 windows drawn) and LVS (metal traced to pins, ASAP7 has no device deck) pass | `runs/partition_signoff_1.rst` |
| partition utilisation 53% | 53.5%, die 10,050 um2 | `runs/partition_signoff_1.rst` |
| skew within a group 80 ps | partition 70.4 ps (final, extracted); top 197.9 ps at global route | `make targets-partition`, `runs/engine_backend_1.rst` |
| hold buffers under 8% of cell area | partition 3.0% | `make targets-partition` |
| SLVT at most 32% of cells | partition 6.6% (final) | `make targets-partition` |
| scan: 8 chains per level within 10% | partition 524 to 525 flops; top segments 1,139 flops, whole chains 3,235 to 3,240 | `scripts/scan_shift.py`, `runs/engine_backend_1.rst` |
| four-state reset: no unknown control output | both levels pass (eight-cycle power-up reset) | `runs/reset_x_1.rst` |
| static IR 0.5% in the partition at 1.25 times (0.4% at the workload) | 0.70% VDD, 0.73% VSS at the workload's 42.95 mW (estimate: register files at their set power) | `runs/partition_signoff_1.rst` |
| static IR, top share 2.5% at 1.25 times | grid-only estimate 1.14% VDD, 1.25% VSS | `runs/engine_floorplan_2.rst` |
| top timing at 1 GHz | -408 ps setup, -138 ps hold at global route, no timing repair (first pass); detailed route stopped with 1,336 violations | `runs/engine_backend_1.rst` |
| sign-off in func, shift and capture | partition: whole run on record, OPEN (24 checks pass, the rest listed); top: not yet on record | `runs/signoff.csv`, `signoff/pending` |

## Status

The design is **not signed off**. What is done and landed:

- The specification, interface and design review (`doc/`), the reference and
  queue models, the full RTL of both levels and the self-checking bench, which
  passes with mutants and coverage in CI.
- The partition from RTL to GDS: scan, clock tree, routing with no violation,
  fill, extraction, GDS and the hand-off views (abstract, Liberty at each
  corner from a session of its own). Its whole sign-off run passes lock,
  design, bench, coverage, mutants, size, equivalence, RTL match, structure,
  crossings, placement, macros, grid, routing, antenna, DRC, LVS, corners,
  parasitics, clocks, SDC, constraints, exceptions and power.
- The top through scan (eight chains of 1,139 flops at the top and 3,235 to
  3,239 in all, in the architecture's order), placement, the clock tree from
  `clock_control`'s root gates with the top's registers balanced to the
  partitions' (735 ps against 741 ps) and global routing with no overflow.
  The top-level scan shift simulation shows exactly one pulse per group per
  frame from ten random starts.

What is open (each miss stands in `signoff/pending` with its figure):

- Partition: hold misses by 1.3 ps at one input; in shift, 31 outputs miss
  their port budget by up to 75 ps; four inputs have no port buffer; the
  static IR drop is 0.70% against 0.4%; the capture cycle takes unknown values
  from the register files' read data into four chains; gatesim fails from the
  all-ones start because an RTL assertion in `step_control` judges its
  power-up state before the reset has reached the unit (the fix, a reset-seen
  flag on the check, changes the top's synthesis and waits for the next top
  run).
- Top: the clock tree is the main problem. The top's registers sit 735 ps
  from the clock port, twice the partition's insertion, their spread is
  about 200 ps against 80, and clock gates near the root see their clock
  350 ps before the registers that compute their enable (-408 ps setup,
  -138 ps hold at global route). This first pass routes the top without
  timing repair to put a whole sign-off run on record; the tree needs to be
  rebuilt (gates cloned towards their registers, the tree builder's latency
  balancing held in check) before timing can close.
- Top: the first detailed route was stopped in its fourth pass with 1,336
  violations left (17,297, 2,067, 1,336), so the top has no routed
  database, GDS, whole sign-off run, flat timing, IR at 1.25 times or
  hand-off views yet (`runs/engine_backend_1.rst`). `make views` and
  `make signoff` therefore still fail on the top.
- Capture in scan takes unknown values from SRAM and register-file read data
  (six of eight whole chains), which a test-mode hold of the read data would
  remove.

## RTL freeze

The RTL is frozen at commit 1906b83. Later RTL changes need a reason from a
report, a review or a failing test. At freeze:

| level | cells at synthesis | logic cells | cell area at synthesis | final cells | final cell area | macros | die |
|---|---|---|---|---|---|---|---|
| `spmv_partition` | 24,826 | 22,103 | 3,224 um2 | 25,814 placed | 3,748 um2 | 5, 1,358 um2 | 82.35 x 122.04 um, 10,050 um2 |
| `spmv_engine` (own logic) | 45,673 | 41,006 | 5,903 um2 | not final yet | not final yet | 12, 7,745 um2 | L of 76,008 um2 in 361.64 x 280.26 um |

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
