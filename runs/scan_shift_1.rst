Top scan shift from separate start states
=========================================

Run: ``scripts/scan_shift.py --level engine --threads 2`` on the tree-stage
databases of runs/top_timing_4.rst, trial 4 (the top's ``cts.odb`` and the
partition's clock-tree database, each with its own chain list). No routed
top of the current RTL exists, so this is not the final netlist that
``make scan-shift-engine`` reads.

Until this run the four capture runs, which are the only runs that check
every chain's data, took their start state from the pattern seed, so all
four started the phase counter, the scan enable register and the
``test_mode`` synchroniser in one state. The ten start runs drew their own
states but run 40 frames, too few for any bit to pass a chain of 3,326
flops. The bench now takes the start state from ``+start_seed``, and each
capture run passes its own, while the four still shift the same pattern so
that their unloads can be compared.

.. code-block:: text

   scan_shift pulses capture_a: PASS start phase 1 enable 0 synchroniser 11, 10016 frames: ...
   scan_shift pulses capture_b: PASS start phase 1 enable 0 synchroniser 00, 10016 frames: ...
   scan_shift pulses capture_c: PASS start phase 6 enable 1 synchroniser 11, 10016 frames: ...
   scan_shift pulses capture_d: PASS start phase 6 enable 0 synchroniser 11, 10016 frames: ...
   scan_shift chain 1: PASS 3331 flops (4 x 527 in the partitions, 1223 at the top), inverted 1: ...
   scan_shift capture: PASS 0 unknown capture bits in the unload (chains 0 to 7: 0, 0, 0, 0, 0, 0, 0, 0)
   scan_shift engine: PASS

The start runs covered phases 1 and 3 to 7. Every chain (3,326 to 3,331
flops) shifts exactly its length from each of the four capture starts, and
the capture has no unknown bit. The build took 362 s and the 14 runs 84 s.

The same databases with two bad inputs, ``--start-seeds 2 4 8`` (phases
1, 1 and 1) and ``--wrong-expected 1 5000`` (one expected bit of chain 1
inverted):

.. code-block:: text

   scan_shift pulses: FAIL the seeds started the phase counter only in [1, 6]
   scan_shift chain 1: FAIL 3331 flops (4 x 527 in the partitions, 1223 at the top), inverted 1: capture_a 1 of 3349 bits wrong, first in frame 5000, ...
   scan_shift engine: FAIL

Not run: the partition level, which has no phase counter, the activity
build, and any final netlist.
