Four-state reset simulation
===========================

Run: ``make reset-x`` (scripts/reset_x.py, Icarus Verilog) on the synthesised
netlists of both levels, with the kit's cell models read in place and our own
SRAM models.

The partition passed at once: no unknown output in 300 cycles after release,
and ``ctl_ready`` high from cycle 128.

The top failed twice before it passed.

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - power-up reset
     - result
   * - commit 26e1174
     - 4 cycles
     - ``result_tlast`` unknown in all 300 cycles
   * - result_tlast masked by its valid
     - 4 cycles
     - ``result_tlast`` unknown in cycle 1 after release
   * - same
     - 8 cycles
     - no unknown control output; ``edge_tready`` first high in cycle 134

The first failure was a design fault: the egress's output beat takes no reset,
and ``result_tlast`` came straight from it. It is now masked by the beat's
valid. The second is a property of the reset plan, not a fault: the reset
reaches the units through two synchroniser stages and a copy register, so a
power-up reset of four cycles releases the pin before every unit has seen a
reset edge in four-state simulation. The interface now asks for at least
eight cycles at power-up. A reset in operation may still be one cycle long,
which the bench's ``test=reset_short`` covers on RTL.

The check fails on a bad input: with the sweep's reset cut in a netlist copy,
``ctl_ready``, ``ctl_sweep_done`` and ``res_valid`` stayed unknown and the
script exited 1.

New synthesis of the top
------------------------

The top's synthesis at commit d99a08b (45,762 cells) failed the check:
``result_tvalid`` and ``result_tlast`` were unknown in every cycle from 132
after release (338 unknown samples), while the partition's netlist passed.
That netlist was not traced before the top's RTL changed again.

Both levels were synthesised again at commit 52136a6 (``make synth-partition
synth-engine``; the top 54,100 cells, 48,546 of them logic) and the check
passes on both:

.. code-block:: text

   reset_x partition: ctl_ready first high in cycle 128 after release
   reset_x partition: unknown output samples 0
   reset_x engine: edge_tready first high in cycle 134 after release
   reset_x engine: unknown output samples 0
   reset_x spmv_engine: PASS (build/flow/spmv_engine/synth.v, build/flow/spmv_partition/synth.v)

Between the two, the egress's result beats became a two-register ring with a
reset valid bit per beat, and ``result_valid`` is now read from it (commit
98abb6d). That change is the likely end of the failure, but it was not shown,
because the failing netlist was not rebuilt.

Again on the synthesis of commit 379cde8 (the rst_n gate inside the top now
``port_open`` alone, the ingress's copy of ``stream_open``, the push step's
first queue word on the start pulse; the top 53,068 cells, 47,640 of them
logic), with the same figures:

.. code-block:: text

   reset_x partition: ctl_ready first high in cycle 128 after release
   reset_x partition: unknown output samples 0
   reset_x engine: edge_tready first high in cycle 134 after release
   reset_x engine: unknown output samples 0
   reset_x spmv_engine: PASS (build/flow/spmv_engine/synth.v, build/flow/spmv_partition/synth.v)
