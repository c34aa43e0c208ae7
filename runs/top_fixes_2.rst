Top fixes, second round
=======================

Gate-level simulation in test mode
----------------------------------

On the top of runs/top_fixes_1.rst, ``signoff run --only gatesim`` passed
23 of 24 items. ``final/test=test_mode`` failed from every start, first on
``sweep.sv:374`` and, with the partition checks disarmed while test_mode is
high, on ``accumulator_bank.sv:227`` in partition 1 at 1534 ns. In that
simulation the top is the scan netlist and the partitions are their RTL.

A trace of the second failure (seed 1) showed no design fault:

- ``rst_n`` at the pin is still high at 1534 ns and the reset synchroniser
  (not scanned) reads 1 throughout.
- The top's last shift pulse (1519.5 ns) loaded partition 1's reset copy
  ``g_link[1].u_link.reset_n`` with 0. Partition 1 saw that low at its shift
  edge (1521.5 ns, test_mode high) and again on the first edge after test
  mode (1525.5 ns). The top clock did not pulse in between, so the copy did
  not move, and the checks armed on what looked like a two-edge reset.
- The distributor's scan-loaded queue state then sent updates
  (``upd_valid[3:2] = 11`` at 1530.5 ns) while the sweep was clearing, and the
  exclusion check fired. The real reset reaches the link copies at 1537.5 ns.

The specification requires a reset after a scan test before functional use,
so the checks armed too early. Outside test mode every partition edge is a
top edge and the synchroniser is not scanned, so two lows in a row with
test_mode low need a real reset. The checks in ``sweep``,
``accumulator_bank`` and ``update_queue`` now count only edges with
test_mode low towards arming, and still disarm at a shift pulse.
``update_queue`` takes test_mode for this alone. The checks feed no logic,
so the partition's netlist is unchanged (no ``reset_applied`` or
``reset_low`` cell in its synthesis or final netlist).

.. code-block:: text

   gatesim on the netlist of runs/top_fixes_1.rst, partitions from the new RTL
   synth/test=test_mode   passes from seed1, seed2, seed3, ones
   final/test=test_mode   passes from seed1, seed2, seed3, ones
   24 of 24 gate-level items pass (the 25th item asked for the pending row's removal)
   bench: 15 of 15 items pass, figures unchanged

Each changed check was seen to fire on a bad input in a copy of the RTL:
``bank_clear`` also asserted while idle fires ``accumulator_bank.sv:228``
(bench tests workload and test_mode), credits reset to 17 fire
``sweep.sv:375``, and a queue count that ignores departures fires
``update_queue.sv:116`` in workload. A queue depth of 8 instead of 14 was
not caught, since no bench run fills a queue past 8.
