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

**Current RTL and build.** Commits e66144f to 491e370 change the design
after run N: the ingress ends its discard state after a reset only on a
restart taken as a whole one-beat packet framed by `edge_tlast`, so that
nothing drained after a reset can end it (new bench cases in both reset
runs fail on the previous RTL); `UPDATE_QUEUE_DEPTH` defaults to 8, the
depth the specification names; the constraints bound `rst_n` to
`edge_tready`, `result_tvalid` and `fetch_arvalid` at 1,000 ps with the
400 ps input delay counted in and time its hold; and the root gate enable
copies lose their port-skew exemption. Both levels were built from an
empty build folder on this RTL for run P of `runs/top_fixes_6.rst`. The partition (`runs/partition_route_8.rst`)
gives SIGNOFF PASS (setup +6.2 ps, hold +8.5 ps) on a 74.41 x 122.04 um
outline, with its utilisation (56.4%) listed. The top on it is run R of
`runs/top_fixes_8.rst`, not a release, built from its clock tree on run Q's
placement with the scripts of this commit. Its sign-off run reads SIGNOFF
FAIL on the electrical check: 19 pins in `u_gather` reach 367.9 ps of slew
against 320 (typical), an item listed only after the run. The cause is the
global route stage's new fresh route at its end, which no repair follows;
it replaced an incremental route that stopped on congestion with the new
tree. The clock targets now pass: flip-flops that their leaf reached only
across a macro move to a clear leaf at the tree stage (worst clock pin
slew 45.1 ps against 60, typical; sign-off's clocks check passes), and the
five root gates change flavour together in the ECO (skew through the
hierarchy 88.7 ps, register spread 74.2 ps). Slack is open at the listed
raw reset gate bound (-18.2 ps, -11.9 ps in shift) and, new on run R, at
one SRAM read path (-2.3 ps) and one scan input's hold (-2.8 ps, fast). Run
Q of `runs/top_fixes_7.rst` (scripts of commit 480f5d2) had electrical and
hold passing, the clock pin slew failing at 81.6 ps and the skew through
the hierarchy at 102.0 ps. The DRC 'tool:' row, size and the views'
test-output arcs stay listed. No clean-checkout `make signoff` has been
run on this build.

![Routed top of run R: SRAM tiers at the left, top logic above the four partitions](runs/engine_final.png)

## Targets and results

Each row names the run record or table under `runs/` that it comes from.
Figures are from the release run at commit 26b338a (`runs/release_1_0.rst`)
unless a row names the partition's build A at depth 8
(`runs/partition_route_8.rst`), the top's run R (`runs/top_fixes_8.rst`),
the current build and not a release, or run Q (`runs/top_fixes_7.rst`), the
previous top. The picture above is run R's. `runs/signoff.csv` holds
sign-off's latest records: the partition of build A and the top of run R.

| target (the specification's) | measured | run |
|---|---|---|
| pull throughput at least 5,000 edges per kilocycle at depth 8 | 5,148 (depths 4 to 16) | `runs/depth_sweep.csv`, bench `test=workload` |
| conflict-free update latency at most 14 cycles | 13, an RTL assertion in every bench run | bench |
| partition about 22,000 cells | 19,614 logic cells (21,663 cells) at depth 8; release 22,582 at depth 14 | `runs/partition_route_8.rst`, `runs/release_1_0.rst` |
| top about 15,000 cells (sign-off allows 45,000) | 48,379 logic cells (release), 48,527 (runs P and Q), listed | `runs/release_1_0.rst`, `runs/top_fixes_7.rst` |
| bench, mutants, coverage | 15 runs pass; top mutants 27 of 30 (bar 26) and 18 of 20 in the control draw, partition 28 of 30; top lines 99.9%, branches 99.7% | CI, `runs/mutants_4.rst` |
| partition at 1 GHz in func, shift and capture | SIGNOFF PASS at depth 8: setup +6.2 ps, hold +8.5 ps (fast); release: also under the release bars, setup +2.9 ps, hold +10.8 ps | `runs/partition_route_8.rst`, `runs/release_1_0.rst` |
| top at 1 GHz in func, shift and capture | release: SIGNOFF FAIL, setup -5.7 ps (func and capture, SS), shift hold -1.1 ps (FF); run R: SIGNOFF FAIL (slew 367.9 ps against 320 at 19 pins, listed after the run), setup -18.2 ps in func and capture and -11.9 ps in shift at `rst_n` to `fetch_arvalid`, setup -2.3 ps at one SRAM read path, hold -2.8 ps (FF) at one scan input, DRC tool row and size listed; run Q: electrical and hold passed, clock pin slew 81.6 ps failed | `runs/release_1_0.rst`, `runs/top_fixes_8.rst`, `runs/top_fixes_7.rst` |
| partition utilisation 53% plus or minus 2 | 56.4% on the 9,081 um2 die of build A, listed (52.4% on build B, whose wider top failed placement) | `runs/partition_route_8.rst` |
| register spread within a group 80 ps | partition 71.0 ps (build A); top 109.1 ps (release), 74.2 ps (run R) | `make targets-partition`, `make targets-engine` (`runs/partition_route_8.rst`, `runs/release_1_0.rst`, `runs/top_fixes_8.rst`) |
| skew through the hierarchy 100 ps | 147.0 ps (release), 88.7 ps (run R) in func and capture | `make targets-engine` (`runs/release_1_0.rst`, `runs/top_fixes_8.rst`) |
| hold buffers under 8% of cell area | partition 5.56% (build A); top 4.91% (release, 6,105 buffers), 2.90% (run R, 3,516) | `runs/partition_route_8.rst`, `runs/release_1_0.rst`, `runs/top_fixes_8.rst` |
| SLVT at most 32% of cells | partition 8.0% (build A); top 3.2% (release), 3.5% (run R) | `runs/partition_route_8.rst`, `runs/release_1_0.rst`, `runs/top_fixes_8.rst` |
| scan: 8 chains per level within 10%, no unknown capture bit | partition 444 to 445 flops a chain, no unknown capture bit (build A); top segments of 1,239 to 1,240 flops, all 8 chains of 3,015 to 3,020 flops shift, every start passes and no unknown capture bit (run R) | `make scan-shift-partition`, `make scan-activity-engine` (`runs/partition_route_8.rst`, `runs/top_fixes_8.rst`) |
| four-state reset: no unknown control output | both levels pass (release, and on the current RTL's synthesis) | `make reset-x` (`runs/release_1_0.rst`, `runs/top_fixes_8.rst`) |
| static IR 0.5% in the partition, 2.5% top share, at 1.25 times | release: partition 0.275% (pull), 0.045% (shift); top 1.463% (pull), 0.749% (shift); run R: partition 0.243% (pull), 0.055% (shift); top 1.730% (pull), 0.516% (shift) | `make ir-125` (`runs/release_1_0.rst`, `runs/top_fixes_8.rst`) |
| flat timing across both levels | release: func -35.1 ps, capture -46.1 ps (slow), hold -1.3 ps (fast); run R: setup -17.7 ps (func and capture) and -11.9 ps (shift) at `rst_n` to `fetch_arvalid`, hold -2.8 ps (fast) at one scan input, listed | `make flat-timing` (`runs/release_1_0.rst`, `runs/top_fixes_8.rst`) |

## What is closed and what is open

Closed: the specification, interface and design review (`doc/`), the
integration notes (`doc/integration.rst`), the reference and queue models,
the RTL of both levels and the self-checking bench with coverage and
mutants in CI; the partition from RTL to GDS and its hand-off views, with
a read-back check of the views (`make views-check-partition`).

Open, each with its figure in `signoff/pending` (run R unless named):

- Slack: the raw reset gate's bound misses by 18.2 ps at `fetch_arvalid`
  (func and capture, 11.9 ps in shift), because the bound counts from the
  clock's mean arrival and the input delay from the register that
  sign-off's helper picks. On run R one SRAM read path misses setup by
  2.3 ps and one scan input misses hold by 2.8 ps (fast): the global route
  stage now ends with a fresh route that no repair follows. Flat timing
  reads the same paths.
- Electrical: 19 pins in `u_gather` reach 367.9 ps of slew against 320
  (typical), from the same fresh route; run Q passed. Listed after run R's
  sign-off had started, so that run reads SIGNOFF FAIL.
- No clean-checkout `make signoff` has been run on the current scripts:
  run R reuses the partition's build A and run Q's synthesis and placement,
  and was started again three times at the tree and global route stages
  (`runs/top_fixes_8.rst`).
- Top hand-off views: 54 clock-to-output arcs of the test outputs, whose
  buffers drive 125 um of wire that `write_timing_model` does not model
  under load (`views_engine`, `runs/top_fixes_2.rst`; 103 items pass on
  run R).
- DRC: a 'tool:' row; sign-off draws the partitions' register files empty
  at the top, and `make nested-drc-engine` stands in.
- Top size: 48,527 logic cells against the 45,000 that sign-off allows. No
  function is cut to meet it.
- Partition utilisation: 56.4% on build A of `runs/partition_route_8.rst`.
  The floorplan script's 5% growth allowance is below the 14.5% that the
  block grows; an outline derived with 15% gives 52.4% but makes the top
  wide enough that its placement splits the egress (-599 ps).
- ECOs on the routed databases are threshold swaps only (flow/eco.tcl),
  because the installed router has not yet taken a routed database back
  incrementally here (`runs/partition_route_5.rst`). No ECO script of an
  earlier layout is out of use: both levels run their ECO stage in make.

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
shift check failed from starts inside test mode (`runs/top_fixes_4.rst`).
Commit e66144f makes the ingress recognise a restart only as a whole
one-beat packet framed by `edge_tlast`, because drained payload or fetch
data could end the discard state (design review P3), and commit e27de89
sets `UPDATE_QUEUE_DEPTH` to 8, the depth of the specification's pull-rate
requirement, in place of 14. At freeze:

| level | cells at synthesis | logic cells | cell area at synthesis | final cells | final cell area | macros | die |
|---|---|---|---|---|---|---|---|
| `spmv_partition` | 24,826 | 22,103 | 3,224 um2 | 25,814 placed | 3,748 um2 | 5, 1,358 um2 | 82.35 x 122.04 um, 10,050 um2 |
| `spmv_engine` (own logic) | 45,673 | 41,006 | 5,903 um2 | 48,765 placed | 7,259 um2 | 12, 7,745 um2 | L of 76,008 um2 in 361.64 x 280.26 um |

The freeze's partition die (10,050 um2) stands as a goal of at most that
area on `die_area_um2` in `signoff/spmv_partition.limits.toml`; at depth 8
the partition is 74.41 x 122.04 um (9,081.2 um2).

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
