Top fixes, third round
======================

Run E: the committed flow at global route
-----------------------------------------

``make backend-engine`` at commit 9bb10be, against the partition of
runs/partition_route_7.rst, with one change to the flow SDC: the earliest
arrival of ``test_mode``, ``scan_en`` and ``scan_in`` counts 15 ps early, a
hold margin for the flow's repair only, because the release missed shift
hold by 1.1 ps at ``scan_in[0]`` and run D of runs/top_fixes_2.rst by 2.0 ps
at ``scan_en``. The floorplan and placement of this run read the SDC from
before that change. Twelve threads from the scan stage on, as make pins
them for the top.

.. code-block:: text

   worst slack max -58.6                (placement, ideal clocks)
   STAGE cts setup wns slow -32.9 ps
   STAGE cts hold wns fast 8.4 ps
   STAGE cts register clock slow 769.9 to 825.1 ps, spread 55.2 ps
   STAGE cts register clock mean slow 789.6 ps
   STAGE cts partition register clock mean slow 808.1 ps
   STAGE global_route_second setup wns slow -113.6 ps
   STAGE global_route_second hold wns fast -2.2 ps
   STAGE global_route setup wns slow -36.9 ps
   STAGE global_route hold wns fast -16.9 ps
   STAGE global_route hold wns slow -25.2 ps
   STAGE global_route register clock slow 787.3 to 852.7 ps, spread 65.4 ps
   STAGE global_route register clock mean slow 815.0 ps
   STAGE global_route partition register clock mean slow 819.6 ps

The tree's buffer spacing holds: the spread is 65.4 ps at global route
(94.6 ps in the release run), and the top's registers are 4.6 ps from the
partitions' mean, against 65 ps in the release. The tree stage's one setup
miss is the flow SDC's half-cycle reading of the scan hop from
``u_part0/scan_out[2]`` into the top's segment, which shift times at 4 ns.

Each sign-off mode at one corner a session
(``make -j 2 mode-timing-engine STAGE=global_route``):

.. code-block:: text

   MODE global_route func slow setup -26.8 ps (20 endpoints) hold -27.3 ps (35 endpoints)
   MODE global_route func fast setup 212.2 ps (0 endpoints) hold -5.7 ps (6 endpoints)
   MODE global_route capture slow setup -26.8 ps (20 endpoints) hold -27.3 ps (35 endpoints)
   MODE global_route capture fast setup 212.2 ps (0 endpoints) hold -5.7 ps (6 endpoints)
   MODE global_route shift slow setup 43.0 ps (0 endpoints) hold -41.7 ps (4 endpoints)
   MODE global_route shift fast setup 151.8 ps (0 endpoints) hold -25.3 ps (2 endpoints)

Two hold classes, both read from the reports:

- ``edge_tdata`` into ``u_ingress/beat``, 35 endpoints at the slow corner.
  The second repair round left hold at -2.2 ps fast. The last slew repair
  and its incremental route then took it to -16.9 ps fast and -25.2 ps slow
  in the flow's own figures, and no hold repair followed. The beat
  registers' leaf sees the clock 31 ps after the reference register at the
  fast corner (429.3 against 398.4 ps), behind two hold buffers.
- ``rst_n`` into ``u_clock_control/reset_seen`` (and ``u_egress/result_open``
  at the fast corner) in shift. Shift counts ``rst_n`` from the core
  clock's own registers, the ungated leaf of ``clock_control`` at 790.8 ps
  slow, chosen as ``u_clock_control/phase[0]``; ``reset_seen`` is on the top
  group's clock at 819.5 ps. The flow SDC counted ``rst_n`` from the mean of
  all registers, so its repair saw about 29 ps less skew than shift does.

Setup in func and capture misses at 20 endpoints, the worst
``u_frontier/next_count`` into ``u_frontier/queue_word`` (-26.8 ps), the
frontier's ``current`` into the gather SRAMs' inputs (-26.2 ps) and
``u_fetch/request_read`` into ``arrival_first`` (-17.6 ps). Shift setup
passes by 43.0 ps.

