Partition rebuilt with the re-armed control checks
==================================================

The partition's simulation-only control checks (``sweep``,
``accumulator_bank``, ``update_queue``) now arm once ``rst_n`` has been low
on two edges in a row and disarm at a shift pulse, so that one scan-loaded
reset copy reading low no longer arms them in the top's gate-level test mode
run (``runs/top_eco_1.rst``). ``update_queue`` takes ``scan_shift`` for
this. The change is in the RTL of commit 5224e75, and the partition was
rebuilt from synthesis with it.

Runs, in the main build on a new machine with an empty build folder:

- ``make backend-partition`` with eight threads (1 h, including a global
  route that was started again after it read a flow script while that file
  was being written, and stopped on ``invalid command name "k_scene"``).
- ``signoff run signoff/spmv_partition.toml -j 4`` (15 min), and again with
  ``--record`` (SIGNOFF PASS, figures in runs/signoff.csv).
- ``make scan-shift-partition targets-partition scan-inputs-partition``.

Synthesis and flow
------------------

The netlist has 22,582 logic cells (25,276 cells, 4,165 flops) against
22,606 on the previous build. The checks' flops have no load in synthesis,
so the difference is in the mapping.

.. code-block:: text

   FLOORPLAN core width 80.89 um held to 80.19 um by the outline
   MODE spmv_partition.shift.sdc setup wns slow 21.6 ps after repair
   [INFO RSZ-0032] Inserted 2840 hold buffers.
   STAGE global_route setup wns slow -10.9 ps
   ROUTE detailed route violations 0
   STAGE final setup wns slow 5.3 ps
   STAGE final hold wns fast 9.3 ps
   STAGE final register clock slow 343.6 to 411.5 ps, spread 67.9 ps

Sign-off
--------

.. code-block:: text

   PASS  slack        54 of 54 items passed, 315 s
   PASS  gatesim      22 of 22 items passed, 790 s
   PASS  drc          3 of 3 items passed, 846 s
   PASS  mutants      2 of 2 items passed, 880 s
   SIGNOFF PASS spmv_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - partition_route_5, second build
     - this build
   * - logic cells
     - 22,606
     - 22,582
   * - setup, shift, SS (ps)
     - +2.2
     - +2.9
   * - setup, func and capture, SS (ps)
     -
     - +17.9
   * - hold, FF (ps)
     - +10.4
     - +10.8
   * - utilisation
     - 56.6%
     - 56.4%
   * - clock pin slew (ps)
     -
     - 48.1
   * - static IR drop (sign-off's own check)
     -
     - 0.18%
   * - router violations
     - 0
     - 0

Own checks:

.. code-block:: text

   scan_shift balance: PASS chains 520 to 521 flops, longest 0.2% over shortest (limit 10%)
   scan_shift capture: PASS 0 unknown capture bits in the unload (chains 0 to 7: 0, 0, 0, 0, 0, 0, 0, 0)
   PASS skew within the stagger group: 67.9 ps over 4173 register clock pins, limit 80 ps
   FAIL utilisation 56.4%, target 53% +- 2 points (5422 um2 of cells, taps and macros over a 9613 um2 core, fill and decap left out)
   PASS SLVT share 7.0% of 29367 cells, limit 32%
   PASS hold-buffer area 5.27% of cell area, limit under 8% (2908 buffers named hold<n> by hold repair)
   PASS chain balance 0.2%, limit 10% (8 chains of 520 to 521 flops, (longest - shortest) / longest)
   PASS scan_inputs: 8 scan inputs reach only the SI pins of 8 flops, each enabled by scan_en

The timing views' clock files give the registers' mean arrival from the
clock pin as 335.3 ps slow, 240.4 ps typical and 185.1 ps fast.

The utilisation stays outside 53% plus or minus 2 points, as listed in
``signoff/pending``. The top has not yet been signed off against this
partition.

Hand-off views
--------------

``make views-check-partition``, with ``-o`` on the final database, DEF,
SPEF and GDS, so that make took them as they stand after a later edit of
the partition's check RTL had been reverted, collects the views into
``build/views/spmv_partition`` and reads them back:

.. code-block:: text

   PASS liberty fast arc types: compared setup, hold, clock to output and through arcs; left out max_clock_tree_path min_clock_tree_path
   views_check spmv_partition: 101 passed, 0 failed
