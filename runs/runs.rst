Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner, hold is the worst hold slack at the fast corner, area is cell area
without macros unless the row says otherwise. Empty cells were not measured.

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - partition_place_1
     - partition, 504d4a2 (depth 8)
     - detailed placement
     - -23.8
     - -463
     - 
     - 
     - 
     - 2,731 um2 at synthesis, 51.7%
   * - partition_place_2
     - partition, 26e1174 (depth 14)
     - detailed placement
     - -27.2
     - -284
     - 
     - 
     - 
     - 4,934 um2 with macros, 51%
   * - partition_backend_1
     - partition, 26e1174
     - detailed route, stopped at iteration 3
     - -17.7 (global route)
     - -36.8
     - +6.3
     - 0
     - 664 router violations
     - 5,158 um2 with macros, 54%
   * - engine_floorplan_1
     - top, 26e1174
     - floorplan, grid, early global placement
     - -2,003
     - -2,661,000
     - 
     - 
     - 
     - L of 68,579 um2
   * - top_timing_1
     - top, synthesis only
     - synthesis
     - -974 to -116
     - -381,300 to -8,262
     - 
     - 
     - 
     - 5,628 to 5,668 um2
   * - top_timing_2
     - top, synthesis only
     - synthesis
     - -116 to -30
     - -8,262 to -62
     - 
     - 
     - 
     - 5,668 to 5,910 um2
   * - partition_route_1
     - partition, 9d347b7 database, commits a9e041d to 1906b83
     - detailed route, finish, GDS, views
     - +22.2 (flow), +11.2 (sign-off)
     - 0
     - +4.1 (flow), -1.3 (sign-off)
     - 0
     - 0 router violations
     - 3,748 um2, 53.5%
   * - partition_signoff_1
     - partition, 96240a5
     - whole sign-off run, OPEN
     - +11.2 func, -74.8 shift
     - 
     - -1.3
     - 
     - DRC pass (36 of 117 windows)
     - die 10,050 um2
   * - engine_backend_1
     - top, b24f96c
     - detailed route stopped in pass 4
     - -408.1 (global route)
     - -431,610
     - -137.7
     - 0
     - 17,297, 2,067, 1,336 router violations
     - 48.7% of the free area placed
   * - engine_route_1
     - top, fe91c6a (route), 968a8d2 (finish)
     - GDS
     - -449.4
     - -468,020
     - -144.7
     - 0
     - 4 router violations (M6 pins against VSS strap ends)
     - 7,259 um2 own cells, 55,322 um2 with macros and partitions
   * - partition_fixes_1
     - partition, 1a14652
     - global route (twice), detailed route stopped in its first pass
     - -1.9 (global route)
     - -2.4
     - +10.4
     - 0
     - 
     - 5,241 um2 with macros, 55%
   * - top_constraints_1
     - top, cef09e3 (constraints) on engine_route_1's database
     - timing of the routed top, own sessions
     - -449.4 func
     - -466,176
     - -144.7 func, -158.1 shift
     - 
     - 
     - 
   * - partition_route_2
     - partition, d99a08b
     - GDS, whole sign-off run (FAIL on two stale rows, OPEN on slack and slew)
     - -6.9
     - -38.6
     - +10.6
     - 0
     - 0 router violations, DRC pass (36 of 117 windows)
     - 3,810 um2, 54.5%
   * - engine_backend_2
     - top, 45cb3da
     - global route
     - -403.8
     - -297,757
     - -57.2
     - 0
     - 
     - 56% with macros and partitions
   * - top_tree_1
     - top, d99a08b with the rebuilt tree stage (not in the flow) on the first pass's placement
     - global route
     - -367.8
     - -223,304
     - -94.6
     - 0
     - 
     - 55,296 um2 with macros and partitions, 55%
   * - top_tree_1
     - top, the same tree on engine_backend_2's placement and flow (not committed)
     - global route
     - -438.1
     - -332,845
     - -85.1
     - 0
     - 
     - 55,762 um2 with macros and partitions, 56%
   * - partition_route_3
     - partition, 737c54a
     - GDS, whole sign-off run, SIGNOFF PASS
     - +22.2 (func), +0.5 (shift)
     - 0
     - +9.3
     - 0
     - 0 router violations, DRC pass (36 of 117 windows)
     - 3,834 um2, 54.8%
   * - partition_route_4
     - partition, RTL of eb35141, flow of a49def0
     - GDS, whole sign-off run, SIGNOFF FAIL (slack)
     - -3.2 (shift, one endpoint); +5.7 (flow's final report)
     - -3.2
     - +7.4
     - 0
     - 0 router violations, DRC pass (36 of 117 windows)
     - 4,069 um2, 56.9%
   * - top_timing_4, trial 1
     - top, RTL of 3b2043f on eb35141 (scratch worktree)
     - clock tree
     - -199.0 (placement), -330.9 (tree)
     - -13,570 (placement), -95,167 (tree)
     - +7.0 (tree)
     - 
     - 
     - 56% with macros and partitions
   * - top_timing_4, trial 4
     - top, RTL of 0f34388, flow of 379cde8 (scratch worktree)
     - clock tree
     - -84.2 (placement), -265.6 (tree)
     - -5,747 (placement), -38,043 (tree)
     - +2.2 (tree)
     - 
     - 
     - 56,619 um2 with macros and partitions, 56%
   * - top_timing_5, trial A
     - top, 87d4e49
     - detailed placement
     - -43.0
     - -85.6
     - 
     - 
     - 
     - 56,650 um2 with macros and partitions, 56%
   * - top_timing_5, trial B
     - top, 63cac6a
     - detailed placement
     - -59.9
     - -99.7
     - 
     - 
     - 
     - 56,620 um2 with macros and partitions, 56%
   * - top_timing_5, trial C
     - top, 2723f5f
     - detailed placement
     - -27.0
     - -84.9
     - 
     - 
     - 
     - 56,690 um2 with macros and partitions, 56%
   * - partition_route_5, first build
     - partition, 5eb091f
     - GDS, whole sign-off run, SIGNOFF FAIL (clocks: lockup latches 3.9 ps over the port-register window)
     - +7.6 (sign-off, every mode); +2.4 (flow's final report)
     - 0
     - +9.7
     - 0
     - 0 router violations, DRC pass
     - 4,038 um2, 56.5%
   * - top_tree_2, trial C
     - top, trial 4's placement, tree of 9309ce7 (scratch)
     - clock tree, before repair
     - -275.8 (a scan hop)
     - -42,449
     - -52.8
     - 
     - 
     - spread 73.3 ps
   * - top_tree_2, run D
     - top, 07d7dec (scratch worktree)
     - global route, stopped during repair
     - -39.8 (placement), -171.5 (tree), -515.0 (global route before repair)
     - -1,152 (placement), -30,332 (tree), -316,410 (global route)
     - +7.2 (tree), -178.5 (global route)
     - 0
     - 
     - 48,256 logic cells; spread 119.1 ps (tree), 307.8 ps (global route)
   * - partition_route_5, second build
     - partition, d31296d
     - GDS, whole sign-off run, SIGNOFF PASS
     - +2.2 (sign-off, shift); -1.4 (flow's final report)
     - 0
     - +10.4
     - 0
     - 0 router violations, DRC pass
     - 4,040 um2, 56.6%
   * - top_tree_3, run E
     - top, 5a3442a's flow but 15% reserve on M4 to M7 (scratch)
     - global route
     - -36.9 (placement), -197.6 (tree), -434.3 (global route)
     - -918 (placement), -20,052 (tree), -164,976 (global route)
     - +9.1 (tree), -48.5 (global route)
     - 0
     - 
     - spread 54.6 ps (tree), 143.8 ps (global route)
   * - top_tree_3, run R1
     - top, run E's tree, 5% reserve on M4 to M7 (scratch)
     - global route
     - -280.8
     - -101,949
     - -24.4
     - 0
     - 
     - spread 126.0 ps
   * - top_tree_3, runs F and F2
     - top, run E's placement, tree of 5a3442a with the SRAM clock delay, 5% reserve (scratch); F2 holds the clock cells through the repair
     - global route
     - -167.4 (tree), -283.5 (global route before repair), -351.6 (F), -236.0 (F2)
     - -15,717 (tree), -91,869 (F), -87,926 (F2)
     - +9.0 (tree), -59.0 (F), -34.4 (F2)
     - 0
     - 
     - spread 52.5 ps (tree), 200.3 ps (F), 124.9 ps (F2); hold buffers 2.65%
   * - partition_route_6
     - partition, 5224e75
     - GDS, whole sign-off run, SIGNOFF PASS
     - +2.9 (sign-off, shift); +5.3 (flow's final report)
     - 0
     - +10.8
     - 0
     - 0 router violations, DRC pass
     - 4,024 um2, 56.4%
   * - top_fixes_1
     - top, 008896a, against partition_route_6
     - GDS, whole sign-off run, SIGNOFF OPEN
     - -15.7 (tree), -30.6 (global route), -8.8 (sign-off, func and capture), -7.4 (sign-off, shift)
     - -57.2 (global route)
     - +6.4 (global route); -86.9 (sign-off, shift, at partition 3's scan inputs)
     - 0
     - 0 router violations; 1,180 M4.W.3 markers on register-file bars
     - 8,950 um2; spread 39.5 ps (tree), 100.4 ps (global route), 112.4 ps (final); hold buffers 3.73%
   * - top_fixes_1, run A
     - top, the same placement, SRAM attach by error and shift hold counted from the root gate output (scratch)
     - global route
     - -18.5
     - 
     - +10.0; shift hold at the scan inputs +10.0 (fast), +25.1 (slow)
     - 0
     - 
     - spread 139.8 ps (first route), 131.6 ps (global route)
   * - top_fixes_1, run C
     - top, this build's tree, flow of 2009796 with a last slew repair at global route (scratch)
     - global route
     - -21.3
     - -128.4
     - -0.6; shift hold at the scan inputs passes
     - 0
     - 
     - spread 99.0 ps; no pin over the slew limit at the slow corner
   * - top_fixes_1, run B
     - top, the same placement, clock_control's enable registers on the root gates' clock net (scratch)
     - tree, stopped
     - -12.6
     - -12.6
     - -280.9, hold repair stopped at 10,691 endpoints
     - 
     - 
     - 
   * - top_fixes_2, run D
     - top, enable copies for the root gates and a group offset of 75 ps, later withdrawn (scratch)
     - global route
     - -20.7 (func and capture, one corner a session); -25.8 (shift)
     - 
     - -2.0 (shift, at the scan enable register)
     - 0
     - 
     - hold buffers 2,268 at the tree, 143 at global route
   * - top_fixes_2, runs D0 to D2
     - top, run D's placement, tree as committed (D0), with buffers every 50 um (D1), with -balance_levels (D2) (scratch)
     - tree
     - -7.2 (D0, D2), +2.6 (D1)
     - 
     - +8.2 (D0, D2), +8.4 (D1)
     - 
     - 
     - spread 82.2 ps (D0, D2), 55.7 ps (D1); hold buffers 1,861 (D0), 2,441 (D1)
   * - partition_route_7
     - partition, 7d66996 (checks arm outside test mode)
     - GDS, whole sign-off run, SIGNOFF PASS
     - +12.9 (sign-off)
     - 0
     - +6.0
     - 0
     - 0 router violations, DRC pass
     - 4,028 um2, 56.4%; spread 72.9 ps; hold buffers 5.01%
   * - release_1_0
     - both levels, 26b338a, clean checkout, ``RELEASE=1 make signoff``
     - GDS, both sign-off runs and the release bars; partition SIGNOFF PASS, top SIGNOFF FAIL
     - partition +2.9; top -5.7 (func and capture, one endpoint), shift passes
     - 
     - partition +10.8; top -1.1 (shift, one endpoint)
     - 0
     - top 1,330 M4.W.3 markers on register-file bars (nested check passes)
     - partition 4,024 um2, 56.4%; top 9,065 um2, spread 109.1 ps, hold buffers 4.91%
   * - top_fixes_3, run E
     - top, 7082a65 and the scan-input hold margin, against partition_route_7
     - global route (route stopped)
     - -32.9 (tree); -36.9 (global route, flow); -26.8 (func and capture, one corner a session); +43.0 (shift)
     - -234.0 (global route, flow)
     - -16.9 (flow); func -5.7 fast, -27.3 slow; shift -25.3 fast, -41.7 slow
     - 0
     - 
     - spread 55.2 ps (tree), 65.4 ps (global route); top mean 815.0 ps, partitions 819.6 ps
   * - top_fixes_3, run F
     - top, run E's placement, hold repair after the last slew repair, rst_n counted from the ungated leaf
     - global route (route stopped)
     - -2.5 (flow); -86.7 (func and capture, rst_n to fetch_arvalid); -4.8 (shift)
     - -6.7 (flow)
     - -3.6 (flow); func +19.0 slow, -3.6 fast; shift +10.4 slow, -3.6 fast
     - 0
     - 
     - spread 123.5 ps (global route); top mean 820.2 ps, partitions 820.4 ps
   * - top_fixes_3, run G
     - top, run E's placement, ea71725 (rst_n's latest arrival from the same leaf plus 100 ps)
     - global route
     - -55.7 (flow, scan hop read at half a cycle); -21.6 (func and capture); -1.1 (shift)
     - -196.9 (flow)
     - -3.9 (flow); func -7.0 slow, +2.9 fast; shift +9.2 slow, +0.4 fast
     - 0
     - 
     - spread 55.2 ps (tree), 77.7 ps (global route); top mean 816.9 ps, partitions 822.5 ps
   * - top_fixes_3, run G, routed
     - top, the same build to GDS, whole sign-off run, SIGNOFF OPEN
     - GDS
     - +0.6 (sign-off, every mode passes); +0.6 (flat, func and capture)
     - 0 (sign-off)
     - -36.5 SS, -22.8 FF (sign-off, edge_tdata into u_ingress/beat); flat -17.8 slow
     - 0
     - 0 router violations; 1,180 M4.W.3 markers on register-file bars
     - 8,802 um2; spread 94.7 ps; skew through the hierarchy 118.1 ps; hold buffers 3.79%
   * - top_fixes_4, run H
     - top, bfc0103 from run G's tree
     - global route (stopped in detailed route)
     - -17.6 (flow SDC)
     - 
     - -24.6
     - 0
     - 
     - spread 133.4 ps at global route (run G 77.7)
   * - top_fixes_4, run I
     - top, 0510672 and the hold passes, from synthesis
     - global route (stopped)
     - -128.7 (flow SDC, test-mode read data into a gather SRAM); -36.4 at placement
     - -4,439.6
     - +9.9
     - 0
     - 
     - spread 83.1 ps (tree), 136.8 ps (first global route), 112.9 ps (end of global route)
   * - top_fixes_4, run J
     - top, d4fef62 from run G's tree, whole sign-off run, SIGNOFF OPEN
     - GDS
     - slack passes in every mode and corner (sign-off); +9.4 (flat, func and capture)
     - 0 (sign-off)
     - passes (sign-off); flat -4.4 fast
     - 0
     - 0 router violations
     - spread 92.6 ps (133.4 without the ECO's spread step); skew through the hierarchy 118.2 ps; hold buffers 4.60%
   * - top_fixes_5, run K
     - top, global route of b41784b from run I's tree
     - global route (detailed route stopped)
     - +5.0 (global route)
     - 0
     - +9.9 fast
     - 0
     - 
     - spread 112.9 ps; 100 hold buffers taken out by the trim
   * - top_fixes_5, run L
     - top, ea2003e from run I's placement, whole sign-off run, SIGNOFF OPEN
     - GDS
     - +7.6 func and capture, +36.0 shift (sign-off); -3.7 (flat, func and capture)
     - 0 (sign-off)
     - +3.3 fast (sign-off and flat)
     - 0
     - 0 router violations; 1,180 M4.W.3 markers on register-file bars
     - spread 73.5 ps; skew through the hierarchy 108.2 ps; hold buffers 3.68%; clock pin slew 71.9 ps at 2 pins
   * - top_fixes_5, probe M2
     - top, run L's routed database, ECO with database names and partition clock pins
     - GDS (own checks only)
     - +3.3 (flat)
     - 0 (flat)
     - +3.3 fast (flat)
     - 0
     - 
     - spread 82.2 ps (the leaf driver's swap); skew through the hierarchy 84.1 ps
   * - top_fixes_5, run N
     - top, run L's routed database with the ECO of this record's commit, whole sign-off run, SIGNOFF OPEN
     - GDS
     - +7.6 func and capture, +36.0 shift (sign-off); +3.3 (flat)
     - 0
     - +3.3 fast (sign-off and flat)
     - 0
     - 0 router violations; 1,180 M4.W.3 markers on register-file bars
     - spread 73.5 ps; skew through the hierarchy 84.1 ps; hold buffers 3.68%; clock pin slew 71.9 ps at 2 pins
   * - partition_route_8, build A
     - partition, depth 8, 5% growth allowance, whole sign-off run, SIGNOFF PASS
     - GDS
     - +6.2 (sign-off)
     - 0
     - +8.5
     - 0
     - 0
     - 3,485.1 um2; utilisation 56.4%, listed
   * - partition_route_8, build B
     - partition, depth 8, 15% growth allowance, whole sign-off run, FAIL on two slew pins
     - GDS
     - +8.1 (sign-off)
     - 0
     - +8.4
     - 0
     - 0
     - 3,449.4 um2; utilisation 52.4%
   * - top_fixes_6, run O
     - top on partition build B
     - placement
     - -599.0
     - -131,851
     - 
     - 
     - 
     - egress split across the spine
   * - top_fixes_6, run P
     - top on partition build A, whole sign-off run, SIGNOFF OPEN
     - GDS
     - -16.4 at rst_n to fetch_arvalid (sign-off)
     - -16.4 (one endpoint)
     - -1.2 fast, -1.4 slow (sign-off)
     - 0
     - 0 router violations
     - spread 114.0 ps; skew through the hierarchy 116.3 ps; hold buffers 4.51%; one clock buffer input at 361 ps of slew
   * - top_fixes_7, run Q
     - top on partition build A, from the floorplan: clock reach, clock masters at global route, ECO hold and clock gate swaps; SIGNOFF FAIL (clock pin slew at 4 pins, then listed)
     - GDS
     - -15.2 at rst_n to fetch_arvalid (sign-off; -20.6 in shift)
     - -15.2 (one endpoint)
     - +2.3 fast (flat timing); sign-off hold passes
     - 0
     - 0 router violations
     - spread 63.6 ps; skew through the hierarchy 102.0 ps; clock pin slew 81.6 ps (TT) at 4 pins; hold buffers 2.73%; SLVT 3.3%
   * - top_fixes_8, run R
     - top on partition build A, from the tree on run Q's placement: flip-flops behind a macro rehung, root gates swapped together, a fresh route at the end of global route; SIGNOFF FAIL (slew at 19 pins, then listed)
     - GDS
     - -18.2 at rst_n to fetch_arvalid (sign-off; -11.9 in shift); -2.3 at one SRAM read path
     - -20.5 (two endpoints)
     - -2.8 fast (sign-off and flat timing)
     - 0
     - 0 router violations
     - spread 74.2 ps; skew through the hierarchy 88.7 ps; clock pin slew 45.1 ps (TT, ECO); data slew 367.9 ps (TT) at 19 pins; hold buffers 2.90%; SLVT 3.5%

Other records: mutants_1.rst to mutants_4.rst (mutants of
the top and of the partition, and the reset and test mode exit tests), queue_model.csv (queue model), depth_sweep.csv and
partition_depth_synthesis.csv (the depth choice), engine_rtl_1.rst
(sign-off's RTL comparison on the synthesised top), reset_x_1.rst (four-state
reset simulation), top_timing_3.rst (where the top's timing miss comes from),
top_timing_5.rst (the fetch and distributor classes at placement),
top_timing_6.rst (the frontier's bitmap write stage, at synthesis),
top_tree_2.rst (leaf balance, SRAM clocks and scan hops in the top's tree),
top_tree_3.rst (routed clock wires and the partition clock pins),
top_repair_1.rst (setup repair, two repair rounds at global route and the
routed trial run I2 with its sign-off),
top_eco_1.rst (the threshold-swap ECO on the routed top, the M4.W.3 markers
on the partitions' register files, the traced gate-level failures and the
first top routed by make),
ir_125_1.rst (static IR at 1.25 times at both levels), scan_shift_1.rst
(the top's scan shift from separate start states), signoff.csv (figures
recorded by ``signoff run --record``).
