Mutants after the reset tests
=============================

Runs, with the default draw, on the RTL of commit 52136a6:

- ``signoff run signoff/spmv_engine.toml --only lock,design,bench,mutants -j 2``
- ``signoff run signoff/spmv_partition.toml --only lock,design,bench,mutants -j 2``

each once with the bench of 52136a6 and once with the bench of commit
f60d172, which adds the reset tests (doc/spec.rst, "Resets").

The lines of the second pair of runs, top then partition:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1254 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  mutants      2 of 2 items passed, 282 s

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - top
     - 52136a6
     - 25 of 30
     - 17 of 20
   * - top
     - f60d172
     - 25 of 30
     - 17 of 20
   * - partition
     - 52136a6
     - 28 of 30
     - 18 of 20
   * - partition
     - f60d172
     - 28 of 30
     - 18 of 20

The draw has moved since runs/mutants_1.rst and runs/mutants_2.rst, because
the memory wrappers gained their test registers (commit eb35141). Five of
the twelve survivors now sit in that logic, and the top fails its bar of 26
by one mutant with either bench. The reset tests catch no survivor of this
draw. Each survivor changes no output of the engine in functional mode, for
the reasons below, so no test written from the specification can catch it.
The top's mutants check stays a listed miss.

Survivors in the memory wrappers' test registers
------------------------------------------------

In test mode each wrapper returns four flops as its read data, and in
function those flops take the parity of four slices of the macro's inputs.
The functional read data never comes from them.

