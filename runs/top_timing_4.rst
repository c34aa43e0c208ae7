Top timing at placement after the RTL timing changes
====================================================

Runs: the top's stages from synthesis to detailed placement (``make
place-engine``, six threads), and in trials 1 and 4 also the tree stage
(``make cts-engine``), in scratch worktrees of main with their own build folders.
The partition's views there were written from its clock-tree database
(``views_cts``), as make does until the routed partition exists. Path
classes come from a scratch read of each database (every failing endpoint
at the slow corner, grouped by start and end unit), which is not kept. The
gate is -30 ps or better at placement with ideal clocks.

.. list-table::
   :header-rows: 1

   * - trial
     - RTL and flow
     - logic cells (synthesis)
     - global placement WNS / TNS
     - detailed placement WNS / TNS
   * - 1
     - the six RTL timing commits 2195826 to 3b2043f on eb35141
     - 48,546
     - -252.7 ps / -15,150 ps
     - -199.0 ps / -13,570 ps
   * - 2
     - 1 with commits 0145073 and 0f34388, and scan grouping by clock gate
     - 47,633
     - -993.7 ps / -771,705 ps
     - -1,016.5 ps / -768,989 ps
   * - 4
     - 2 with synthesis keeping RTL names (ab14355) and a placement density
       of 0.75
     - 47,537
     - -222.7 ps / -7,067 ps
     - -84.2 ps / -5,747 ps

Trial 1
-------

With ideal clocks the failing endpoints at placement fell into these
classes:

.. code-block:: text

   start -> end                      endpoints   worst (ps)
   u_clock_control -> u_gather             40      -199.0   test_mode synchroniser to the SRAM read-data select
   u_fetch -> u_fetch                      34      -192.4   queue word select, then a 30-bit carry
   u_frontier -> u_frontier                26      -169.0   five XNOR levels of the wrapper's parity tree
   rst_n -> u_fetch                         5      -106.4   the raw reset through the handshake gate into owed
   u_step_control -> u_gather              25       -85.6   stream_open across the die
   u_distributor -> u_distributor          44       -80.0   pop into the room compare
   u_step_control -> u_distributor         18       -59.0   stream_open into the reserved counts
   fetch_arready -> u_ingress               1       -16.2

The first three were added by the test-mode read data of commit eb35141 or
were behind it. The fixes, each with the bench passing at 5,148 edges per
kilocycle and the 14-cycle latency assertion holding:

- The top's SRAM wrappers register ``test_mode`` locally (the register is
  kept out of the chains) and run their four test flops as a twisted ring,
  since the macro inputs arrive at 835 ps and left no room for a parity
  tree (commit 0145073).
- Fetch adds the row pointer's vertex into the low ten bits and lets the
  carry pick a registered base-plus-one, with an assertion on the copy
  (0145073).
- The distributor forms each lane's count and room for both pop outcomes,
  the ingress decodes from its own copy of ``stream_open`` (checked equal by
  an assertion), and only ``port_open`` gates the incoming handshakes
  inside, so ``rst_n`` reaches the pins and the synchroniser alone
  (0f34388).

The tree stage of trial 1 (before these fixes) gave:

.. code-block:: text

   CLOCK u_part0 clock pin: 4 repeaters over 114.5 um
   CLOCK u_part0 clock pin slew 34.6 ps
   CLOCK groups balanced: top registers 780.7 ps, partition registers 792.6 ps
   [INFO RSZ-0032] Inserted 3037 hold buffers.
   STAGE cts setup wns slow -330.9 ps
   STAGE cts hold wns fast 7.0 ps
   STAGE cts register clock slow 732.8 to 866.3 ps, spread 133.5 ps

Against the first pass's tree (runs/top_timing_3.rst), the partition clock
pins went from 172 to 564 ps of slew to 34.6 ps, and hold repair from 8,433
buffers to 3,037. The register spread (133.5 ps) is still above the 80 ps
target, and the tree added about 130 ps to the worst setup path.

Trial 2 and the placement density
---------------------------------

Trial 2 read -1,016.5 ps, with the egress paths to ``result_tdata`` and the
frontier's own paths far worse than in trial 1. The units had spread out
(standard deviation of the frontier's cell positions 65 um in x against
27 um, the distributor's 52 um in y against 13 um) and the global placer's
wire length had tripled after iteration 350 (5.8e5 to 1.7e6 um). Both trials
had stopped improving near an overflow of 0.2, where trial 1's run was
reverted to its snapshot at 0.195 and trial 2's was not.

The cause is the density target. The movable cells take 10,238 um2, and
the padding of one site on either side adds about 1,560 um2 over 53,400
cells, against 18,749 um2 of core that the partitions, SRAMs, halos and the
notch leave free. The padded cells alone fill 63% of it, so the target of
0.60 could not be met and the placer pushed cells out of the full regions
until it diverged. Weighting nets only once, at an overflow of 0.64, and
keeping no timing-driven buffering were tried first (trial 3) and diverged
the same way, so they were dropped. A target of 0.75 (trial 4) converged
in the first placement and, after the timing-driven passes, was reverted
at an overflow of 0.164 instead of 0.2.

Trial 4 at placement, with ideal clocks:

.. code-block:: text

   worst slack max -84.2
   tns max -5746.8
   Design area 56619 um^2 56% utilization.

   start -> end                      endpoints   worst (ps)
   u_fetch -> u_fetch                      42       -84.2   queue word select, the ten-bit add's ripple carry, then the upper-bit select (22 loads)
   u_distributor -> u_distributor         126       -80.5   head partition through the arbitration into room
   edge_tvalid -> u_fetch                   2        -4.3

Every class of trial 1 that the fixes aimed at is gone, except these two.
The gate (-30 ps) is not met. The next causes are the carry of the row
pointer's low add, which the mapping left as a chain of MAJ cells (about
400 ps), and the arbitration's depth ahead of the room compare, which the
both-outcomes form did not shorten enough.

The tree stage on trial 4's placement:

.. code-block:: text

   CLOCK u_part0 clock pin: 5 repeaters over 121.4 um
   CLOCK 54 delay buffers ahead of early clock gates
   CLOCK groups balanced: top registers 797.8 ps, partition registers 797.3 ps
   [INFO RSZ-0032] Inserted 3681 hold buffers.
   STAGE cts setup wns slow -265.6 ps
   STAGE cts setup tns slow -38042.8 ps
   STAGE cts hold wns fast 2.2 ps
   STAGE cts register clock slow 753.0 to 873.9 ps, spread 120.9 ps

The groups now meet within 0.5 ps and the partition pins stay at 34.6 ps of
slew, but the top's own registers still spread over 120.9 ps, so the tree
costs about 180 ps of setup over placement. The spread, not the logic, is
now the larger part of the top's miss.

Not run: global route on trials 1 to 4, a rebuilt
synthesis with commit 2aec247 (the push step's first queue word), and any
top run on the rebuilt partition's final views.
