Mutants after the test mode exit and reset access tests
========================================================

The RTL of these runs is commit e55a7e2 with two changes:

- ``clock_control`` holds every root gate closed while the scan enable
  register reads 1 outside test mode. Before, the synchronised ``test_mode``
  cleared one edge ahead of that register, so the first edge outside test
  mode after a shift reached every group with the scan enable still set, and
  all groups shifted together.
- The partition's control checks (``sweep``, ``accumulator_bank``,
  ``update_queue``) arm once ``rst_n`` has been low on two edges in a row and
  disarm at a shift pulse.

Bench on the changed RTL
------------------------

With the committed bench and cases, ``signoff run signoff/spmv_engine.toml
--only lock,design,bench -j 4`` passes every run on the changed RTL:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 19 s

The checks still fire after the new arming. In a scratch copy with the
distributor's ``UPDATE_QUEUE_DEPTH`` raised to 16, ``test=degrees`` and
``test=reset_short`` stop on the update queue's overflow assertion
(``update_queue.sv:114`` in ``u_part0.g_bank[0]``).

With the tests below, the top and the partition configurations both pass
(``--only lock,design,bench -j 4``):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 25 s
   PASS  bench        14 of 14 items passed, 26 s

The twelve runs take 6.2 s together.

Leaving test mode with scan_en high
-----------------------------------

The scan chains are inserted after synthesis, so the RTL bench sees neither
their contents nor ``scan_out``. What it can see is the number of group pulses,
because the edge port opens on the 135th top group edge after a release.
``test=test_mode`` now ends with a fourth period of 61 cycles in test mode.
``rst_n`` is asserted on entry and released in capture, and ``scan_en`` rises
after edge 56 and stays high while ``test_mode`` falls. The sample on edge 61
withholds edges 62 to 66, so the synchronised ``test_mode`` falls inside that
frame (edge 64) with the scan enable register still set, long before the edge
port is due. The bench gives the first edge outside test mode no pulse while
the register is set (doc/interface.rst, "Test mode"), and the port then opens
in functional mode on the stated edge. A push and a pull step follow and are
checked against the model.

To show that this fails on the earlier ``clock_control``, we ran the bench on
a copy of the working tree in which only that hunk was reverted (the file
equal to commit e55a7e2's), with ``signoff run signoff/spmv_engine.toml --only
design,bench -j 4``. The copy is not a checkout, so lock was left out.

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 17 s
           fail run/test=test_mode: BENCH FAIL, after: ERROR cycle 8032: edge_tready 1 after 133 top group edges since the reset release, expected high from edge 135

The extra pulse on leaving test mode opens the port one edge early, and the
other eleven runs pass. The committed ``test=test_mode`` passes on that RTL
in a build of our own.

Resets in mid-traffic and first accesses
----------------------------------------

``rst_n`` is the only reset input. The partitions' resets are copies of it, and
the specification's other two resets (a ``VISITED_CLEAR`` write and the restart
packet) were already covered as doc/spec.rst ("Resets") describes. The result
port carries beats only in the sweep and the fetch port only in the stream
phase, and ``edge_tready`` is low from the end of the stream phase until the
swap, so no single reset can meet traffic on all three ports. We looked at the
ports in the cycle before each reset of ``test=reset_short``:

- No reset met requests or result beats being taken. The port holds stalled
  them, and by the crowded stream's reset the last request had been issued.
- The reset meant to land in a visited clear came 20 cycles after the clear
  was queued, while the last step's swap still held ``edge_tready`` low, so
  neither the clear nor any beat of the frontier load had been taken.
- After every reset ``edge_tready`` was checked on edge 135, and after the
  held sweep the empty pull step's summary on S+151, but no first request was
  timed. The steps after a reset wrote seven registers and loaded a frontier
  and a vector first.

Both reset runs now have these, generated again by model/make_cases.py:

- The visited-clear reset waits until the clear and 20 beats of the frontier
  load behind it have been taken, inside the clear's 64 cycles.
- A reset in a push step's stream phase with no port held. In
  ``test=reset_short`` a request and a response are taken on the edge before
  the reset. Once the stale responses have been taken, the restart, the
  ``DIRECTION`` and ``EDGE_BEATS`` writes and the start follow at once, and the
  first request must be taken eight edges after the restart.
- Two resets in a sweep with a result beat taken in every cycle and a register
  write on offer at the edge port. The controller withdraws the write as
  ``rst_n`` falls, which doc/interface.rst ("Reset") allows, so the restart is
  taken on edge 135. After the first reset the first request must be taken on
  edge 143, and after the second the summary of an empty pull step must be
  taken on edge 288 (S+151 with the start on edge 137).

The pull steps that time the first request read 64 row-pointer beats from
``EDGE_BASE`` 0, which hold no edge record, so their results do not depend on
the source vector kept through the reset. A new script word arms each first
access, counted from the edge that took the restart, and the run fails when an
armed access comes on another edge, without its ready, or not at all. The logs
show:

.. code-block:: text

   fetch: first request on edge 146 after reset release, restart on edge 138
   fetch: first request on edge 143 after reset release, restart on edge 135
   result stream: first beat on edge 288 after reset release, restart on edge 135

With every expected edge moved by one in a copy of the case, all three checks
fail:

.. code-block:: text

   ERROR cycle 67389: first fetch request on edge 146 after the release (ready 1), expected taken on edge 145
   ERROR cycle 72109: first fetch request on edge 143 after the release (ready 1), expected taken on edge 142
   ERROR cycle 76962: first result beat on edge 288 after the release (ready 1), expected taken on edge 289

