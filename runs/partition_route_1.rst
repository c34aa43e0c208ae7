Partition routing, track reserve by layer
=========================================

Run: ``make global-route-partition route-partition`` from the balanced clock
tree of partition_backend_1.rst (commit 9d347b7's database), eight threads.

The rerun of partition_backend_1.rst reached detailed routing with the stock
0.25 track reserve on every layer. Global routing then put 81% of the wire on
M2 and M3 and left M6 almost empty, and the detailed router's first pass took
19 minutes and ended with 8,545 violations, most of them end-of-line keep-out
on M2 next to cell pins:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              213290         75959           35.61%
   M3              298543        134043           44.90%
   M4              228773         20523            8.97%
   M5              235420         25825           10.97%
   M6              161759            53            0.03%

   Viol/Layer     M2     M3
   eolKeepOut   3096    330
   Recheck      1446    891
   Short         681    211

That run ended with the session, in its second pass. Global routing now keeps
55% of the M2 tracks and 45% of M3 in reserve, and 15% above (setup.tcl,
``layer_adjustments``), so long wires move to M4 and M5 and the detailed
router keeps room for pin access. Global and detailed routing are now two
stages with a database between them.

.. list-table::
   :header-rows: 1

   * - figure
     - 0.25 on every layer
     - 0.55, 0.45, then 0.15
   * - M2 / M3 / M4 / M5 demand (global route)
     - 75,959 / 134,043 / 20,523 / 25,825
     - 55,558 / 107,200 / 40,252 / 54,241
   * - overflow
     - 0
     - 0
   * - setup WNS / TNS, slow, after repair (ps)
     - -5.2 / -17.5
     - -3.0 / -5.9
   * - hold WNS, fast (ps)
     - +7.2
     - +6.5
   * - register clock spread, slow (ps)
     - 68.8
     - 69.1
   * - violations after the first detailed pass
     - 8,545 (19 min)
     - 6,684 (17 min)

M6 still carries almost nothing (107 units of demand), because the block's
M6 straps on a 5.4 um pitch leave short horizontal runs only.

The detailed route converged in five passes and 63 minutes:

.. code-block:: text

   pass          0      1     2     3     4
   violations  6,684   785   433    13     0
   minutes        17    25    14     7     1

   ROUTE detailed route violations 0

Finish (fill, extraction with the platform's rules, both corners read from
the SPEF) and stream-out followed:

.. code-block:: text

   STAGE final setup wns slow 22.2 ps
   STAGE final hold wns fast 4.1 ps
   STAGE final register clock slow 320.5 to 390.9 ps, spread 70.4 ps
   Design area 5145 um^2 54% utilization.
   GDS 140 cells written to build/flow/spmv_partition/final.gds

Setup came out 25 ps better than at global route. The timing views were
written one corner a session, each from the flow SDC without the clock
port's driving cell. Their registers' mean clock arrival from the clock pin
is 307.5 ps slow, 222.5 ps typical and 172.6 ps fast, about 40 ps under the
flow's own figure, which counts that driving cell. The abstract is the same,
byte for byte, as the early one the top's floorplan was built on.

The picture is runs/partition_final.png.

ECO attempt
-----------

Sign-off found one hold miss of 1.3 ps (``ctl_sweep_start`` into
``sweep_start``, fast corner) and four inputs without a port buffer. A
scripted ECO on the routed database extracted the wires, opened incremental
global routing, added five input buffers (``buffer_ports -inputs``) and one
hold buffer (margin 5 ps), destroyed the wires of the 14 nets it touched and
ran the detailed router. The router took the whole block as new work:

.. code-block:: text

   RSZ-0027 Inserted 5 BUFx2_ASAP7_75t_R input buffers.
   RSZ-0032 Inserted 1 hold buffers.
   ECO 14 nets to reroute
   Completing 80% with 653878 violations.   (after 21 minutes of the first pass)

We stopped it there. The incremental global route, opened on a database read
from disk, gave every net new guides, so the existing wires no longer matched
them. The ECO script was removed, and the partition's final database is the
routed one above, with the hold miss and the unbuffered inputs listed in
signoff/pending.
