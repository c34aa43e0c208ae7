Partition rebuilt: shift budget in the flow, no next-frontier copy, lockup clocks
===============================================================================

Runs, all in the main build with six threads:

- First build: ``make backend-partition`` from synthesis at commit 5eb091f,
  then ``signoff run signoff/spmv_partition.toml`` with ``--record`` and our
  own checks (``make targets-partition scan-shift-partition
  scan-inputs-partition``).
- Second build: the same from the tree stage at commit d31296d, then the
  same sign-off run and checks.

Changes
-------

- The sweep writes only the visited bits into the visited store and leaves
  the upper half of each word at zero (commit 5eb091f). The next-frontier
  copy there had no reader, since the frontier unit keeps the next frontier
  from the results. Logic cells went from 22,713 to 22,606.
- The shift miss of partition_route_4 (-3.2 ps on ``upd_value[20]``) came
  from hold repair under the flow SDC, which gave the data ports 400 ps
  inside with 30 ps of uncertainty, while shift gives them the same 400 ps
  with 150 ps. The flow SDC's data port budgets now carry the other 120 ps
  (720 ps outside), so hold repair keeps the shift margin (commit 5eb091f).
- The first build's sign-off failed ``clocks`` on the scan_out lockup
  latches, the only failing check apart from the pending row that its pass
  made stale:

  .. code-block:: text

     FAIL  slack        54 of 55 items passed
             fail pending/*: nothing fails under the pending row spmv_partition:slack: remove the row
     FAIL  clocks       13 of 15 items passed
             fail port_skew/func/SS/clk: 0.053925 ns (at most 0.05), scan_lockup_5/CLK at 0.4007, mean 0.3468; 6 of 299 port registers over
     SIGNOFF FAIL spmv_partition (not signed off): 26 passed; failed: slack, clocks

  The latches sit at the pins on the tree's last leaves (380 to 389 ps in
  our extraction against a port-register mean of 375 ps). A scripted ECO on
  the routed database moved each latch to an earlier clock net and
  destroyed the wires of the seven touched nets only, but the installed
  detailed router, after the incremental global route, assigned tracks to
  every net (144,785 vertical wires) and stood at 338,081 violations at 30%
  of its first pass, so it was stopped. The same move is now made at the tree
  stage (``hang_lockups``, commit d31296d): each latch goes to the ungated
  leaf net, or the net above one, nearest an aim 25 ps ahead of the port
  registers' mean.

First build
-----------

.. code-block:: text

   FLOORPLAN core width 81.00 um held to 80.19 um by the outline
   [INFO RSZ-0032] Inserted 2917 hold buffers.
   MODE spmv_partition.shift.sdc setup wns slow 20.2 ps after repair
   STAGE global_route setup wns slow -9.3 ps
   ROUTE detailed route violations 0
   STAGE final setup wns slow 2.4 ps
   STAGE final hold wns fast 9.4 ps
   STAGE final register clock slow 336.8 to 399.7 ps, spread 62.9 ps

Sign-off: setup +7.6 ps and hold +9.7 ps over all modes, shift among them,
so the shift miss is closed. Own checks: register spread 62.9 ps, SLVT
6.5%, hold-buffer area 5.41%, chains of 520 to 521 flops, scan shift with
no unknown capture bit, and the scan inputs reach only SI pins. Utilisation
is 56.5% against 53% plus or minus 2 points (listed).

Second build
------------

The rebuild from the tree stage with the lockup change (commit d31296d), six
threads, moved all eight latches to the ungated leaf nets
``clknet_3_5__leaf_clk_regs`` and ``clknet_3_7__leaf_clk_regs``:

.. code-block:: text

   CLOCK scan_lockup_0 clock 402.3 ps, moved from clknet_leaf_22_clk_regs to clknet_3_5__leaf_clk_regs (net arrival 355.4 ps, 10.7 um)
   STAGE global_route setup wns slow -7.3 ps
   STAGE final setup wns slow -1.4 ps
   STAGE final hold wns fast 10.4 ps
   STAGE final register clock slow 331.8 to 399.4 ps, spread 67.5 ps
   ROUTE detailed route violations 0

``signoff run signoff/spmv_partition.toml -j 6 --record`` on this build:

.. code-block:: text

   port_skew/func/SS/clk: 0.024831 ns (at most 0.05), update_destination[18]$_DFF_P_/CLK at 0.3726, mean 0.3478; 0 of 299 port registers over
   setup/shift/SS 0.00224 ns, upd_dst[10] to update_destination[10]$_DFF_P_/D
   setup/func/SS 0.010201 ns, u_sweep/current_emit[0]$_SDFF_PN0_/QN to u_sweep/result_value[17]$_DFFE_PP_/D
   hold/func/FF 0.010396 ns, g_bank[3].u_queue/tail[2]$_SDFFE_PN0P_/QN to u_sweep/current_data[250]$_DFFE_PP_/SI
   SIGNOFF PASS spmv_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow's own last figure (-1.4 ps on one endpoint) was 3.6 ps below
sign-off's. The slow timing view's clock file, which the top balances to,
gives a register mean of 331.9 ps from the clock pin (331.4 ps on the first
build). Own checks on this build (``make targets-partition``):
register spread 67.6 ps against 80, SLVT 6.7%, hold-buffer area 5.43%
(3,010 buffers), chains of 520 to 521 flops; utilisation 56.6% against 53
plus or minus 2 points fails and stays listed.

.. list-table::
   :header-rows: 1

   * - figure
     - first build
     - second build
   * - sign-off
     - FAIL (clocks, port skew 53.9 ps)
     - PASS
   * - worst port-register offset, slow
     - 53.9 ps (scan_lockup_5)
     - 24.8 ps
   * - setup, slow (worst mode)
     - +7.6 ps
     - +2.2 ps (shift)
   * - hold, fast
     - +9.7 ps
     - +10.4 ps
   * - register spread, own check
     - 62.9 ps
     - 67.6 ps
   * - hold buffers, area
     - 2,917, 5.41%
     - 3,010, 5.43%