- Top 1 (``sram_256x64.sv:43``, a parity term stuck at 0, source bank 2),
  top 11 (``sram_128x64.sv:43``, the same in frontier bitmap 0), top 15 and
  partition 6 (``regfile_64x64.sv:47``, a parity term of the visited store
  stuck at 1), and top 27 (``regfile_128x64.sv:51``, bit 3 of an
  accumulator bank's test register stuck at 0).

They change the engine's ports only in capture, through whatever the
functional logic does with the test registers, which is a value of the
macros' inputs in the last functional cycle. The interface defines the
ports in test mode only for the group clocks, ``scan_frame`` and the scan
enable, so there is nothing to compare them with. The scan chains, which
would observe these flops directly, are inserted after synthesis and are
not in the RTL that the mutants are drawn from.
tb/wrapper_test_mode.sh checks each wrapper's read data against its test
register in test mode, but not the parity that loads the register, and it
is not a bench of the top, so it does not count here.

Other survivors
---------------

- Top 10 (``step_control.sv:119``, partition 0's ready bit ignored in the
  wait after a visited clear). Every partition receives the clear on the
  same edge over links of equal depth and drops ``ctl_ready`` in the same
  cycle, so the other three bits always agree with it. The proof cannot
  show this because it cuts out the partitions.
- Top 100 (``sram_256x64.sv:23``, a source bank's gated enable stuck at 1).
  The bank reads in every cycle, but the gather uses read data only in the
  cycle after a read it issued, and its write is the vector write, which
  also drives the enable. Only power changes.
- Top 103 (``sweep.sv:174``, the even row's reached bits loaded on every
  landing). The reached bits, the upper half of each visited store word, are
  written and never read back in function (runs/mutants_1.rst lists them as
  a weakness of the design). They reach only the store's test register.
- Top 104 (``step_control.sv:204``, the ``summary_sent`` condition stuck at
  0 in the logic of ``step_finished``). In the summary state
  ``step_finished`` is 0 on both arms of that condition, so the mutant is
  equivalent. The proof did not finish within its time.
- Partition 17 (``accumulator_bank.sv:137``), partition 90 (``sweep.sv:335``)
  and partition 108 (``accumulator_bank.sv:196``) are the survivors 17, 90
  and 108 of runs/mutants_2.rst, and their reasons there still hold: a clear
  in the modify stage is never followed one cycle later by an update to the
  same row, lane 0's result fields change only while lane 0 is not valid,
  and the extra register-file reads are used by no output.

The top's draw also had mutant 111 (``distributor.sv:156``) caught by
``test=reset_short`` in the first run and proved equivalent in the second,
where mutant 112 replaced it and was caught by ``test=test_mode``. Whether
the proof finishes inside its time decides this.

Not run: coverage, and mutants with other seeds.

After the top's timing changes
------------------------------

Run: the CI check of commit 2aec247 (``signoff run signoff/spmv_engine.toml
--only lock,design,bench,mutants,coverage -j 6``, a clean clone, empty
HOME), after the top SRAM wrappers' test registers became a twisted ring,
the distributor's room was formed for both pop outcomes and the push step's
first queue word moved to the start pulse. The draw moved with the RTL.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 581 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The control draw passes. The survivors of the whole draw, and what we know
of each:

- 8 (``step_control.sv:120``, partition 0's ready bit stuck at 0 in the
  visited wait) is top 10 above under a new number.
- 13 (``regfile_64x64.sv:47``), 28 (``regfile_128x64.sv:51``) and 15
  (``sram_256x64.sv:41``, the twisted ring's inversion) are test registers,
  which reach the ports only in capture.
- 24 (``distributor.sv:122``, the room term that the late ``issue_last``
  selects stuck at 0) withholds room in the cycle after every cycle in
  which the gather issues its last lane group. It can only slow the stream,
  and no run's edge rate fell below its floor. It has no better test yet
  and is listed.

The control draw's survivors (101, ``sram_256x64.sv:20``; 104,
``sweep.sv:174``; 105, ``step_control.sv:217``) are top 100, 103 and 104
above under new numbers. The whole draw stays one mutant short of its bar
and is listed in signoff/pending.

After the paced stream test
---------------------------

Run: ``signoff run signoff/spmv_engine.toml --only lock,design,bench,mutants
-j 2`` on commit 3c5c3cf, whose ``test=degrees`` ends with a streamed step of
64 beats that each read every source bank once and give each partition two
updates on different banks. doc/spec.rst ("Gather and distribution") states
that such a stream is taken at one beat a cycle, and the bench requires the
64 beats and the step-end beat behind them to be taken in exactly 65 cycles.
The draw is the one of the previous section.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1262 s
           fail pending/*: nothing fails under the pending row spmv_engine:mutants: remove the row

   all:     86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

Mutant 24 is now caught by ``test=degrees``:

.. code-block:: text

   65 timed edge beats taken in 126 cycles, expected 65
   ERROR cycle 76481: 65 timed edge beats taken in 126 cycles, expected 65
   BENCH FAIL

With room withheld after every last issue, the gather retires at most one
beat every two cycles. The same mutant also brings the workload down to
3,999 edges per kilocycle in a build of our own, but that run has no floor in
the bench. Its floor is the sign-off goal on ``bench_pull_edges_per_kcycle``,
which the mutants check does not read.

The whole draw meets its bar, and its pending row is removed. The four
survivors change no output of the engine outside capture:

- 8 (``step_control.sv:120``, partition 0's ready bit stuck at 0 in the wait
  after a visited clear). The four partitions receive the clear on the same
  edge over links of equal depth and drop ``ctl_ready`` in the same cycle, so
  the other three bits end the wait in the same cycle. The proof cuts out the
  partitions and cannot show this.
- 13 (``regfile_64x64.sv:47``, a parity term of partition 2's visited store
  stuck at 1) and 28 (``regfile_128x64.sv:51``, bit 3 of an accumulator
  bank's test register stuck at 0). In function the partition wrappers' test
  registers load the parity of the macro's inputs, and they reach the read
  data only while ``test_mode`` is high.
- 15 (``sram_256x64.sv:41``, the inversion of source bank 6's twisted ring).
  The top's SRAM wrappers run their test registers as a twisted ring in
  function, and select them only while their registered copy of
  ``test_mode`` is high.

The test registers therefore reach the ports only through capture, where
doc/interface.rst defines nothing but the group clocks, ``scan_frame`` and
the scan enable. The scan chains, which observe them directly, are inserted
after synthesis and are not in the RTL that the draw comes from.

The control draw's survivors are 101, 104 and 105 of the previous section,
with the same reasons.

Not run: coverage, the partition's mutants with the new bench, and mutants
with other seeds.
