Top clock tree: leaf balance, SRAM clocks and the scan hops
===========================================================

Runs:

- Three tree-only trials on trial 4's placement of runs/top_timing_4.rst
  (RTL of 0f34388, the partition's clock-tree views), each the tree part of
  ``flow/spmv_engine/cts.tcl`` up to its ``cts_tree`` report in a scratch
  folder, six threads. They are named A, B and C below.
- Run D: ``make global-route-engine`` (eight threads) in a scratch worktree of
  commit 07d7dec, with the RTL of rtl_top3 (runs/top_timing_5.rst) and the
  partition of runs/partition_route_5.rst as first routed (before its lockup
  change). Figures are the flow's ``STAGE`` lines; the per-unit and per-leaf
  arrivals come from scratch reads of ``cts.odb`` with placement parasitics,
  which are not kept.

Leaf balance
------------

Trial 4's tree left its registers 120.9 ps apart. Grouped by the driver of
each register's clock net, the registers behind one leaf or one clock gate
were within a few ps of each other, but the groups were not: gated groups
landed between 754 and 846 ps, and the 3,439 ungated registers of the top
gate spread from 763 to 874 ps over eleven levels of the tree. The tree
builder balances one tree at a time, and the gate balance of
``balance_gated_branches`` only delays gates that lead the mean.

``balance_leaves`` (``flow/lib/backend.tcl``) now delays every leaf driver
whose registers lead the 95th percentile of all register arrivals by more
than 15 ps, one BUFx4 on its clock input per pass. Trial A put it after the
gate balance and ahead of the group balance and the SRAM clocks:

.. code-block:: text

   STAGE cts_gated register clock slow 762.5 to 866.9 ps, spread 104.3 ps
   CLOCK 829 delay buffers ahead of early leaves, target 834.6 ps
   STAGE cts_leaves register clock slow 817.1 to 868.4 ps, spread 51.4 ps
   STAGE cts_tree register clock slow 811.6 to 905.7 ps, spread 94.0 ps

The spread grew again after the SRAM clocks were attached (trial B listed
the late leaves). Each SRAM's clock buffer hangs on a tree net near its
arrival aim, and that load made every leaf below up to 37 ps later. In the
committed order (trial C) the SRAM clocks are attached and legalised first,
aimed at where the leaf balance will put the registers, and the leaves are
balanced after them:

.. code-block:: text

   CLOCK 921 delay buffers ahead of early leaves, target 840.5 ps
   CLOCK groups balanced: top registers 844.5 ps, partition registers 833.2 ps
   STAGE cts_tree register clock slow 822.9 to 896.2 ps, spread 73.3 ps

Scan hops into the partitions
-----------------------------

Trial C's worst setup path (-275.8 ps, the same class as trial 4's
-265.6 ps) was a scan hop, ``u_part3/scan_out[2]`` to ``u_part2/scan_in[2]``:
launched on the falling edge from the partition's lockup latch, through its
511 ps clock-to-``scan_out`` arc, and captured half a period later. With one
clock the flow cannot represent the hop. In shift each group has its own
clock and neighbouring partitions are 1 ns apart, which leaves the hop
3.5 ns, and in func and capture the scan enable holds it. The flow SDC now
leaves these hops to the shift mode (a false path to ``u_part*/scan_in``),
and the func and capture SDCs hold the pins by case analysis, which
``make scan-inputs-partition`` proves on the partition's final netlist
(commit 07d7dec).

Run D
-----

.. code-block:: text

   logic cells 48,256 (53,774 cells)
   worst slack max -39.8 (placement), tns max -1151.6
   CLOCK 52 delay buffers ahead of early clock gates
   CLOCK 1330 delay buffers ahead of early leaves, target 764.8 ps
   CLOCK groups balanced: top registers 769.0 ps, partition registers 753.3 ps
   STAGE cts_tree register clock slow 750.0 to 866.9 ps, spread 116.8 ps
   [INFO RSZ-0032] Inserted 3177 hold buffers.
   STAGE cts setup wns slow -171.5 ps
   STAGE cts hold wns fast 7.2 ps
   STAGE cts register clock slow 742.9 to 862.0 ps, spread 119.1 ps

The leaf balance held every unit but one within 40 ps: by unit, the
registers' clock arrivals lie between 742.9 and 782.8 ps, except 240
registers of ``u_gather`` on about a dozen leaf nets (``clkbuf_leaf_11``,
``_12``, ``_14``, ``_15``, ``_17``, ``_59``, ``_61``, ``_64`` among them) at
856 to 862 ps. Those leaves set the spread of 119.1 ps. Why they are late
was not found in this session; the gather is the densest region of the top,
and the leaves' delay buffers may have been legalised far from their
drivers, which is the next thing to read.

The worst setup path after the tree runs from ``u_frontier/offer_read`` to
the address of ``u_frontier/g_store[1].u_bitmap``, whose clock arrives
84 ps ahead of the registers' mean (680.8 ps against 764.3 ps) instead of
the 50 ps aimed at. The SRAM clock attach picks among existing tree nets,
and its aim was taken before the leaf balance moved the registers, so the
SRAMs ended 30 to 95 ps ahead. Both are causes for the next pass.

Global routing converged with no overflow after 21 extra iterations (M2
36.5%, M3 38.4% used), but before repair it read:

.. code-block:: text

   STAGE global_route_initial setup wns slow -515.0 ps
   STAGE global_route_initial setup tns slow -316409.5 ps
   STAGE global_route_initial hold wns fast -178.5 ps
   STAGE global_route_initial register clock slow 759.6 to 1067.5 ps, spread 307.8 ps

With global-route parasitics the register spread went from 119.1 to
307.8 ps. The worst setup paths launch from the late gather leaves (874 to
881 ps) into registers clocked at 707 to 789 ps, and the worst hold paths
run from registers at 375 ps into ``u_gather/slot_pending`` at 639 ps. The
worst of all (-515.0 ps) starts at ``u_gather/g_bank[7].u_bank/test_select``,
the SRAM wrapper's local ``test_mode`` copy, which the flow SDC times as live
because it leaves ``test_mode`` free. A repair from -515 ps would not have
reached the global-route floor of the stage, so the run was stopped during
repair; no global-route database of it was kept. The tree's wires, not the
logic, are the top's miss now: the gather leaves and the clock nets whose
routed delay differs most from the placement estimate come first in the
next pass.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 4 (top_timing_4)
     - run D
   * - placement WNS / TNS
     - -84.2 / -5,747 ps
     - -39.8 / -1,151.6 ps
   * - tree stage setup WNS
     - -265.6 ps (a scan hop)
     - -171.5 ps (register to SRAM)
   * - hold buffers
     - 3,681
     - 3,177
   * - register spread after the tree
     - 120.9 ps
     - 119.1 ps (40 ps without the late gather leaves)
   * - global route, before repair
     - not run
     - -515.0 ps setup, -178.5 ps hold, spread 307.8 ps, no overflow

The four-state reset simulation passes on run D's synthesis of both levels
(``make reset-x``: no unknown output sample, ``edge_tready`` first high in
cycle 134 after release).

Not run: detailed routing, sign-off and the own checks on a top of this
RTL; the routed top on record is still that of runs/engine_route_1.rst.
