Top fixes, fifth round: a routed top on the current RTL
=======================================================

Runs K and L of this record continue from run I of runs/top_fixes_4.rst,
the only top built from synthesis on commit 0510672 (the root gates'
enable copies loading their originals' next state). Run I was stopped at
global route at -128.7 ps. Both runs start from run I's placement with the
same partition (runs/partition_route_7.rst, SIGNOFF PASS) at twelve
threads, and each was judged at global route before a detailed route was
started.

Cause of run I's miss at global route
-------------------------------------

Read on run I's ``global_route.odb`` with the flow SDC read again on the
routed estimate:

.. code-block:: text

   setup -128.7 ps slow: u_frontier/g_store[1].u_bitmap/test_data[0] -> u_ingress ->
       u_gather/g_bank[3].u_bank/u_macro/wd_in[10], through hold19772, hold18478, hold19773
       (three hold buffers, 168.7 ps of the path)
   hold at the same pin: +173.1 ps fast (from u_ingress/beat[202]), +410.7 ps slow

Of the 50 worst setup endpoints at the end of the stage, 46 are an SRAM's
write data or address pins, and the worst paths of 32 of them run through
one to ten hold buffers (410.6 ps of hold-buffer delay on the worst of
them). The
stage's second round had repaired setup to +5.0 ps on its own estimate
before its hold repair; the hold buffers were placed against clocks of an
earlier routed estimate (hold read -96.4 ps at ``g_bank[3]``'s address pins
on the first one), and each later route moved the clock pins again.

Fixes
-----

- Global route, at the top (``flow/global_route.tcl``, ``trim_hold_buffers``
  in ``flow/lib/backend.tcl``): after the last slew repair, each path with
  less setup slack than the setup margin (5 ps) gives up its first hold
  buffer whose output keeps three times the buffer's fast delay over the
  hold margin, as its worst hold slack over both corners; one buffer a path
  a pass, three passes, inside an incremental session of the global router
  (``remove_buffers`` outside one stops the tool in
  ``GlobalRouter::removeNet``, seen on a database read from disk and in the
  first try of run K). Setup is then repaired once more with its own
  incremental route, and the existing hold passes follow.
- Clock tree (run L only, ``flow/spmv_engine/cts.tcl``): the five root gate
  enable copies go onto the ungated leaf of the scan enable register
  instead of the clock net of the latest root gate. Sign-off's shift report
  of run J lists twelve registers on clk: the five copies at 342.4 ps and
  seven at 734.0 ps, whose mean is the 570.9 ps against which
  ``scan_frame``'s register stood 163.2 ps off.
- ECO (``flow/eco.tcl``): the SDC is read again after the SPEF, so that the
  port budgets count from the register that the SDC picks on the extracted
  wires, as at sign-off; the spread step runs up to eight passes, stopping
  at the first pass that moves nothing.

The three changes are commits b41784b, eaea11d and ea2003e. Runs K and L
ran them from scratch branches whose code matches those commits (run K
without the clock tree change); some of the comments were reworded while
the runs went on.

Run K: the global route fix alone, from run I's tree
----------------------------------------------------

``make global-route-engine`` from run I's ``cts.odb``. Up to the new step
the stage repeats run I line for line (first estimate -209.8 ps, second
-218.6 ps, the same repairs). Its first try stopped in the trim, where
``remove_buffers`` was called outside an incremental session; the stage
that follows was run again from the same tree.

.. code-block:: text

   HOLD TRIM pass 1: 232 paths within 5.0 ps, 60 hold buffers taken out
   HOLD TRIM pass 2: 204 paths within 5.0 ps, 36 hold buffers taken out
   HOLD TRIM pass 3: 196 paths within 5.0 ps, 4 hold buffers taken out
   STAGE global_route_trim setup wns slow -198.6 ps          (after the trim's incremental route)
   setup repair: 194 endpoints, 1 buffer removed, 4 inserted, 77 cells resized (65 by threshold), WNS +5.0 ps
   HOLD PASS 1: worst hold -3.7 ps before repair              (106 hold buffers)
   HOLD PASS 2: worst hold 9.9 ps before repair
   STAGE global_route setup wns slow 5.0 ps, tns 0.0 ps
   STAGE global_route hold wns fast 9.9 ps, slow 16.7 ps
   STAGE global_route register clock slow 787.0 to 899.9 ps, spread 112.9 ps

                                  run I           run K
   global route, final setup      -128.7 ps       +5.0 ps
   hold fast / slow               +9.9 / +16.7    +9.9 / +16.7
   register spread                112.9 ps        112.9 ps

The trim's own figures between passes are read before the merged nets are
routed again, and are not a guide; the gain is the trim together with the
setup repair after it, which the record cannot separate, since no run
made the repair without the trim. Run K's detailed route was started and
stopped after seven minutes in favour of run L.

Run L: both fixes, routed and signed off
-----------------------------------------

``make global-route-engine`` from run I's ``place.odb`` with the clock tree
change, then ``make route-engine``, ``make gds-engine`` and
``make views-engine``; the build was then moved into the checkout's own
build folder for sign-off.

.. code-block:: text

   CLOCK 5 root gate enable registers on clknet_1_1__leaf_clk_regs, clock at 786.0 ps, the scan enable register's at 786.1 ps
   CLOCK u_clock_control/scan_frame$_SDFFE_PN0P_ on clknet_1_1__leaf_clk_regs at 786.8 ps (3.7 um away)
   STAGE cts setup wns slow -0.4 ps, hold fast 7.9 ps, spread 83.1 ps      (run I: the same)
   STAGE global_route_initial setup wns slow -254.9 ps, hold fast -129.4 ps, spread 125.6 ps
   STAGE global_route_second  setup wns slow -124.9 ps, hold fast -22.2 ps, spread 140.4 ps
   HOLD TRIM pass 1: 166 paths within 5.0 ps, 44 hold buffers taken out
   HOLD TRIM pass 2: 144 paths within 5.0 ps, 25 hold buffers taken out
   HOLD TRIM pass 3: 134 paths within 5.0 ps, 13 hold buffers taken out
   STAGE global_route_trim    setup wns slow -79.4 ps, hold fast -2.4 ps, spread 93.6 ps
   HOLD PASS 1: worst hold -2.4 ps before repair               (39 hold buffers)
   HOLD PASS 2: worst hold 9.9 ps before repair
   STAGE global_route setup wns slow 1.5 ps, tns 0.0 ps; hold fast 9.9 ps, slow 15.5 ps; spread 93.6 ps

Each mode at global route (``make -j 1 mode-timing-engine STAGE=global_route``):

.. code-block:: text

   func      slow setup 0.9 ps    hold 18.8 ps      fast setup 207.5 ps   hold 9.9 ps
   capture   slow setup 0.9 ps    hold 18.8 ps      fast setup 207.5 ps   hold 9.9 ps
   shift     slow setup 13.7 ps   hold 22.6 ps      fast setup 147.4 ps   hold 9.9 ps

Detailed route: 0 violations after the last pass, 70.8 minutes at twelve
threads (22,762 violations after the first pass, 100 after the fourth).

ECO on the routed database (``make gds-engine``), flow SDC read again on
the ECO's extraction:

.. code-block:: text

   ECO spread before: setup -24.6 ps slow, hold -9.2 ps fast, 8 slew violations
   ECO spread spread pass 1: 38 branches over 30 ps after the mean, 13 moved; registers 758.1 to 839.4 ps
   ECO spread spread pass 2: 30 branches over 30 ps after the mean, 10 moved; registers 758.1 to 831.6 ps
   ECO spread spread pass 3: 18 branches over 30 ps after the mean, 0 moved
   ECO flow after setup repair: setup 9.1 ps slow (237 swaps), 0 slew violations
   ECO capture: setup 9.1 ps slow, hold 3.3 ps fast, 0 swaps
   ECO clock: worst clock pin slew 71.9 ps typical, 2 pins over 60 ps, 0 drivers moved
   ECO shift after setup repair: setup -43.2 ps slow, hold -111.9 ps fast (9 swaps)
   STAGE final setup wns slow 2.4 ps; register clock slow 758.1 to 831.6 ps, spread 73.5 ps

The ECO's shift line is its own session's reading of the shift SDC: its
worst setup path runs from ``rst_n`` into ``u_ingress/edge_ready`` with
the top group's clock at 559.2 ps, where sign-off's shift report of run J
times the same capture clock through the whole tree (733 ps). Sign-off
passes shift on run L (below), so the ECO's shift figure is not taken as a
miss; the difference between the two readings is not traced. The two
clock pins over 60 ps are ``u_egress/beats[1][162]`` and
``u_egress/beats[1][168]`` at the far end of the gated leaf
``clknet_leaf_12_u_egress/_06945_`` (22 fF of wire, 18 loads), whose
driver the ECO did not move, for the reason found below (the ECO's name
lookup).

Run L: sign-off
~~~~~~~~~~~~~~~

``signoff run signoff/spmv_engine.toml -j 6 --record`` in the checkout's
own build, with run L's layout and views and the partition's own
sign-off report (runs/partition_route_7.rst) beside them:

.. code-block:: text

   SIGNOFF OPEN spmv_engine (not signed off): 27 passed; open: size, drc, clocks
   PASS  slack    54 of 54 items passed: setup +7.6 ps (func and capture SS), +36.0 ps (shift SS);
                  hold +3.3 ps (FF, every mode), +14.8 ps (TT), +22.2 ps (SS)
   OPEN  clocks   15 of 18 items passed
                  port_skew/func/SS/clk 21.2 ps (at most 50), u_egress/beats[1][81]; 0 of 1157 over
                  port_skew/shift/SS/clk 0.7 ps at scan_frame (736.2 against 735.5 ps); 0 of 3 over
                  port_skew/shift/SS/shift_top 95.2 ps (at most 250)
                  fail slew/{func,shift,capture}/TT: 71.907 ps (at most 60) at u_egress/beats[1][162]/CLK, 2 of 9947 pins
   OPEN  drc      rule/M4.W.3: 1180 markers
   OPEN  size     48424 cells (at most 45000)
   PASS  gatesim 24 of 24, equiv, rtl, lvs, routing, electrical, ir, levels, sdc, constrained, exceptions

Against run J: slack still passes in every mode and corner, and both port
skew items that stood open on run J pass (edge_ready 54.8 to 21.2 ps at
the worst port register, scan_frame in shift 163.2 to 0.7 ps). What keeps
the clocks check open now is the clock pin slew of one gated leaf in
``u_egress`` (above). The M4.W.3 markers fall from 1,330 to 1,180.

Sign-off's power reads 249.9 mW (test=workload, func, TT), of which
231.0 mW is macros: the twelve SRAMs' 57.8 mW and each partition at the
43.3 mW of its own sign-off run. Run J's 76.8 mW came from a build folder
without the partition's report, where sign-off took the partitions'
power only from their Liberty views, so it left them out; the top's own
figures barely move (internal 44.5 mW, clock 6.9 mW).

Own checks on run L (the checkout's build, after sign-off):

.. code-block:: text

   make flat-timing           setup func and capture -3.7 ps slow (edge_tdata[194] to u_ingress/record_edge[3],
                              capture clock 669.8 ps against the 795.0 ps reference), shift +36.0 ps;
                              hold +22.2 ps slow, +3.3 ps fast in every mode: FAIL
   make targets-engine        register spread within the top's group 73.5 ps (limit 80): PASS;
                              skew through the hierarchy 108.2 ps in func and capture (limit 100): FAIL
                              (partition latest 866.3 ps, in u_part0 whose mean is 829.2 ps, against the
                              top's earliest 758.1 ps; top mean 782.1 ps, partitions 799.0 ps);
                              hold buffers 3.68% (4,474), SLVT 3.7%, channels and chain balance: PASS
   make scan-activity-engine  PASS from all twelve starts and the activity run, capture_a, capture_c and
                              capture_d among them; chains 3,319 to 3,323 flops; 0 unknown capture bits
   make reset-x               PASS at both levels
   make ir-125                PASS: top pull 1.470% VDD and 1.125% VSS, shift 0.665% and 0.327% (share 2.5%);
                              partition pull 0.241% and 0.206%, shift 0.047% and 0.042% (share 0.5%)
   make views-check-engine    100 passed, 54 failed (the test outputs' clock-to-output arcs, as before)
   make nested-drc-engine     1,180 M4.W.3 markers, all on the bars of 6 register files: PASS

``make ir-125`` failed on its first try in this build because the
partition's power report was older, by date, than the partition's layout,
which had been touched when the build was laid out for the top; the
layout is the one that the partition's sign-off judged, so the report's
date was renewed and the check run again.

Probes M and M2, and run N: three ECO changes on run L's routed database
------------------------------------------------------------------------

All three start from run L's ``route.odb`` in a scratch build and rerun
only the ECO and what follows it.

The ECO's name lookup. The clock step could not move the driver of
``clknet_leaf_12_u_egress/_06945_``, a ``BUFx12_ASAP7_75t_R``, although it
has faster flavours. A session on run L's final database shows why: the
tree builder named that driver after a net inside ``u_egress``, so its
database name is ``clkbuf_leaf_12_u_egress\/_06945_`` with an escaped
slash, while the timer calls it ``clkbuf_leaf_12_u_egress/_06945_``. The
ECO kept its list of cells by the timer's names, so it skipped every cell
whose database name holds an escape: these leaf drivers and, in the setup
step, every cell inside a generate block (``u_gather/g_bank\[2\].u_bank/...``,
``u_gather/data_lanes\[2\]\[25\]...``). The names are now taken from the
database object.

Probe M (the name fix alone, stopped before finish):

.. code-block:: text

   ECO flow setup pass 1: 86 endpoints within the margin, 332 cells moved   (run L: 230)
   ECO flow after setup repair: setup 9.1 ps slow                          (run L: 9.1 ps)
   ECO clock slew pass 1: 2 pins over the limit, 1 drivers moved            (run L: 0)
   ECO clock after slew repair: worst clock pin slew 67.6 ps typical        (run L: 71.9 ps)

The leaf driver's fastest flavour leaves the two pins at 67.6 ps, still
over the 60 ps limit, since most of their slew is the leaf's 22 fF of
wire.

Partition clock pins. Probe M2 adds a step after the spread step: a
partition whose registers' mean (its clock pin's arrival plus its own
insertion, 337.1 ps) sits more than 15 ps after the top registers' mean
has the clock buffers between its root gate and its pin moved one flavour
faster, under the spread step's timing guard. Built to GDS, with flat
timing and the targets:

.. code-block:: text

   ECO spread partition pass 1: top registers' mean 782.1 ps; late partitions: u_part0 823.3; 3 buffers moved, 0 kept by the timing guard
   ECO spread partition pass 2: top registers' mean 782.1 ps; late partitions: none
   make flat-timing     setup +3.3 ps slow in func and capture, +36.0 ps in shift; hold +3.3 ps fast: PASS
   make targets-engine  skew through the hierarchy 84.1 ps: PASS; register spread 82.2 ps: FAIL
                        (earliest u_egress/beats[1][29] at 749.4 ps)

The three buffers are u_part0's clock pin repeaters
(``partition_clk_0__repeater0`` to ``2``), and the ECO now moves 102 cells
with bracketed names and the leaf driver besides. The spread failed
because the leaf driver's fastest flavour made its eighteen registers
9 ps earlier (758.1 to 749.4 ps) without bringing its pins under the
limit.

Clock drivers all or nothing. Run N therefore moves a clock driver straight
to its fastest flavour and puts it back if any pin of its net is still
over the limit.

Run N: the three ECO changes, signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gds-engine`` and ``make views-engine`` from run L's ``route.odb``
with the flow of the commit that carries this record (``flow/eco.tcl``:
the names, the partition step and the clock driver rule), then moved
into the checkout's own build folder for sign-off. Run L's sign-off and
checks are those above; run N replaces it as the build on record.

.. code-block:: text

   ECO spread partition pass 1: late partitions: u_part0 823.3; 3 buffers moved, 0 kept by the timing guard
   ECO flow after setup repair: setup 9.1 ps slow (339 swaps)
   ECO clock slew: 2 pins over the limit, 0 drivers moved to their fastest flavour, 1 left as they were
   STAGE final register clock slow 758.1 to 831.6 ps, spread 73.5 ps; partition register clock mean slow 785.0 ps

``signoff run signoff/spmv_engine.toml -j 6 --record`` in the checkout's
build:

.. code-block:: text

   SIGNOFF OPEN spmv_engine (not signed off): 27 passed; open: size, drc, clocks
   PASS  slack    54 of 54 items passed: setup +7.6 ps (func and capture SS), +36.0 ps (shift SS);
                  hold +3.3 ps (FF), +14.8 ps (TT), +22.2 ps (SS)
   OPEN  clocks   15 of 18 items passed; port skew passes in every mode (21.2 ps func, 0.7 ps at
                  scan_frame in shift); fail slew/{func,shift,capture}/TT: 71.907 ps at u_egress/beats[1][162], 2 pins
   OPEN  drc      rule/M4.W.3: 1180 markers
   OPEN  size     48424 cells (at most 45000)
   PASS  gatesim 24 of 24, equiv, rtl, lvs, routing, electrical, ir, levels, sdc, constrained, exceptions

Sign-off reads run N with run L's slack, skew, slew and DRC figures: the
partition step's three repeaters and the 102 more setup swaps change none
of them; power reads 249.9 mW.

Own checks on run N:

.. code-block:: text

   make flat-timing           setup +3.3 ps slow in func and capture, +36.0 ps in shift; hold +22.2 ps slow,
                              +3.3 ps fast in every mode: PASS
   make targets-engine        register spread 73.5 ps (limit 80); skew through the hierarchy 84.1 ps in func
                              and capture (limit 100; u_part0's mean 795.2 ps, partitions 747.5 to 832.9 ps,
                              top 758.1 to 831.6 ps); hold buffers 3.68% (4,474); SLVT 3.8%; channels and
                              chain balance: PASS
   make scan-activity-engine  PASS from all twelve starts and the activity run; 0 unknown capture bits
   make reset-x               PASS at both levels
   make views-check-engine    100 passed, 54 failed (the test outputs' clock-to-output arcs, as before)
   make ir-125                PASS, the figures of run L to the 0.001%: top pull 1.470% VDD, 1.125% VSS,
                              shift 0.665% and 0.327%; partition pull 0.241% and 0.206%, shift 0.047% and 0.042%
   make nested-drc-engine     1,180 M4.W.3 markers, all on the bars of 6 register files: PASS


Still open after run N
----------------------

- Clock pin slew at one gated leaf of ``u_egress`` (71.9 ps against 60 at
  the typical corner, 67.6 ps at the driver's fastest flavour), the only
  failing item of sign-off's clocks check. The leaf needs splitting or a
  repeater at the tree or global route stage, where the wires may still
  change.
- The ECO's shift session reads -43.2 ps where sign-off passes shift; the
  difference between the two readings is not traced.
- DRC 'tool:' row, size and the views' test-output arcs, as on run J.