Detailed routing was started and then stopped, because both hold classes
have causes in the flow that the routed database could not undo: the ECO
on a routed top only swaps threshold flavours.

Fixes for run F
~~~~~~~~~~~~~~~

- flow/global_route.tcl repairs hold once more after the last slew repair,
  before its incremental route.
- The flow SDC counts the earliest arrival of ``rst_n`` from
  ``u_clock_control/scan_enable_q``'s clock pin, a register of the ungated
  leaf that the shift mode counts from.

Run F
-----

``make backend-engine`` with both fixes, from run E's placement. The
floorplan, power grid, scan and placement stages were run again in a
scratch folder from the same synthesis with the changed flow SDC, at twelve
threads: all five databases came out byte for byte equal to run E's, so the
SDC's minimum delays move nothing before the tree, and run F goes on from
run E's placement (``make -o`` on the floorplan, and on the partition's
global route, whose script change does not apply to the partition: it sets
no slew margin).

.. code-block:: text

   STAGE cts setup wns slow -32.9 ps
   STAGE cts hold wns fast 8.4 ps
   STAGE cts register clock slow 769.9 to 825.1 ps, spread 55.2 ps
   STAGE global_route setup wns slow -2.5 ps
   STAGE global_route setup tns slow -6.7 ps
   STAGE global_route hold wns fast -3.6 ps
   STAGE global_route hold wns slow 21.1 ps
   STAGE global_route register clock slow 780.5 to 904.0 ps, spread 123.5 ps
   STAGE global_route register clock mean slow 820.2 ps
   STAGE global_route partition register clock mean slow 820.4 ps
   MODE global_route func slow setup -86.7 ps (6 endpoints) hold 19.0 ps (0 endpoints)
   MODE global_route func fast setup 174.0 ps (0 endpoints) hold -3.6 ps (3 endpoints)
   MODE global_route capture slow setup -86.7 ps (6 endpoints) hold 19.0 ps (0 endpoints)
   MODE global_route capture fast setup 174.0 ps (0 endpoints) hold -3.6 ps (3 endpoints)
   MODE global_route shift slow setup -4.8 ps (1 endpoints) hold 10.4 ps (0 endpoints)
   MODE global_route shift fast setup 166.4 ps (0 endpoints) hold -3.6 ps (3 endpoints)

The hold repair after the last slew repair closed the ingress class (func
hold +19.0 ps slow) and the shift hold at ``reset_seen``. Apart from one
path, setup is within 2.5 ps in func and capture.

That path is ``rst_n`` to ``fetch_arvalid``, -86.7 ps in func and capture
and -4.8 ps in shift. Three hold buffers now stand on the port's net ahead
of its buffer, so they delay the raw reset gate as well as the registers
that need them. In the flow the second ``set_input_delay`` with its own
reference pin had replaced the first one's reference for the latest
arrival as well: the path read 400 ps from the ungated leaf (790.8 ps)
instead of from the reference register near the mean (887.0 ps) and passed
by 9.6 ps, so hold repair saw room for the buffers. ``-add_delay`` keeps
the same single reference (checked on this database), so the flow SDC now
gives the latest arrival 500 ps from the same leaf, which reads -90.4 ps on
this database against func's -86.7 ps. The route was stopped, and the tree
stage runs again, since it reads the same SDC.

Run G
-----

``make backend-engine`` from run E's placement with the flow SDC of run F
and the changed ``rst_n`` budget: tree, global route, detailed route, ECO,
finish and GDS.

.. code-block:: text

   STAGE cts setup wns slow -32.9 ps
   STAGE cts setup tns slow -34.8 ps
   STAGE cts hold wns fast 8.4 ps
   STAGE cts register clock slow 769.9 to 825.1 ps, spread 55.2 ps
   STAGE global_route setup wns slow -55.7 ps
   STAGE global_route setup tns slow -196.9 ps
   STAGE global_route hold wns fast -3.9 ps
   STAGE global_route hold wns slow -4.1 ps
   STAGE global_route register clock slow 788.6 to 866.2 ps, spread 77.7 ps
   STAGE global_route register clock mean slow 816.9 ps
   STAGE global_route partition register clock mean slow 822.5 ps
   MODE global_route func slow setup -21.6 ps (17 endpoints) hold -7.0 ps (2 endpoints)
   MODE global_route func fast setup 210.5 ps (0 endpoints) hold 2.9 ps (0 endpoints)
   MODE global_route capture slow setup -21.6 ps (17 endpoints) hold -7.0 ps (2 endpoints)
   MODE global_route capture fast setup 210.5 ps (0 endpoints) hold 2.9 ps (0 endpoints)
   MODE global_route shift slow setup -1.1 ps (1 endpoints) hold 9.2 ps (0 endpoints)
   MODE global_route shift fast setup 150.8 ps (0 endpoints) hold 0.4 ps (0 endpoints)

