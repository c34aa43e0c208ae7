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
