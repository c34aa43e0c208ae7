Top rebuilt with the scan input hold, slew margin and SRAM attach fixes
=======================================================================

The first top routed by make (runs/top_eco_1.rst) missed shift hold by
292.4 ps at partition 3's scan inputs, left 63 pins over the slew limit at
the slow corner and spread its registers over 89.4 ps. This build of the
top, against the partition of runs/partition_route_6.rst, carries these
changes (commit 008896a):

- The flow SDC times the scan inputs' hold from partition 3's clock pin, as
  the shift mode times them from partition 3's group clock, instead of
  leaving them to a false path. The flow's hold repair then sees them.
- ``repair_design`` at global route keeps 20% of the slew limit and 10% of
  the load limit in reserve.
- The SRAM clock attach keeps the tried candidate with the least timing
  error plus 2 ps a um of distance (run J of runs/top_repair_1.rst).
- The RTL of commit 5224e75: ``clock_control`` holds every root gate closed
  while the scan enable register reads 1 outside test mode, and the
  partition's control checks arm after two reset edges.

Runs, in the main build on a new machine:

- ``make global-route-engine`` (eight threads, twelve at global route), then
  ``make -j 6 mode-timing-engine STAGE=global_route``, one mode and one
  corner a session on the global-route database.
- ``make route-engine`` (twelve threads, 1 h 11 min, against 2 h 51 min for
  the top of runs/top_eco_1.rst), then ``make gds-engine`` (ECO, finish and
  stream out) and ``signoff run signoff/spmv_engine.toml -j 10 --record``.
- Run A, beside it: the same placement taken through the tree and global
  route in a scratch copy of the flow, with the SRAM attach of the top on
  record (least error, 1 ps a um) and the flow SDC's scan input hold
  counted from partition 3's root gate output.
- Run C, last: this build's tree database through global route in a
  scratch copy of the flow at commit 2009796 (flow SDC counting the scan
  inputs from the root gate output) with one more slew repair after the
  last incremental route, then the mode timing one corner a session.
- Run B, later: the same placement through the tree in a scratch copy of
  the flow at commit 4576753, with three of ``clock_control``'s ungated
  registers moved onto the root gates' clock net (see Causes left).

Placement and tree
------------------

Synthesis of the top gives 53,876 cells, 48,379 of them logic cells, and
9,934 flops (48,358 logic cells before the ``clock_control`` change).


.. code-block:: text

   worst slack max -43.0                                   (placement, ideal clocks)
   [INFO RSZ-0032] Inserted 2234 hold buffers.
   STAGE cts setup wns slow -15.7 ps
   STAGE cts hold wns fast 7.5 ps
   STAGE cts register clock slow 822.8 to 862.3 ps, spread 39.5 ps
   CLOCK partition clock pins: u_part0 442.8, u_part1 442.5, u_part2 420.0, u_part3 420.8 ps

Most SRAMs hang on leaf nets that reach them later than the registers'
mean (up to 107 ps late at placement estimates, against an aim of 50 ps
ahead), because the distance now counts in the choice and no nearby tree
net reaches them early.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - run A
   * - first route, setup (ps)
     - -219.2
     - -247.6
   * - first route, hold, fast (ps)
     - -36.8
     - -39.1
   * - first route, register spread (ps)
     - 106.6
     - 139.8
   * - after two repair rounds, setup (ps)
     - -30.6
     - -18.5
   * - after two repair rounds, hold, fast (ps)
     - +6.4
     - +10.0
   * - after two repair rounds, register spread (ps)
     - 100.4
     - 131.6
   * - shift hold at partition 3's scan inputs, fast, one corner (ps)
     - -60.0
     - +10.0
   * - shift hold at partition 3's scan inputs, slow, one corner (ps)
     - -29.3
     - +25.1

Counting the distance keeps the register spread 30 ps narrower through
global route, so the attach rule stays. Partition 3's clock pin is not the
shift mode's reference: the input delay of a group clock with no register
at the top counts from the clock's source, the root gate's output, which
the fast corner reaches 126 ps before the pin (147.5 against 273.5 ps).
Counted from there, the flow's hold repair closes the scan inputs, so the
flow SDC now uses the gate output.

