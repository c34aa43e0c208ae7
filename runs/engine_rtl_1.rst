Top RTL comparison on the synthesised netlist
=============================================

Run: ``signoff run --only rtl`` at commit 52136a6 on databases written from
the synthesised netlists of both levels (the netlist read into OpenROAD and
written out, with no floorplan), through a copy of each configuration whose
``odb`` names that database. The top's copy gives the partition an early
abstract and timing view made from a placed partition database, because the
check reads the block's Liberty. The top was also run on the same database
after the scan swap of flow/lib/scan.tcl (every flop an SDFH with its SE on
the internal ``scan_enable``, clock gate test enables on the same net), with
the chains not stitched.

The whole run on record (runs/engine_signoff_2.rst, 6,805 of 6,877
registers' next states differing and 2,117 RTL registers without a partner)
used a routed netlist that this build does not have, so those figures were
not reproduced here.

Cause
-----

The comparison pairs registers by name, and our synthesis gave some flops
the name of another RTL bit.

- Register arrays went through ``memory -nomap`` in synth's coarse stage.
  ``opt_mem`` drops the constant bits of a word and ``opt_mem_widen`` joins
  words, and ``memory_map`` then numbers the flops by the narrowed or widened
  word. In ``fetch`` the six constant low bits of ``channel_address`` were
  dropped, so ``channel_address[0][0]`` held RTL bit 6. The gather's
  ``access_lanes`` (eight words of 26 bits) came out as two words of 104
  bits, and the egress's ``beats`` lost the result fields that are always 0.
  Each such flop was paired with the wrong RTL bit or with none.
- The ingress ``mode`` machine was recoded one-hot, and ``rename -wire`` gave
  the six one-hot flops the names ``mode[0]`` to ``mode[5]`` of the 3-bit RTL
  register. Three further flops kept private names (``u_ingress._6887_`` to
  ``_6889_``), and ``edge_ready`` and ``stream_closed`` differed through them.

.. code-block:: text

   fail outputs: 324 of 565 outputs differ from the RTL: fetch_araddr[0], ...
   fail registers: 1397 of 8253 registers' next states differ from the RTL:
        u_egress.beats[0][100], ...
   note: 1980 registers of the RTL have no partner: u_gather.array_lanes[7][24], ...
   note: 1550 registers of the final netlist have no partner: u_distributor.buffer[0][222], ...

Fix
---

flow/synth.tcl now runs the steps of synth's coarse stage itself, without
``fsm``, ``opt_mem`` and ``opt_mem_widen`` (and with ``memory_share
-nowiden``). Every flop keeps the word and bit of the RTL register it holds,
and ``opt_dff`` still removes the constant ones. A first attempt mapped every
array to flops straight after ``proc``. That fixed the names but added 1,806
cells to the egress, because the memory passes that merge write ports and
read registers did not run, so it was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - outputs
     - registers' next states
     - macro inputs
     - without a partner (RTL, netlist)
   * - top, stock coarse stage
     - 324 of 565 differ
     - 1,397 of 8,253 differ
     - 736 of 1,270 differ
     - 1,980, 1,550
   * - top, arrays mapped after ``proc``, ``fsm`` kept
     - 565 equal
     - 4 of 9,762 differ
     - 2 of 1,270 differ
     - 0, 3
   * - top, this fix
     - 565 equal
     - 9,745 of 9,769 proved, 24 on random runs
     - 1,270 equal
     - 0, 0
   * - top, this fix, after the scan swap
     - 565 equal
     - 9,662 of 9,689 proved, 27 on random runs
     - 1,270 equal
     - 0, 0
   * - partition, this fix
     - 61 equal
     - 4,204 of 4,218 proved, 14 on random runs
     - 728 equal
     - 0, 0

The last three pass, with no difference in 64 random runs of 20,000 cycles.
The points left to random runs are the test registers of the SRAM and
register-file wrappers, which take the parity of the macro's inputs. With
only ``scan_en`` held, the scan-swapped netlist passes as well, so the
internal scan enable and the clock gates' test enables are not a cause. A
further run that also held every ``SDFH*/SE`` and ``ICG*/SE`` pin at 0 gave
the same verdict, so ``[[inserted]]`` stays as it was.

The synthesis is no larger:

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - flops
     - cell area (um2)
   * - top, before
     - 48,546
     - 9,777
     - 6,871.2
   * - top, after
     - 48,508
     - 9,771
     - 6,855.5
   * - partition, before
     - 22,715
     - 4,215
     - 3,295.1
   * - partition, after
     - 22,713
     - 4,213
     - 3,294.2

``make reset-x`` passes on both new netlists (no unknown output sample,
``ctl_ready`` first high in cycle 128, ``edge_tready`` in cycle 134). The RTL
did not change, so the bench was not run again. ``signoff run --early`` on
the new top netlist passes sdc, constrained and exceptions (SIGNOFF PARTIAL,
the partition's paths not judged for want of its Liberty).

Not checked here: the rtl check on a stitched and routed netlist, and
timing of the new netlists. Both levels need a new layout before a whole run
can judge ``spmv_engine:rtl``, and the partition's signed-off layout predates
this synthesis.
