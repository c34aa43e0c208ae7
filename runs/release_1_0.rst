Release 1.0 run
===============

``RELEASE=1 make signoff`` from a clean clone of commit 26b338a with an
empty build folder, on this machine with the thread counts that make pins
(eight, twelve for the top's routing). It rebuilt both levels, signed each
off with ``--record`` (runs/signoff.csv), ran our own checks and the view
read-back, and ran ``signoff run --release`` on each level. Started at
08:18 and done at about 14:05.

.. code-block:: text

   signoff: PASS partition_backend (42 min)
   signoff: PASS partition_signoff (19 min)
   SIGNOFF PASS spmv_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff: PASS partition_scan_shift (4 min)
   signoff: FAIL partition_targets (0 min, log build/signoff_all/partition_targets.log)
   signoff: PASS partition_scan_inputs (0 min)
   signoff: PASS partition_views (1 min)
   signoff: PASS engine_backend (165 min)
   signoff: FAIL flat_timing (11 min, log build/signoff_all/flat_timing.log)
   signoff: PASS reset_x (0 min)
   signoff: PASS engine_scan_shift (16 min)
   signoff: FAIL engine_views (12 min, log build/signoff_all/engine_views.log)
   signoff: FAIL engine_signoff (44 min, log build/signoff_all/engine_signoff.log)
   SIGNOFF FAIL spmv_engine (not signed off): 23 passed; failed: electrical; open: gatesim, size, drc, slack, clocks; not applicable: lock, frozen, antenna, faults, record
   signoff: FAIL engine_targets (0 min, log build/signoff_all/engine_targets.log)
   signoff: PASS ir_125 (9 min)
   signoff: PASS nested_drc (0 min)
   signoff: PASS partition_release (19 min)
   SIGNOFF PASS spmv_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff: FAIL engine_release (37 min, log build/signoff_all/engine_release.log)
   SIGNOFF FAIL spmv_engine (not signed off): 24 passed; failed: gatesim, size, drc, slack, clocks, electrical; not applicable: lock, frozen, antenna, faults
   signoff: 11 passed, 6 failed

The partition's back end gave a final DEF, netlist and slow view identical
byte for byte to those of runs/partition_route_6.rst.

Verdicts
--------

- ``spmv_partition``: SIGNOFF PASS, and PASS under the release bars.
- ``spmv_engine``: SIGNOFF FAIL, and FAIL under the release bars. The one
  failure outside the pending list is ``electrical``: every electrical item
  passes, and the check fails because the commit still listed the 37 slew
  pins of runs/top_fixes_1.rst, which the last slew repair at global route
  (commit e354492) removed. Without that stale row the verdict would have
  been SIGNOFF OPEN. The release bars fail every open item.

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - item
     - runs/top_fixes_1.rst
     - release run
   * - setup, func and capture, SS (ps)
     - -8.8 (6 and 7 endpoints)
     - -5.7 (1 endpoint, ``edge_tdata[394]`` into ``u_ingress/record_edge[6]``)
   * - setup, shift, SS (ps)
     - -7.4
     - passes
   * - hold, shift, FF (ps)
     - -90.1 (8 scan inputs)
     - -1.1 (1 endpoint, ``scan_in[0]`` into ``u_part3/scan_in[0]``)
   * - port register skew (ps, limit 50)
     - 84.9 at ``scan_frame``
     - 80.9 at ``scan_frame`` (798.2 against a mean of 717.3)
   * - clock pin slew, TT (ps, limit 60)
     - 60.1
     - 47.4, passes
   * - pins over the slew limit
     - 37
     - 0
   * - gate-level simulation
     - ``test=test_mode`` fails
     - the same, on this commit's partition checks
   * - DRC
     - 1,180 M4.W.3 markers on the register-file bars
     - 1,330, all on the bars (``make nested-drc-engine`` passes)
   * - size (logic cells, limit 45,000)
     - 48,379
     - 48,379
   * - power (mW, pull workload)
     - 251.2
     - 251.4

Own checks on the release pair:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - FAIL: func setup -35.1 ps slow, hold -1.3 ps fast; capture setup
       -46.1 ps slow, hold -1.3 ps fast; shift passes (setup +2.9 ps slow,
       hold +0.5 ps fast)
   * - top targets
     - FAIL: spread within the group 109.1 ps against 80, skew through the
       hierarchy 147.0 ps against 100; channels, SLVT share (3.2%),
       hold-buffer area (4.91%, 6,105 buffers) and chain balance pass
   * - partition targets
     - FAIL: utilisation 56.4% against 53 plus or minus 2; the rest pass
   * - scan shift, both levels
     - PASS, no unknown capture bit
   * - four-state reset
     - PASS
   * - IR at 1.25 times
     - PASS: top pull 1.463% (VDD), shift 0.749%; partition pull 0.275%,
       shift 0.045%, against shares of 2.5% and 0.5%
   * - nested DRC
     - PASS: all 1,330 M4.W.3 markers on register-file bars
   * - views read-back
     - partition 101 of 101; top 100 passed, 54 failed (``scan_frame`` and
       ``scan_out``, runs/top_fixes_2.rst)

What changed after the release
------------------------------

Later commits carry the partition check arming that passes gate-level
simulation in test mode (runs/top_fixes_2.rst, partition rebuilt in
runs/partition_route_7.rst), ``clock_control``'s enable copies for the
root gates, the ``scan_frame`` hang and the tree's buffer spacing, judged at
the tree stage and global route in runs/top_fixes_2.rst. No top has been
built to GDS with them.