The mode timing of this build at global route, one corner a session:

.. code-block:: text

   MODE global_route func slow setup -9.0 ps (1 endpoints) hold 28.3 ps (0 endpoints)
   MODE global_route func fast setup 224.5 ps (0 endpoints) hold 10.0 ps (0 endpoints)
   MODE global_route capture slow setup -16.8 ps (2 endpoints) hold 28.3 ps (0 endpoints)
   MODE global_route capture fast setup 224.5 ps (0 endpoints) hold 10.0 ps (0 endpoints)
   MODE global_route shift slow setup -91.7 ps (4 endpoints) hold -29.3 ps (8 endpoints)
   MODE global_route shift fast setup 147.5 ps (0 endpoints) hold -60.0 ps (8 endpoints)

The capture and shift setup misses start at ``clock_control``'s own
registers on the ungated clock (the phase counter and the scan enable
register), which the tree balances with the top's registers at about
860 ps, while the root gates whose enables they drive see the clock at
about 100 ps. In shift, ``rst_n`` also counts from those registers'
arrival, which is later than the top group's.

Detailed route and ECO
----------------------

.. code-block:: text

   [INFO DRT-0267] cpu time = 11:19:14, elapsed time = 01:10:39, memory = 23624.52 (MB), peak = 29788.63 (MB)
   ROUTE detailed route violations 0
   ECO flow before: setup -92.5 ps slow, hold -15.3 ps fast, 37 slew violations
   ECO flow after slew repair: setup -51.0 ps slow, hold -15.3 ps fast, 37 slew violations
   ECO capture before: setup -7.4 ps slow, hold -0.3 ps fast, 37 slew violations
   ECO clock after slew repair: worst clock pin slew 60.1 ps typical
   ECO shift after slew repair: setup -31.9 ps slow, hold -86.9 ps fast, 37 slew violations
   STAGE final register clock slow 731.8 to 844.3 ps, spread 112.4 ps

The flow SDC's worst paths after the ECO are the hops from partition 0's
scan outputs into the top's SI pins (-51.0 ps), which func and capture hold
by case analysis and shift times against the group clocks. The shift hold
figure of the ECO is read with both corners loaded.

Sign-off
--------

``signoff run signoff/spmv_engine.toml -j 10 --record`` on the final
database (25 min):

.. code-block:: text

   OPEN  gatesim      23 of 24 items passed, 424 s
           fail final/test=test_mode: fails from seed1, seed2, seed3, ones: %Error: sweep.sv:374: Assertion failed in spmv_tb.dut.u_u_part0.u_sweep
   OPEN  electrical
           fail slew/func/SS: 37 pins over; worst u_gather/_26435_/A1 0.3613 ns (at most 0.32)
   OPEN  slack
           fail setup/func/SS: -0.008804 ns (at least 0), edge_tdata[135] to u_ingress/record_edge[2]$_DFFE_PP_/D; 6 of 21193 endpoints miss
           fail setup/shift/SS: -0.00737 ns (at least 0), u_clock_control/scan_enable_q$_SDFFE_PN0P_/QN to u_clock_control/u_top_gate/u_icg/ENA
           fail hold/shift/SS: -0.09014 ns (at least 0), scan_in[2] to u_part3/scan_in[2]; 8 of 31336 endpoints miss
           fail hold/shift/FF: -0.086858 ns (at least 0), scan_in[2] to u_part3/scan_in[2]; 8 of 31336 endpoints miss
           fail setup/capture/SS: -0.008804 ns (at least 0), edge_tdata[135] to u_ingress/record_edge[2]$_DFFE_PP_/D; 7 of 21199 endpoints miss
   OPEN  clocks
           fail port_skew/func/SS/clk: 0.08491 ns (at most 0.05), u_clock_control/scan_frame$_SDFFE_PN0P_/CLK at 0.7978, mean 0.7128
           fail slew/func/TT: 60.095 ps (at most 60), u_gather/data_word[5][55]$_DFF_P_/CLK; 3 of 9942 pins over
   OPEN  drc          3 of 4 items passed, 1494 s
           fail rule/M4.W.3: 1180 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   FAIL  levels       0 of 1 items passed, 0 s
           fail spmv_partition: build/signoff/spmv_partition/report.json says PASS, but changed since: rtl/spmv_partition.sv, ...
   SIGNOFF FAIL spmv_engine (not signed off): 23 passed; failed: levels; open: gatesim, size, drc, slack, clocks, electrical

