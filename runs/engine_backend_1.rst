Top back end, first pass
========================

Run: ``make backend-engine`` stage by stage on the top's synthesised netlist
with the partition's final views (runs/partition_route_1.rst), eight threads.

Scan and placement
------------------

The first placement stopped in the flow's constraint check with 88
unconstrained scan inputs. All of them followed ``u_egress/offered``
registers, whose five clock gates had an enable that ABC had reduced to a
constant 1. OpenSTA passes no clock edge through a gate whose enable is held
high, so those registers launched nothing. Synthesis now bypasses such gates
and feeds their registers from the gate's clock (155 gates left of 160).

The top-level scan shift simulation of that first placement then stalled in
every run: ``frame_withheld`` and ``scan_frame`` in ``clock_control`` had been
swapped to scan flops and stitched into chain 6, although they run on the
ungated clock during shift. Both now stay out of the chains, with the other
six unscanned registers, and each ``scan_out`` goes through an AND gate with
the internal scan enable, so that it is low outside shift. The second pass:

.. code-block:: text

   SCAN swapped 9112 flops, kept 8 unscanned, test enable on 150 clock gates
   chain 0 in u_part0/scan_out[0] out scan_out[0] flops 1139 inverted 1 lockup scan_lockup_0
   (all eight chains 1,139 flops at the top, 3,235 to 3,240 with the partitions)

Global placement diverged near its end and fell back to its best snapshot
(overflow 0.19), as the early placement had. Detailed placement moved cells
0.3 um on average and 124.5 um at most.

.. code-block:: text

   GPL-0019 Utilization: 48.691 %
   worst slack max -276.6      (ideal clocks, flow SDC)
   tns max -83119.1

The worst paths are the eight lockup latches to ``scan_out``, which the
flow's SDC times at the core clock (the latch opens half a period in, and
the ports sit on the bottom edge). Inside the design, the distributor's
arbitration into its lane buffers misses by up to 126 ps on 1,304 endpoints:
26 levels of mostly RVT logic that had +23 ps at synthesis without wires.

Clock tree
----------

The tree starts at ``clk`` and passes the five root gates of
``clock_control``. The tree builder balanced the gated branches against the
registers on ``top_clk`` with 78 delay buffers of its own, and the flow added
36 ahead of clock gates whose branch came out early. The top's registers then
had a mean insertion of 735 ps at the slow corner, and the partitions' clock
pins 434 ps, to which the partition's own 307.5 ps adds. One delay buffer
ahead of each partition's root gate brought the two groups within 6 ps:

.. code-block:: text

   CLOCK groups: top registers 735.1 ps, partition registers 674.9 ps
   CLOCK groups: top registers 735.1 ps, partition registers 707.7 ps
   CLOCK groups: top registers 735.1 ps, partition registers 741.0 ps
   CLOCK groups balanced: top registers 735.1 ps, partition registers 741.0 ps

On an earlier try with a 10 ps window and no undo, each step of about 33 ps
overshot and the two groups climbed past 960 ps. The loop now takes a buffer
out again when it leaves the groups further apart.

Each SRAM hangs on its own BUFx12 from the tree net that puts its clock pin
24 to 56 ps ahead of the registers' mean. Before repair:

.. code-block:: text

   STAGE cts_tree setup wns slow -436.4 ps
   STAGE cts_tree setup tns slow -224176.9 ps
   STAGE cts_tree hold wns fast -104.6 ps
   STAGE cts_tree register clock slow 695.0 to 845.3 ps, spread 150.3 ps

The tree is the top's main problem. Its insertion is more than twice the
partition's, the spread within the top group is 150 ps against 80, and the
worst setup paths are clock-gating checks: a gate near the root sees its
clock about 350 ps before the leaf registers that compute its enable (worst
``u_egress/_13865_/ENA``). Hold misses by up to 105 ps between registers of
one unit whose branches differ in depth. Setup repair on the worst tenth of
the 2,445 failing endpoints made no step in 25 minutes, so this first pass
builds the tree again without timing repair and routes the top with its
timing open, to put a whole sign-off run on record.

Without timing repair the tree stage ended at:

.. code-block:: text

   STAGE cts setup wns slow -428.5 ps
   STAGE cts setup tns slow -215778.0 ps
   STAGE cts hold wns fast -94.7 ps
   STAGE cts register clock slow 689.6 to 872.3 ps, spread 182.7 ps

With three tries each instead of ten, the SRAM clock pins came out between
0.8 ps behind and 86 ps ahead of the registers' mean.

Routing
-------

Global routing (track reserve 0.55 on M2, 0.45 on M3, 0.15 above, twelve
threads) finished without overflow and without timing repair:

.. code-block:: text

   M2 34.1%  M3 33.0%  M4 29.4%  M5 18.4%  M6 26.9%  M7 3.7%, overflow 0
   GRT-0018 Total wirelength: 682575 um
   STAGE global_route setup wns slow -408.1 ps
   STAGE global_route setup tns slow -431609.9 ps
   STAGE global_route hold wns fast -137.7 ps
   STAGE global_route register clock slow 711.2 to 909.1 ps, spread 197.9 ps

The detailed router converged slowly and was stopped in its fourth pass,
so the top has no routed database, GDS or sign-off run from this pass:

.. code-block:: text

   pass          0       1      2      3
   violations  17,297  2,067  1,336   (stopped)
   minutes        38      55     28

Most of what was left is end-of-line keep-out and spacing on M2 and M3 beside
cell pins (456 and 185 of the 1,336), as in the partition's first route.
The top's cells are denser in the arm next to the notch than elsewhere (the
placement picture), and the timing repair that is still to come will add
cells there. The next pass starts from a rebuilt clock tree, and its routing
should be judged again at global route with the congestion map of that
region before the detailed router starts.
