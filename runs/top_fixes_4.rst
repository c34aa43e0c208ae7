Top fixes, fourth round
=======================

Hold at the edge_tdata inputs: the cause
----------------------------------------

Run G of runs/top_fixes_3.rst missed sign-off's hold at the ``edge_tdata``
inputs into ``u_ingress/beat`` (-36.5 ps SS, -25.7 ps TT, -22.8 ps FF in
func and capture, -5.3 ps SS in shift), while its own global route stage
had repaired hold there to -7.0 ps slow. The flow SDC counts these inputs
from ``at_mean_arrival clk``, which picks the register nearest the mean
clock arrival when the SDC is read. ``load_clocked_stage`` reads it right
after the database and the libraries, before any parasitics exist, so the
pick is made on a tree without wires.

A session on run G's ``global_route.odb`` (flow SDC, slow and fast, the
stage's own libraries) read the SDC as the stage does, estimated the
global-route parasitics, and read the SDC again:

.. code-block:: text

   first read (no parasitics)   reference u_gather/access_lanes[0][21]   hold slow -7.0 ps, fast -4.9 ps
   read again on the estimate   reference u_gather/read_row[0][2]        hold slow -35.5 ps, fast -19.0 ps
   worst hold after the re-read u_ingress/beat[61]/D -35.5 ps, then beat[132] -31.1, beat[130] -27.0
   repair_timing -hold, 10 ps   182 buffers, hold +17.8 ps slow, +10.0 ps fast
   setup at u_ingress/beat*/D   worst 183.0 ps before the repair, 153.4 ps after (beat_valid)

The re-read reproduces sign-off's figure within 1 ps (sign-off picks
``u_egress/beats[0][102]`` on its own extraction). The reset bound's
reference, taken from the same mean, moved from 561.3 to 764.7 ps, which
loosens the ``rst_n`` maximum delays by the tree's wire delay, as sign-off
reads them.

Fix (commit bfc0103): flow/global_route.tcl reads the flow SDC again after
each global-route estimate that a repair works from, at the top only; the
partition on record was repaired with the first pick and passes sign-off,
and takes the re-read when it is next rebuilt. flow/mode_timing.tcl reads
its mode SDC again on the estimate in the same way.

Run H: the re-read at global route, from run G's tree
-----------------------------------------------------

``make backend-engine`` at commit bfc0103 from run G's ``cts.odb`` (the
stages before it unchanged), against the partition of
runs/partition_route_7.rst, twelve threads. The stage's own lines, with
run G's from the same tree:

.. code-block:: text

                                  run G            run H
   initial   setup slow           -187.0 ps        -187.0 ps
             hold fast / slow     -45.0 / -6.3     -45.0 / -6.3
   second    setup slow           -141.0           -57.7
             hold fast / slow     -35.0 / +20.1    -16.4 / -0.8
             register spread      105.7            110.9
   final     setup slow           -55.7            -17.6
             hold fast / slow     -3.9 / -4.1      -24.6 / +4.5
             register spread      77.7             133.4
   hold buffers inserted          339, 364, 7      345, 406, 3

The worst hold at the end of run H is not a port path: ``u_distributor``
``write_entry[4][0]`` to ``write_entry[4][1]``, whose clocks sit 814.4 and
852.7 ps at the slow corner (825.5 and 820.3 ps in run G). The late
registers of the stage (up to 917.7 ps, ``u_gather`` and ``u_ingress``)
sit under ``clkbuf_2_1_0_top_clk_regs``, whose input net from
``clkbuf_1_0_0_top_clk_regs`` carries 18.1 fF against 14.5 fF in run G,
and whose own delay rose from 56.0 to 88.8 ps: the same tree, routed
longer. The last hold repair of the stage had found three endpoints; the
incremental route after it left the -24.6 ps. Run H was stopped in
detailed route, and its global route database kept for reference.

Fix (commit 9fec6d4): at the top, after the last incremental route, hold
is read again on the new estimate and repaired with its own incremental
route, in up to two passes, until it passes.

Run I: enable copies that load their originals, from synthesis
--------------------------------------------------------------

``make backend-engine`` from synthesis on commit 0510672 and the global
route commits after it (branch of this record, twelve threads), against
the same partition. Two changes beside the flow's: ``clock_control``'s root
gate enable copies load their originals' next state, and the flow SDC
takes setup off the half-cycle scan hop from ``u_part0/scan_out`` into the
top's segment (shift times it between group clocks; func and capture
deselect it, which ``make scan-inputs-engine`` checks). Synthesis gives
48,424 logic cells (run G 48,405), and 27 registers stay out of the chains
(26), the withheld-frame flag no longer being merged into its copy.

