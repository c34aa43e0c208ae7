Partition at UPDATE_QUEUE_DEPTH 8 (route 8)
===========================================

The update-queue depth now defaults to 8, the depth that the specification
names for the pull rate, in place of 14. The partition was rebuilt from
synthesis by ``make backend-partition`` at eight threads, twice: build A on
the outline that the floorplan script derives with its 5% growth allowance,
and build B on an outline derived with the growth that build A measured.
The top of runs/top_fixes_6.rst is built on build A.

Synthesis gives 21,663 cells (19,614 logic cells, 3,553 flops, 2,788.9 um2)
against 24,826 cells (22,103 logic cells) at depth 14. The workload gives
5,148 edges per kilocycle at every depth from 4 to 16
(runs/depth_sweep.csv).

Outline
-------

The floorplan script sizes the core for 53% utilisation from the scan
netlist (3,077.3 um2 of cells with their scan twins and lockup latches),
a growth allowance for the tree, hold buffers, repair and taps, and the
macros (1,357.7 um2), at the band's fixed core height of 119.88 um.

.. list-table::
   :header-rows: 1

   * - figure
     - build A (5% allowance)
     - build B (15% allowance)
   * - core, die
     - 72.25 x 119.88 um, 74.41 x 122.04 um (9,081.2 um2)
     - 77.11 x 119.88 um, 79.27 x 122.04 um (9,674.4 um2)
   * - cells, taps and macros over the core (target 53% plus or minus 2)
     - 4,882 of 8,662 um2, 56.4%
     - 4,847 of 9,244 um2, 52.4%
   * - sign-off
     - PASS, setup +6.2 ps (slowest mode), hold +8.5 ps (fast)
     - FAIL on electrical only: slew 321.7 ps against 320 at two pins
       (``place3903/A``, ``place3902/A``), setup +8.1 ps, hold +8.4 ps
   * - register spread within the group (limit 80 ps)
     - 71.0 ps
     - 57.1 ps
   * - hold-buffer area (under 8%)
     - 5.56% (2,656 buffers)
     - 4.97% (2,354 buffers)
   * - SLVT share (at most 32%)
     - 8.0%
     - 6.7%
   * - top at placement (runs/top_fixes_6.rst)
     - -230.6 ps, TNS -742.0 ps
     - -599.0 ps, TNS -131,850.9 ps

Build A's cells, taps and macros grew 14.5% from the scan netlist to the
routed block (3,077 to 3,524 um2 of cells and taps), against the 5% the
script allowed, so it came out at 56.4%. Build B allows 15% and meets the
target. The partition now has an ECO stage of threshold swaps on its routed
database (``flow/eco.tcl`` in func, then shift), as the top has, and on
build B it cleared both slew pins with one swap (setup +16.0 ps in shift
after it). On build A it makes no swap.

Build B's outline made the top 349.3 um wide instead of 329.9 um, and the
top's global placement then split the egress across the spine: 474 of
its 1,728 result-store flops stood at x under 60 um, beside partition 0,
and most of the beat registers under the notch, and the store reads crossed
the spine from x = 263 um to 7 um and back (-599.0 ps at
``u_egress/transfer_vertex[1][19]``). A placement region over the spine
under the notch for the egress's 8,278 cells, inclusive or suggested, left
global placement exactly as it was (-600.07 ps both). With no fix for the
egress placement in this session, the partition stays on build A and its
utilisation stays listed in signoff/pending.

Build A's own checks
--------------------

Sign-off of build A, on the database written by the ECO stage (no swap):

.. code-block:: text

   SIGNOFF PASS spmv_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   synth_cells=21663 die_area_um2=9081.2 core_area_um2=8661.6 cell_area_um2=3485.1
   setup_slack_ns=0.006154 hold_slack_ns=0.008536 power_mw=42.972

- ``make scan-shift-partition``: every chain passes (444 and 445 flops), no
  unknown capture bit. ``make scan-inputs-partition``: the eight scan
  inputs reach only SI pins.
- ``make targets-partition``: register spread 71.0 ps (limit 80), SLVT
  8.0%, hold buffers 5.56%, chain balance 0.2%; utilisation 56.4% fails
  (53% plus or minus 2), listed.
- ``make views-check-partition``: 101 of 101 items pass.

The partition's fast hold slack is 8.5 ps; flat timing of the top reads the
partition's hold inside the hierarchy (runs/top_fixes_6.rst).