The flow's -55.7 ps is its half-cycle reading of the scan hop from
``u_part0/scan_out[2]``, which no sign-off mode times that way. In the
sign-off modes the raw reset path is closed (shift reads -1.1 ps on
``rst_n`` into ``u_ingress/edge_ready``), shift hold passes, and func and
capture miss setup by 21.6 ps at 17 endpoints: the gather SRAM read of bank
4 into ``lane_zero[5]`` (-21.6 ps), ``test_select`` of a frontier bitmap
wrapper into gather bank 6's inputs (-17.3 ps), ``u_frontier/next_count``
into ``queue_word`` (-13.6 ps) and the frontier's ``current`` into gather
bank 7 (-10.8 ps). Hold misses by 7.0 ps at the slow corner at two
``edge_tdata`` inputs into ``u_ingress/beat``. The spread within the top's
group, 77.7 ps, is inside the 80 ps target at this stage, and the top's
registers are 5.6 ps from the partitions' mean. The route was started on
these figures.

Run G, routed
~~~~~~~~~~~~~

The detailed route ended with no violation in 63.5 minutes. The ECO moved
200 cells to a faster flavour (166 in the flow's constraints, 27 in
capture, 7 in shift). The finish stage first stopped on a variable that
its stage report reads (``partition_clock_pin``, set in the level's
clock.tcl, which finish.tcl did not read since commit 7082a65); finish.tcl
now reads it, and the finish stage and GDS ran again from the same ECO
database.

.. code-block:: text

   ROUTE detailed route violations 0
   ECO capture after setup repair: setup 0.6 ps slow, hold -6.0 ps fast, 0 slew violations
   STAGE final setup wns slow -73.4 ps           (flow SDC, the scan hop above)
   STAGE final hold wns fast -9.5 ps
   STAGE final hold wns slow -3.6 ps
   STAGE final register clock slow 745.5 to 840.2 ps, spread 94.7 ps
   STAGE final register clock mean slow 783.6 ps
   STAGE final partition register clock mean slow 810.4 ps

Sign-off (``signoff run signoff/spmv_engine.toml -j 6 --record``): setup
passes in every mode and corner, for the first time at the top. Hold fails
in one class:

.. code-block:: text

   fail hold/func/SS: -0.036532 ns, edge_tdata[61] to u_ingress/beat[61]$_DFFE_PP_/D; 37 of 21193 endpoints miss
   fail hold/func/FF: -0.022753 ns, edge_tdata[61] to u_ingress/beat[61]$_DFFE_PP_/D; 80 of 21193 endpoints miss
   fail hold/shift/SS: -0.005256 ns, edge_tdata[61] to u_ingress/beat[61]$_DFFE_PP_/D; 3 of 31340 endpoints miss
   fail hold/capture/SS: -0.036532 ns (as func)

The verdict, with every row of signoff/pending as committed before this
run:

.. code-block:: text

   OPEN  slack        45 of 54 items passed
   OPEN  clocks       13 of 18 items passed
   OPEN  drc          3 of 4 items passed   (1,180 M4.W.3 markers, the 'tool:' row)
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   19 of 19 items passed
   SIGNOFF OPEN spmv_engine (not signed off): 26 passed; open: size, drc, slack, clocks; not applicable: frozen, antenna, faults, record
   setup_slack_ns=0.000567 hold_slack_ns=-0.036532 cell_area_um2=8801.67 power_mw=249.869 synth_cells=53905