The levels failure came from a trial change to the partition's check RTL
made while the run was going (below). With the RTL back at commit 008896a,
``signoff run --only levels`` passes, so the verdict of this database is
SIGNOFF OPEN with the open items above. Every other check passes, among
them equivalence, the RTL comparison, crossings, routing, LVS, IR, power and
mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/top_eco_1.rst
     - this build
   * - shift hold at partition 3's scan inputs, SS (ps)
     - -292.4
     - -90.1
   * - func setup, SS (ps)
     - -18.0, then passing with partition 0's scan outputs held
     - -8.8 (6 endpoints)
   * - shift setup, SS (ps)
     - passes
     - -7.4 (1 endpoint)
   * - pins over the slew limit, SS
     - 63
     - 37
   * - clock pin slew, TT (ps)
     - 60.6 (6 pins)
     - 60.1 (3 pins)
   * - M4.W.3 markers, all on register-file supply bars
     - 1,330
     - 1,180 (``make nested-drc-engine`` passes)
   * - register spread, slow, final SPEF (ps)
     - 89.4
     - 112.4
   * - skew through the hierarchy, capture (ps)
     - 113.3
     - 150.1
   * - hold buffers, share of cell area
     - 5.05% at global route
     - 3.73% (4,582 buffers)
   * - detailed route
     - 2 h 51 min
     - 1 h 11 min

Causes left
-----------

- Shift hold at the scan inputs: the flow SDC counted their hold from
  partition 3's clock pin, which is not the shift mode's reference (see
  Global route). Run A shows the gate output closing them at global route.
- Shift setup and the port skew: ``clock_control``'s registers on the
  ungated clock (phase counter, scan enable register, withheld-frame flag,
  ``scan_frame``) are balanced by the tree with the top's registers, about
  860 ps from the port, while the five root gates whose enables they drive
  see the clock at about 100 ps. Run B, a scratch tree stage on the same
  placement, moved the phase counter, the withheld-frame flag and the scan
  enable register onto the root gates' own clock net after the tree
  (``clknet_1_1__leaf_clk``, 177 ps). Setup at the tree went from -15.7 to
  -12.6 ps, but hold repair found 10,691 endpoints and stopped:

  .. code-block:: text

     [INFO RSZ-0046] Found 10691 endpoints with hold violations.
     [WARNING RSZ-0064] Unable to repair all hold checks within margin.
     STAGE cts hold wns fast -280.9 ps

  The scan enable register drives every SE pin under a multicycle whose
  hold stays on the launch edge, so launched 680 ps early it misses hold at
  all of them, and ``scan_frame`` (phase counter into the frame marker)
  misses by 280.9 ps. Run B was stopped at the tree. The gate enables need
  registers of their own on the early clock, apart from the scan enable that
  the chains see, which is an RTL change of ``clock_control`` for the next
  build.
- Func and capture setup: the edge stream's input path from
  ``edge_tdata[135]`` into ``u_ingress/record_edge`` misses by 8.8 ps
  inside the 600 ps that the port's 400 ps input delay leaves.
- Slew: two ``u_gather`` nets lengthened by the last incremental route after
  the slew repair. The repair runs before that route, so a last
  ``repair_design`` after it, or a post-route ECO that can add buffers, is
  needed.
- Register spread and hierarchy skew: the spread grows from 39.5 ps at the
  tree to 100.4 ps at global route and 112.4 ps routed, with the worst clock
  wire on ``clknet_4_3__leaf_top_clk_regs`` (112 um box, 33.7 ps). The
  hierarchy skew follows the spread of the top's registers.

Gate-level test mode
--------------------

