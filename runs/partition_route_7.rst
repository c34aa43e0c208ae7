Partition rebuild for the check arming (route 7)
================================================

The partition's simulation checks now arm only on edges outside test mode
(runs/top_fixes_2.rst). They feed no logic, but the changed RTL changes the
netlist that synthesis hands to ABC, so the partition was rebuilt by
``make backend-partition`` at commit 7d66996 (eight threads, as make pins
them). Synthesis gives 25,363 cells against 25,276 before.

.. code-block:: text

   SIGNOFF PASS spmv_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns=0.012889 hold_slack_ns=0.005958 synth_cells=25363 die_area_um2=10050
   cell_area_um2=4028.4 wire_length_um=1.6432e+05 power_mw=43.297

.. list-table::
   :header-rows: 1

   * - figure
     - runs/partition_route_6.rst
     - this rebuild
   * - setup slack, worst mode and corner (ps)
     - +2.9
     - +12.9
   * - hold slack, fast (ps)
     - +10.8
     - +6.0
   * - register spread within the group (ps)
     - 67.9
     - 72.9
   * - hold-buffer area
     - 5.27%
     - 5.01% (2,767 buffers)
   * - SLVT share
     - 7.0%
     - 6.8%
   * - utilisation (target 53% plus or minus 2)
     - 56.4%, listed
     - 56.4%, listed
   * - views read back
     - 101 of 101
     - 101 of 101

The scan shift simulation passes on every chain (520 to 521 flops) with no
unknown capture bit, and the eight scan inputs reach only SI pins
(``make scan-shift-partition``, ``make scan-inputs-partition``). The
partition's fast hold slack is 6.0 ps. Flat timing has read hold inside a
block 4 to 6 ps worse than the block alone, so that margin is thin, and no
top has been built against this partition yet.

The same make target, run from an empty build folder at commit 26b338a,
gave a final DEF, netlist and slow view identical byte for byte to those of
runs/partition_route_6.rst, so the partition's back end repeats at its
pinned thread count.