The scan shift check on this run's placed netlist
(``make scan-shift-engine ENGINE_SCAN_ODB=.../place.odb``) passes: all
twelve starts, among them capture_a, capture_c and capture_d, which start
inside test mode (synchroniser 11) and failed on run G with 3,341 unknown
capture bits, see exactly one pulse per group per frame, every chain
shifts its length, and no capture bit is unknown.

.. code-block:: text

                                  run G            run I
   placement, ideal clocks        -58.6 ps         -36.4 ps (TNS -512.2 / -47.0)
   cts       setup slow           -32.9            -0.4
             register spread      55.2             83.1
   global route, initial
             setup slow           -187.0           -209.8
             register spread      99.8             136.8
   global route, final
             setup slow           -55.7            -128.7
             hold fast            -3.9             +9.9
             register spread      77.7             112.9

The tree stage's figures are the best of any top run, but the first global
route added 53.7 ps to the register spread (run G: 44.6 ps). The tree is
balanced on placement estimates, and the routed clock nets come out longer
on some branches. The worst setup path at the end of the stage runs from
``u_frontier/g_store[1].u_bitmap/test_data[0]`` (the test-mode read data of
the bitmap store) through ``u_ingress`` to the write data of
``u_gather/g_bank[3]``'s SRAM, through three hold buffers that add 192 ps;
the next func path, ``u_ingress/vector_count[0]`` to ``g_bank[2]``'s write
data, reads -72.5 ps. The run was stopped before detailed route, since a
miss of this size does not close there.

Run J: hold passes at global route, and the spread step on the routed top
-------------------------------------------------------------------------

``make backend-engine`` at commit 8cfb91c from run G's ``cts.odb``, as run
H, with the last hold passes of commit 9fec6d4. The global route stage
follows run H to its last repair, then:

.. code-block:: text

   HOLD PASS 1: worst hold -24.6 ps before repair    (564 endpoints, 952 hold buffers)
   HOLD PASS 2: worst hold 8.3 ps before repair
   STAGE global_route setup wns slow -17.6 ps
   STAGE global_route hold wns fast 8.3 ps
   STAGE global_route hold wns slow 24.6 ps
   STAGE global_route register clock slow 784.3 to 917.7 ps, spread 133.4 ps

Each mode at global route, one corner a session, with the re-read SDC
(``make -j 3 mode-timing-engine STAGE=global_route``); run G's line, read
with the first pick, in brackets:

.. code-block:: text

   func and capture   slow setup -17.6 ps (142 endpoints)  hold 24.0 ps    [-21.6 (17), hold -7.0 (2)]
                      fast setup 228.6 ps                  hold 8.3 ps     [210.5, hold 2.9]
   shift              slow setup 43.9 ps                   hold 27.3 ps    [-1.1 (1), hold 9.2]
                      fast setup 155.1 ps                  hold 9.2 ps     [150.8, hold 0.4]

Detailed route: 0 violations in 65.7 minutes at twelve threads.

The ECO of the committed flow on this routed database (run J0, without
the spread step) ended with setup -34.2 ps in capture at the
``edge_tdata`` inputs into ``u_ingress/record_edge``, whose clock arrives
684.4 ps against a reference register at 858.3 ps, while the same inputs
reach the beat registers under the late branch. The routed register spread
is 133.4 ps (747.9 to 881.3 ps at the final stage): the ports' registers
straddle the whole tree.

The spread step (commit d4fef62) runs first in the ECO and moves clock
buffers whose registers all see the clock over 30 ps after the mean one
flavour faster, keeping a swap only if hold and the total setup miss get
no worse. On run G's routed database it took the spread from 94.7 to
73.5 ps with 16 swaps and no timing change. On run J:

.. code-block:: text

   ECO spread spread pass 1: 105 branches over 30 ps after the mean, 19 moved, 1 kept by the timing guard; registers 747.9 to 865.1 ps
   ECO spread spread pass 2: 50 branches over 30 ps after the mean, 15 moved, 0 kept by the timing guard; registers 747.9 to 855.5 ps
   ECO spread spread pass 3: 31 branches over 30 ps after the mean, 20 moved, 0 kept by the timing guard; registers 747.9 to 840.5 ps

                                  run J0 (no spread step)   run J
   ECO flow, after setup swaps    -49.7 ps                  -35.5 ps
   ECO capture, after             -34.2 ps                  +4.9 ps
   ECO shift, after               +30.8 ps                  +20.0 ps
   final register spread          133.4 ps                  92.6 ps
   final hold slow / fast         21.3 / -19.0 ps           6.8 / -19.0 ps