``test=test_mode`` fails in the gate-level run from every start on
partition 0's sweep check (a start while the sweep is busy). The checks now
arm only after two reset edges and disarm at a shift pulse, but in capture
the scan-loaded reset copy of the top holds the partition's ``rst_n`` low
for a whole frame of five edges, which arms them, and the scan-loaded top
registers then drive the partition against its protocol. A trial that
disarms the checks while ``test_mode`` is high, run with
``signoff run --only gatesim`` on the same final netlist, moved the failure
to ``accumulator_bank.sv:227`` in partition 1 after test mode ends:

.. code-block:: text

   OPEN  gatesim      23 of 24 items passed, 276 s
           fail final/test=test_mode: fails from seed1, seed2, seed3, ones: %Error: accumulator_bank.sv:227: Assertion failed in spmv_tb.dut.u_u_part1.g_bank[1].u_bank

The trial is not kept, because it does not settle the checks' arming after
a test, and it would have changed the partition's RTL after its sign-off.

Own checks on this pair of final databases
-------------------------------------------

.. code-block:: text

   scan_shift chain 0: PASS 3319 flops (4 x 520 in the partitions, 1239 at the top), inverted 1: every bit at scan_out after exactly the chain length, capture unloaded with every bit equal in the 4 random starts
   scan_shift structure top: every one of 9912 scan flops is on exactly one chain
   scan_shift balance: PASS chains 3319 to 3323 flops, longest 0.1% over shortest (limit 10%)
   scan_shift capture: PASS 0 unknown capture bits in the unload (chains 0 to 7: 0, 0, 0, 0, 0, 0, 0, 0)
   scan_shift engine: PASS
   reset_x engine: edge_tready first high in cycle 134 after release
   reset_x spmv_engine: PASS (build/flow/spmv_engine/synth.v, build/flow/spmv_partition/synth.v)
   FLAT func slow setup -41.5 ps tns -309.3 ps hold 4.9 ps FAIL
   FLAT func fast setup 204.2 ps tns 0.0 ps hold -1.8 ps FAIL
   FLAT shift slow setup -7.4 ps tns -7.4 ps hold 22.6 ps FAIL
   FLAT shift fast setup 161.8 ps tns 0.0 ps hold 3.8 ps PASS
   FLAT capture slow setup -52.2 ps tns -451.9 ps hold 4.9 ps FAIL
   FLAT capture fast setup 201.3 ps tns 0.0 ps hold -1.8 ps FAIL
   FAIL skew within the stagger group: 112.4 ps over 9942 register clock pins, limit 80 ps
   FAIL skew through the hierarchy in func: 150.1 ps, limit 100 ps
   FAIL skew through the hierarchy in capture: 150.1 ps, limit 100 ps
   PASS SLVT share 3.1% of 64453 cells, limit 32%
   PASS hold-buffer area 3.73% of cell area, limit under 8% (4582 buffers named hold<n> by hold repair)
   PASS chain balance 0.0%, limit 10% (8 chains of 1239 to 1239 flops)
   NESTED 1180 M4.W.3 markers, 1556 supply bars of 2 macro masters, 1180 markers on the bars of 6 macros
   NESTED PASS

The scan shift simulation runs every chain of both final netlists with the
staggered group clocks from twelve start states of the phase counter, scan
enable and synchroniser. Flat timing now measures func, with the test mode
copy left free so that the root gates pass a clock. In flat timing the shift
hold at partition 3's scan inputs reads +3.8 ps at the fast corner, against
-86.9 ps in sign-off, which reads the partition's timing view. Flat timing
counts the input ports from the mean clock arrival over both levels'
registers, so its input paths read later than sign-off's.

``make ir-125`` on the same pair gives, at 1.25 times:

.. code-block:: text

   PASS spmv_partition pull VDD: worst static drop 1.73 mV, 0.275% of 0.63 V against the share of 0.5% at 1.25 times, 19.71 mW, fed from u_part0
   PASS spmv_partition shift VDD: worst static drop 0.28 mV, 0.045% of 0.63 V against the share of 0.5% at 1.25 times, 6.07 mW, fed from u_part0
   PASS spmv_engine pull VDD: worst static drop 9.17 mV, 1.456% of 0.63 V against the share of 2.5% at 1.25 times, 133.77 mW, fed from bumps
   PASS spmv_engine pull VSS: worst static drop 7.47 mV, 1.186% of 0.63 V against the share of 2.5% at 1.25 times, 133.77 mW, fed from bumps
   FAIL spmv_engine shift VDD: not measured, no scan shift VCD of spmv_engine: run the scan shift simulation first (build/ownchecks/scan_shift/engine/shift.vcd)

