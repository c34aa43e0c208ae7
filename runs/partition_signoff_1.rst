Partition sign-off, first whole runs
====================================

Runs: ``signoff run signoff/spmv_partition.toml`` on the routed partition of
partition_route_1.rst (final.odb, final.gds, views from final.spef).

First run
---------

The first whole run passed every layout, logic and deck check, and failed
only where signoff/pending still listed the partition as unrouted. Four
function checks could not build the bench:

.. code-block:: text

   error run: the bench does not build: %Error: rtl/spmv_engine.sv:561:57:
   Can't find definition of 'UPDATE_QUEUE_DEPTH' in dotted variable/method:
   'u_part0.UPDATE_QUEUE_DEPTH'

The top compared the distributor's depth with the partition's through a
hierarchical reference. A hardened partition's netlist, and sign-off's mutant
copies of it, carry no parameters, so gatesim, power, IR and mutants of the
partition never started. The comparison is now ``scripts/check_depth.py`` in
CI (it fails on a copy of the distributor with depth 12). The top's
synthesised netlist is the same with and without the assertion.

Runs on record
--------------

The second run, with the bench being extended while it ran, gave the same
layout and timing figures. The third, on commit 96240a5 with
``--record``, is the one in runs/signoff.csv:

.. code-block:: text

   SIGNOFF OPEN spmv_partition (not signed off): 24 passed; open: gatesim,
   ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func and capture, slow
     - +11.2 ps
   * - setup slack, shift, slow
     - -74.8 ps (31 of 69 outputs)
   * - hold slack, func and capture, fast
     - -1.3 ps (``ctl_sweep_start`` to ``sweep_start``)
   * - hold slack, shift, fast
     - +4.1 ps
   * - clock skew / port skew
     - 67.5 ps / 42.6 ps
   * - utilisation, die
     - 53.5%, 10,050 um2
   * - cell area
     - 3,748 um2
   * - wire, vias, router violations
     - 150,863 um, 279,822, 0
   * - power at the workload
     - 42.95 mW (register files at their set 2.0 mW)
   * - static IR drop
     - 0.70% VDD, 0.73% VSS against 0.4%

Mutants came out at 29 of 30 and 18 of 20 (runs/mutants_2.rst), coverage at
100% of lines and branches. What stays open:

- Shift outputs. The partition's shift-mode outputs have 0.4 ns after the
  clock's mean arrival, and the group clock carries 150 ps of setup
  uncertainty against 30 ps in func, so ``res_vertex`` and ``res_value`` miss
  by up to 75 ps where func passes.
- Hold at one input (1.3 ps) and four inputs without a port buffer. The ECO
  that should have mended both is recorded in partition_route_1.rst.
- IR. The worst point is beside the BUFx12 that clocks a register file at the
  macro's edge. The M5 and M6 straps on a 5.4 um pitch leave that corner
  short, and the drop is nearly twice the partition's share.
- Gatesim from all ones. Every run passes from the three random starts and
  fails from all ones on the first ``top_clk`` pulse, at 2.5 ns. There the
  latency assertion in ``step_control`` sees its unit's reset copy, the probe
  flag and its age at their power-up values (1, 1 and 31) before any reset has
  reached the unit. With ``+verilator+error+limit+100`` the rest of the run
  passes with the same figures as the random starts. A flag that is set once
  the reset copy has been low, and that gates the check, passes all 11 runs
  from all ones on both netlists, and 150 seeds of ``test=barrier`` (16 of
  which hit the same assertion before reset without it). It changes the top's
  synthesised netlist, so it waits for the next top run.