The flow's own -35.5 ps is the half-cycle scan hop from ``u_part0``, which
this commit's flow SDC still times. The third pass still moved 20
buffers, so more passes would take the spread further. The ECO stages
read their SDC before the SPEF, so their port budgets still count from the
first pick; sign-off's own figures follow.

Run J: sign-off
~~~~~~~~~~~~~~~

``signoff run signoff/spmv_engine.toml -j 6 --record`` on run J, in a build
folder that held a copy of the partition's final views and layout but not
the partition's own sign-off report:

.. code-block:: text

   SIGNOFF FAIL spmv_engine (not signed off): 25 passed; failed: slack, levels; open: size, drc, clocks
   FAIL  slack   fail pending/*: nothing fails under the pending row spmv_engine:slack: remove the row
   FAIL  levels  fail spmv_partition: no run of its own has judged this GDS
   OPEN  clocks  port_skew/func/SS/clk 54.8 ps at u_ingress/edge_ready (3 of 1157), TT 54.8, FF 53.6;
                 port_skew/shift/SS/clk 163.2 ps at u_clock_control/scan_frame (734.0 against 570.9 ps)
   OPEN  drc     rule/M4.W.3: 1330 markers
   OPEN  size    48405 cells (at most 45000)
   PASS  gatesim 24 of 24, equiv, rtl, lvs, routing, electrical, ir, sdc, constrained, exceptions

The slack check passes every item in every mode and corner: the only
failing item is the pending row that no miss stands under any more, and
the row is removed. The levels failure is the build folder's: the
partition's own sign-off report was not in it. Both checks are run again
below in the checkout's own build.

Own checks on run J:

.. code-block:: text

   make flat-timing           setup func/capture +9.4 ps slow, shift +100.0 ps; hold +11.7 ps slow,
                              -4.4 ps fast in func and capture (g_link[3].u_link/ctl_semiring[1] to
                              u_part3/semiring[1]), shift +4.3 ps fast: FAIL
   make targets-engine        spread 92.6 ps (limit 80), skew through the hierarchy 118.2 ps (limit 100),
                              hold buffers 4.60% (5,595), SLVT 2.9%, channels and chains pass: FAIL
   make reset-x               PASS
   make scan-shift-engine     FAIL from the starts inside test mode (capture_a, capture_c, capture_d),
                              this RTL's enable copies; every other start passes
   make views-check-engine    100 passed, 54 failed (the test outputs' arcs, as before)
   make nested-drc-engine     1,330 M4.W.3 markers, all on the bars of 7 register files: PASS

``make ir-125`` and ``make scan-activity-engine`` were not run on run J;
the IR figures on record stay run G's.

Run J: the two failed checks again, in the checkout's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With run J's layout and sign-off report in the checkout's own build and
the slack row removed, at commit 9797b9c:

.. code-block:: text

   signoff run signoff/spmv_engine.toml --only levels,slack
   PASS  slack   54 of 54 items passed (setup_slack_ns=0.009373, hold_slack_ns=0.004347)
   FAIL  levels  spmv_partition: build/signoff/spmv_partition/report.json says PASS, but changed since: rtl/clock_control.sv

The partition's configuration lists ``rtl/clock_control.sv`` (its bench is
the top's), so commit 0510672 made its sign-off report stale. The
partition's sign-off was run again on the same layout
(``signoff run signoff/spmv_partition.toml -j 6 --record``): SIGNOFF PASS,
28 passed, setup +12.9 ps, hold +6.0 ps, the figures on record unchanged.
``signoff run signoff/spmv_engine.toml --only levels`` then passes. No
whole sign-off run of the top has been made since; its last whole run is
the one above.

More spread passes (probe, not in the flow)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same rule run again for up to eight passes on run J's ECO database
(flow SDC of commit c48e751, both corners, the ECO's SPEF), in a session of
its own: 10 more swaps took the registers from 747.9-840.5 ps to
747.9-832.2 ps (spread 84.3 ps) with setup (+9.4 ps slow) and hold
(-19.0 ps fast, +6.8 ps slow in the flow SDC) unchanged, and the third
pass found nothing more to move. The latest branches then sit within
50 ps of the mean (782.6 ps); the rest of the spread is the early side,
35 ps below the mean, which faster flavours cannot move. Closing 80 ps
needs the early branches slower or the tree rebalanced after global
route.