The top's shift activity comes from ``make scan-activity-engine``, a traced
build, which had not finished then. Once it had (25 min), the check ran
again on the same pair and passed every case:

.. code-block:: text

   PASS spmv_engine shift VDD: worst static drop 4.69 mV, 0.744% of 0.63 V against the share of 2.5% at 1.25 times, 41.47 mW, fed from bumps
   PASS spmv_engine shift VSS: worst static drop 2.32 mV, 0.368% of 0.63 V against the share of 2.5% at 1.25 times, 41.47 mW, fed from bumps
   IR 1.25 PASS, see build/ownchecks/ir_125/report.txt

The partition's first
shift case stopped in the power tool's VCD reader (``ir_power.tcl, 94
stoll``): this machine's Verilator (5.046) writes the bench's real-valued
period into the trace, so scripts/scan_shift.py now builds traced runs with
``--no-trace-params``, and the partition's shift case then passes.

Hand-off views
--------------

The top's views were built from the final database by
``make views-check-engine``, with ``-o`` on the final database, DEF, SPEF
and GDS of both levels, so that make took them as they stand (the flow SDC
had changed after the build, which would otherwise restart the top's back
end). ``build/views/spmv_engine`` then holds the merged GDS, the abstract,
the netlists with and without supplies, the timing views and SPEF of each
corner and the SDC of each mode. The read-back check fails:

.. code-block:: text

   FAIL liberty slow output scan_frame clock to rise: view 1000.49 ps, layout 1014.42 ps
   FAIL liberty slow output scan_out[0] clock to rise: view 1542.50 ps, layout 1555.44 ps
   FAIL liberty fast output scan_frame clock to rise: view 521.12 ps, layout 541.79 ps
   views_check spmv_engine: 100 passed, 54 failed

Every failure is a clock-to-output arc of ``scan_frame`` or ``scan_out``,
at each corner, with the view 7 to 21 ps earlier than the block's own
timing. Both ports are driven from ``clock_control``'s registers on the
ungated clock (``scan_frame`` itself, and the scan enable register that
gates ``scan_out``); every other port's arcs, the abstract's pins and its
obstructions pass. The cause is not traced yet.

Run C: last slew repair at global route
---------------------------------------

flow/global_route.tcl now repairs slew and load once more on the routed
estimate after the last incremental route, and reroutes the nets that
changed. On this build's tree database, with the flow SDC of commit
2009796:

.. code-block:: text

   [INFO RSZ-0034] Found 8 slew violations.
   STAGE global_route setup wns slow -21.3 ps
   STAGE global_route hold wns fast -0.6 ps
   STAGE global_route register clock slow 762.7 to 861.7 ps, spread 99.0 ps
   MODE global_route func slow setup -21.3 ps (13 endpoints) hold 8.8 ps (0 endpoints)
   MODE global_route func fast setup 220.8 ps (0 endpoints) hold -0.6 ps (1 endpoints)
   MODE global_route shift slow setup -99.7 ps (4 endpoints) hold 8.8 ps (0 endpoints)
   MODE global_route shift fast setup 150.6 ps (0 endpoints) hold -0.6 ps (1 endpoints)

.. list-table::
   :header-rows: 1

   * - figure at global route, one corner a session
     - this build
     - run C
   * - pins over the slew limit, func, slow
     - 37
     - 0
   * - shift hold at partition 3's scan inputs, fast (ps)
     - -60.0
     - passes (worst shift hold -0.6 ps, ``u_ingress/edge_base[1]`` into
       ``u_fetch/pull_address[1]``)
   * - func setup, slow (ps)
     - -9.0
     - -21.3 (an SRAM read into ``u_gather/lane_zero[0]``)
   * - shift setup, slow (ps)
     - -91.7
     - -99.7 (``rst_n`` into ``u_ingress/edge_ready``)

Run C was not routed. The shift setup miss of ``rst_n`` is the class of
``clock_control``'s late registers above, since ``rst_n`` counts from them
in shift.