No item fails outside the listed rows, against one in the release run.
``clocks`` fails port register skew: 53.3 ps against 50 at
``u_ingress/edge_ready`` in func and capture (3 of 1,157 port registers), and
in shift 163.1 ps SS between ``scan_frame`` (734.5 ps) and the mean of the
two port registers on ``clk``, since the root gates' scan enable copy
samples ``scan_en`` on the root gate's early net. The read-back of the top's
views passes 100 items and fails the same 54 clock-to-output arcs of
``scan_frame`` and ``scan_out`` as before.

Cause of the hold class, from sign-off's hold report and its effective SDC: sign-off counts
the ``edge_`` inputs from ``u_egress/beats[0][102]``'s clock pin, the
register its port budget picks near the mean, which the early clock reaches
at 681.2 ps (SS), while ``u_ingress/beat[61]`` sees the late clock at
805.1 ps behind its gate's leaf. The flow's repair sees a different
reference: the flow stages read the SDC before they propagate the clocks
(``load_clocked_stage``), and in such a session the budget procedure chose
``u_gather/access_lanes[0][21]`` (seen in the run F check sessions), so the
flow's hold repair closed these inputs against another register than
sign-off does. The fix, not yet run: propagate the clocks before the SDC is
read in the flow's stages, or read it again afterwards, so that both pick
their reference from propagated arrivals.

Our own checks on run G's final databases:

.. code-block:: text

   FLAT func slow setup 0.6 ps tns 0.0 ps hold -17.8 ps FAIL
   FLAT func fast setup 236.6 ps tns 0.0 ps hold -8.2 ps FAIL
   FLAT shift slow setup 102.2 ps tns 0.0 ps hold -3.6 ps FAIL
   FLAT shift fast setup 174.8 ps tns 0.0 ps hold -5.0 ps FAIL
   FLAT capture slow setup 0.6 ps tns 0.0 ps hold -17.8 ps FAIL
   FLAT capture fast setup 236.6 ps tns 0.0 ps hold -8.2 ps FAIL
   reset_x spmv_engine: PASS
   scan_shift pulses capture_a: FAIL start phase 1 enable 0 synchroniser 11, 9992 frames: SCAN_TB pulse_error frame 3 group 3 at cycle 0 of the frame; ...
   scan_shift pulses capture_b: PASS start phase 1 enable 0 synchroniser 00, ...
   scan_shift capture: FAIL 3341 unknown capture bits in the unload (chains 0 to 7: 430, 383, 370, 499, 457, 554, 402, 246)

Flat setup passes in every mode (+0.6 ps in func and capture); flat hold
fails by up to 17.8 ps.

The scan shift simulation now fails from starts inside test mode
(synchroniser 11), and passes from the starts that enter it (synchroniser
00). It starts the phase counter, the scan enable register and the
synchroniser from chosen states, and every other unscanned register from
its own. Since commit 7082a65 the root gates take their enables from copies
of the phase counter and the scan enable register, which count on their own
and reload only while the synchronised ``test_mode`` is low. A start inside
test mode with copies unequal to the originals then pulses groups outside
their slots, and the copies never catch up until test mode is left. The
tester always enters test mode through its rise, where both reload, but the
check asks for the right pulses from random phase states as well, so this
is a listed miss: either the copies must reload from the
originals, or the check must start them equal and the specification must
say so. This was read from the check's messages and the RTL, not traced in
a waveform.

``make targets-engine`` on run G: register spread within the top's group
94.7 ps against 80 (109.1 ps in the release), skew through the hierarchy
118.1 ps against 100 (147.0 ps); channels, SLVT share 3.1%, hold-buffer
area 3.79% (4,573 buffers) and chain balance pass. ``make ir-125`` on the pair of run G
and runs/partition_route_7.rst passes: top pull 1.481% (VDD), shift
0.629%, partition pull 0.241%, shift 0.047%, against shares of 2.5% and
0.5%. Its shift activity comes from the scan run above, which failed its
pulse checks from the starts inside test mode, so the shift figure rests on
that run's activity as written. ``make nested-drc-engine`` passes: all
1,180 M4.W.3 markers lie on the register files' bars.