model/make_cases.py also deleted the whole of tests/cases before writing, which
removed the hierarchy_skew and nested_drc inputs of other checks. It now
replaces only its own folders.

Mutants
-------

Runs, with the default draw:

- ``signoff run signoff/spmv_engine.toml --only lock,design,bench,mutants -j 4``,
  first with the tests above, and again after the paired stream below and
  after the withdrawn packet, which gave the same verdicts
- ``signoff run signoff/spmv_partition.toml --only lock,design,bench,mutants
  -j 4``, once, with the paired stream and before the withdrawn packet

.. code-block:: text

   top, first run       all:     86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
                        control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   top, last run        all:     90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
                        control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   partition            all:     93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
                        control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - level and draw
     - bench
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - top, runs/mutants_3.rst
     - commit 3c5c3cf
     - 26 of 30
     - 17 of 20
   * - top, this RTL
     - commit e55a7e2
     - 26 of 30
     - 18 of 20
   * - top, this RTL
     - with the test mode and reset tests
     - 26 of 30
     - 18 of 20
   * - top, this RTL
     - with the paired stream as well
     - 27 of 30
     - 18 of 20
   * - partition, runs/mutants_3.rst
     - commit f60d172
     - 28 of 30
     - 18 of 20
   * - partition, this RTL
     - with the paired stream
     - 28 of 30
     - 18 of 20

The row for the bench of commit e55a7e2 is not a sign-off run. We built the
draw's mutated top with that bench and ran every bench run on the six
survivors of the first run and on mutants 17 and 91, the two that
``test=test_mode`` caught. The six survive and 17 and 91 fail in
``test=test_mode`` as before. Every other mutant was caught by a run whose case
the new tests leave as it was.

Survivor 0 gets a test
~~~~~~~~~~~~~~~~~~~~~~

Mutant 0 (``distributor.sv:224``, ``!below`` stuck at 0) sits in the search
that takes the second grant from the lanes before the rotating pointer when
exactly one asking lane is at or after it, in this draw for lane 6 of
partition 1. The partition then takes one update in that cycle instead of two.
Values stay right and only the rate drops. The paced stream of
``test=degrees`` never reached that search, because partition p used lanes 2p
and 2p+1 and the pointer always ended past both.

``test=degrees`` now ends with a second paced stream of 128 beats and the
step-end beat. In each of eight segments every partition takes the updates of
a pair of lanes, and the first beat of each pair of beats holds only the lower
lane of every pair, which leaves the pointer between the two, while the second
holds both. Over the segments each of lanes 1 to 6 is once the lower lane of
every partition. Every beat is issued whole in one cycle and sent on at once,
so doc/spec.rst ("Gather and distribution") has it taken at one beat a cycle,
and the bench requires the 129 beats in exactly 129 cycles. The bench now
takes several timed spans in a run, one after another. With the mutant:

.. code-block:: text

   129 timed edge beats taken in 134 cycles, expected 129
   ERROR cycle 79364: 129 timed edge beats taken in 134 cycles, expected 129

A first version with a single lower-lane beat per segment lost one grant per
segment, which the fifth entry of the lane buffer absorbed, and the mutant
passed. Repeating the lower-lane beat makes the lost grants add up.

Survivors left
~~~~~~~~~~~~~~

None of these changes an output of the engine outside capture:

- Top 8 (``step_control.sv:121``, partition 0's ready bit stuck at 0 in the
  wait after a visited clear). A partition's ``ctl_ready`` follows only its
  reset and the clear pulse, which reach all four partitions on the same edge
  over links of equal depth, so the other three bits end the wait in the same
  cycle. The proof cuts out the partitions and cannot show this.
- Top 10 (``regfile_64x64.sv:47``, a parity term of partition 2's visited store
  stuck at 1), top 15 (``sram_256x64.sv:41``, the inversion of source bank 6's
  twisted ring) and partition 6 (``regfile_64x64.sv:47``, an address bit in the
  visited store's parity). These are test registers, which replace the read
  data only in test mode, and so reach the ports only through capture, where
  doc/interface.rst defines nothing but the group clocks, ``scan_frame`` and
  the scan enable.
- Top 100 (``sram_256x64.sv:20``, source bank 0's gated enable stuck at 1). The
  bank then reads in every cycle. The write enable is gated on its own, so the
  array does not change, and the gather takes read data only in the cycles
  after a read that it issued (``array_served`` and ``data_served``), whose
  address is unchanged. In shift the test register replaces the read data.
  Only power changes.
- Top 103 (``step_control.sv:221``, the ``summary_sent`` condition stuck at 0
  in the logic of ``step_finished``). ``step_finished`` is cleared at the top
  of the clocked block and set only in the swap state, so both arms give 0 in
  the summary state. The proof did not finish in its time.
- Partition 17 (``accumulator_bank.sv:137``), 90 (``sweep.sv:333``) and 107
  (``accumulator_bank.sv:196``) are survivors 17, 90 and 108 of
  runs/mutants_2.rst, and the reasons there still hold.

Not run or not checked
----------------------

- Coverage, gatesim and mutants with other seeds were not run.
- No netlist has the new ``clock_control``, so neither the scan shift
  simulation nor the four-state reset simulation has been run on it.
- The first request and result after a ``VISITED_CLEAR`` are not timed,
  because the interface states no edge for them. Only their results and order
  are checked.
