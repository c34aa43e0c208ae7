Partition mutants
=================

Runs: ``signoff run signoff/spmv_partition.toml --only mutants -j 4``, the
partition's own draw of 30 mutants over all modules and 20 in control logic,
caught by the top-level bench with the mutated partition in place.

.. list-table::
   :header-rows: 1

   * - bench
     - all
     - control
   * - commit 1906b83
     - 28 of 30
     - 17 of 20
   * - commit 96240a5
     - 29 of 30
     - 18 of 20

Two survivors got tests:

- Survivor 2 (``sweep.sv:257``, a constant bit in ``lower - 16'd1``) clears
  one bit of ``second_hot``, so a row whose results sit at entries 8 and 9
  leaves one result a cycle. Values and order are kept and only the rate
  drops. ``test=degrees`` now ends with a sweep in which most rows hold two
  results and checks the sweep's rate against a floor of 5,300 results per
  kilocycle: 5,805 without the mutant, 4,778 with it.
- Survivor 95 (``accumulator_bank.sv:156``, bank 1's ``modify_update`` not
  reset) writes and retires an update one cycle after a one-cycle reset, and
  step_control then counts one record too few. The reset runs now end with a
  reset during a pull step on the crowded tile and a push step whose single
  result is checked, which fails with the mutant in ``reset_short``.

Three survivors change no output of the engine, so no bench run can catch
them:

- Survivor 17 (``accumulator_bank.sv:136``, ``!modify_clear`` stuck at 1 in
  ``carried_base``) needs a clear in the modify stage with an update to the
  same row one cycle behind it. Clears come from the sweep and from the clear
  after reset, and neither can be followed by an update that soon.
- Survivor 90 (``sweep.sv:333``, ``take_first`` stuck at 1) changes lane 0's
  result fields only while lane 0 is not valid, and the egress reads them only
  with the valid bit.
- Survivor 108 (``accumulator_bank.sv:194``, ``read_sweep`` stuck at 1) makes
  a register file read every cycle, and no output uses the extra reads. The
  sign-off's set-aside analysis for such RAM reads did not finish on it.

A bench of the partition's own ports could reach survivors 17 and 90; the
project has none.
