Partition with test-mode read data
==================================

Run: ``make backend-partition`` (eight threads) in a scratch worktree of
commit a49def0, with the partition RTL of commit eb35141 (each register-file
wrapper returns four scan flops in test mode), synthesis that keeps the
RTL's register names (commit ab14355) and the floorplan held to the
outline (commit a49def0). Then ``signoff run signoff/spmv_partition.toml``
with ``--record`` on commit 379cde8 and our own checks (``make
targets-partition scan-shift-partition reset-x``).

A first rebuild of the same RTL with the earlier synthesis and floorplan
(commit eb35141's flow) was signed off as well and failed three checks:

.. code-block:: text

   FAIL  gatesim      21 of 22 items passed, 618 s
           fail final/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 1093: result_tvalid high with no step started
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 10202 (at most 10050)
   SIGNOFF FAIL spmv_partition (not signed off): 26 passed; failed: gatesim, goals, record

- gatesim: the bench's new check that nothing leaves on the result port
  before a start packet fired between the end of a scan shift and the next
  reset, where the scan netlist holds shifted data. The interface now says
  that state is undefined until a reset after a scan test, and the check
  waits for that reset (commit 3598f44).
- goals: the test registers and their parity added cells, and the
  floorplan sized the core for 53% utilisation, so the die grew to
  10,202 um2. The floorplan now holds the core width to the outline and
  places the core denser (commit a49def0).
- record: the figures moved with the design, and are recorded again below.

Rebuild
-------

.. code-block:: text

   FLOORPLAN core width 81.38 um held to 80.19 um by the outline
   SCAN swapped 4213 flops, kept 0 unscanned, test enable on 69 clock gates
   [INFO RSZ-0032] Inserted 3057 hold buffers.
   STAGE global_route setup wns slow -10.5 ps
   ROUTE detailed route violations 0
   STAGE final setup wns slow 5.7 ps
   STAGE final hold wns fast 7.4 ps
   STAGE final register clock slow 344.0 to 419.3 ps, spread 75.3 ps

Detailed routing took seven passes (993, 716, 19, 3, 3, 3 and 0
violations). A first attempt at the route was stopped by hand in its
first pass and started again from the same global-route database.

Sign-off and own checks
-----------------------

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 202 s
           fail setup/shift/SS: -0.003171 ns (at least 0), upd_value[20] to update_value[20]$_DFF_P_/D; 1 of 13183 endpoints miss, by 0.003171 ns in all
   PASS  gatesim      22 of 22 items passed, 704 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL spmv_partition (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   scan_shift capture: PASS 0 unknown capture bits in the unload (chains 0 to 7: 0, 0, 0, 0, 0, 0, 0, 0)
   FAIL utilisation 56.9%, target 53% +- 2 points (5467 um2 of cells, taps and macros over a 9613 um2 core, fill and decap left out)
   reset_x spmv_partition: PASS (build/flow/spmv_partition/synth.v)

.. list-table::
   :header-rows: 1

   * - figure
     - partition_route_3
     - this run
   * - logic cells at synthesis
     - 22,103 (24,644 cells)
     - 22,713 (25,439 cells)
   * - setup, slow, func and capture (sign-off)
     - +22.2 ps
     - passes
   * - setup, slow, shift (sign-off)
     - +0.5 ps
     - -3.2 ps, one endpoint
   * - hold, fast (sign-off)
     - +9.3 ps
     - +7.4 ps
   * - register spread, slow (targets)
     - 74.5 ps
     - 75.3 ps
   * - hold-buffer area (targets)
     - 4.89%
     - 5.69% (3,175 buffers)
   * - SLVT share (targets)
     - 6.5%
     - 6.6%
   * - die, utilisation (targets)
     - 9,991 um2, 54.8%
     - 10,050 um2, 56.9%
   * - static IR at the workload (0.4%)
     - 0.18%
     - 0.18% (43.38 mW)
   * - scan capture, unknown bits
     - 288 masked
     - 0, no mask

The shift miss is one input. The partition's shift budget on ``upd_value``
leaves 0.4 ns after its 4.6 ns input delay, and hold repair for func at the
fast corner put seven BUFx2 (about 0.2 ns) on that path, so 150 ps of shift
uncertainty leaves it 3.2 ps short. The shift outputs, which passed by
0.5 ps before, are not among the misses. The utilisation target and the
outline goal cannot both hold on the grown netlist, and the outline is
kept. Both misses are listed in signoff/pending. The scan shift simulation
now passes with no capture mask, which the test-mode read data was for.

Not run: ``make views`` into a top build, IR at 1.25 times, and flat
timing with the top; the top has no routed database of this RTL.
