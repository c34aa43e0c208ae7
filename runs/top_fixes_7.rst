Top fixes, seventh round: clock reach, clock masters at global route, ECO hold
===============================================================================

Run Q rebuilds the top from its floorplan on partition build A of
runs/partition_route_8.rst (SIGNOFF PASS, not rebuilt: the changes below
that touch shared scripts do nothing at the partition). Synthesis (54,062
cells, 48,527 logic cells) is run P's of runs/top_fixes_6.rst. The stages
run at the thread counts that make pins.

The changes, each against a miss of run P:

- Clock reach (``flow/spmv_engine/cts.tcl``, ``clock_reach`` 60 um in
  ``flow/spmv_engine/clock.tcl``): every clock sink farther than 60 um from
  its driver gets a repeater, in groups of at most 30 um across, after the
  tree and again after the SRAM clocks are hung on. On run P global routing
  made ``clknet_4_5__leaf_top_clk_regs``, whose leaf buffer
  ``clkbuf_leaf_54_top_clk_regs`` stood 92.4 um from the driver, 109.0 ps of
  wire against 26.5 ps estimated at the tree stage, and two more nets with
  sinks 92 and 65 um out grew by 25.3 and 13.5 ps. Run P's tree database
  held 29 such sinks.
- The flow's constraints count ``rst_n``'s input delay from the register of
  the mode constraints (``constraints/spmv_engine.flow.sdc``), and the
  flow-only hold exception to the three gated ports is gone, so the flow
  repairs the reset synchroniser's first stage (-1.4 ps SS at sign-off on
  run P) as sign-off reads it.
- ECO spread step (``flow/eco.tcl``): a swap stays only if the registers
  below it keep 5 ps of hold at their outputs, or what they had.

The tree stage
--------------

.. code-block:: text

   CLOCK reach reach: 16 groups of far sinks, 16 repeaters
       (e.g. 1 sinks 99.4 um from clkbuf_4_5__f_top_clk_regs, 6 sinks 83.2 um from clkbuf_4_10__f_top_clk_regs)
   CLOCK reach reach_sram: 5 groups of far sinks, 5 repeaters
   CLOCK groups balanced: top registers 841.7 ps, partition registers 834.0 ps
   CLOCK 3 clock sinks farther than 60 um from their driver   (the partition pin repeater nets)
   STAGE cts register clock slow 817.1 to 893.3 ps, spread 76.2 ps
   STAGE cts clock wires over 20 ps: 0 of 2561, worst 19.3 ps (clknet_4_1__leaf_top_clk_regs, 87.2 um box)

Run P's tree stage had read 70.6 ps of spread, with 30.0 and 26.5 ps at its
two worst clock wires.

Global routing and the root of the tree
---------------------------------------

The first global route of run Q routed the clock without a net growing much
(worst clock wire 32.2 ps on the first estimate, 77.0 ps of spread at the
end), but the top's registers moved from 857.6 ps on the first routed
estimate to 767.5 ps after the first repair, while the partitions' stayed
at 836.1 ps. Setup repair had moved six cells at the root of the top's tree
(``clkbuf_0_clk``, ``clkbuf_1_1__f_clk``, two delay buffers, a reach
repeater and ``u_top_gate``'s ICG) from R to SL: a port's input delay
counts from a register's clock arrival, so those cells lie on the paths
from ``scan_in`` into ``u_part3`` that the flow reads at -203 ps. Run P's
global route (784.8 to 961.2 ps) had the same swaps.

Marking the clock net drivers do-not-touch stopped the stage: repair_design
could not buffer the net into ``u_egress/_12172_/SE``, a clock gate's
enable (RSZ-3006). The stage now records every clock net driver's master
and swaps any that a setup repair changed back (``hold_clock_masters`` in
``flow/spmv_engine/setup.tcl``, ``flow/global_route.tcl``). Six were
swapped back after each of the two repair rounds. The stages up to the tree
were not run again for this setting, which only ``flow/global_route.tcl``
reads.

.. code-block:: text

   STAGE global_route setup wns slow -21.3 ps     (rst_n to fetch_arvalid; next +42.2 ps)
   STAGE global_route hold wns fast 7.6 ps, slow 14.8 ps
   STAGE global_route register clock slow 840.1 to 916.2 ps, spread 76.2 ps
   STAGE global_route register clock mean slow 866.1 ps, partition register clock mean slow 855.5 ps
   STAGE global_route clock wires over 20 ps: 2 of 2561, worst 26.9 ps (clknet_leaf_13_top_clk_regs, 51.7 um box)

No overflow (819,196 um of wire). The detailed router ended at 0
violations after 64 minutes.

ECO
---

The first ECO and finish of run Q (Q1) went to sign-off, which read
electrical passing and these slack misses:

.. code-block:: text

   output_setup func/capture SS -16.8 ps, shift SS -20.6 ps: rst_n to fetch_arvalid
   setup func SS -1.6 ps: u_clock_control/gate_scan_enable to u_clock_control/u_top_gate/u_icg/ENA
   setup shift/capture SS -4.8 ps: u_clock_control/gate_phase[2] to u_top_gate/u_icg/ENA
       (OA21x2 SL driving 26.2 fF, 190 ps of slew at ENA, 88 ps setup time of the R-flavour ICG)
   hold func/shift/capture FF -1.2 ps: u_gather/read_row[3][2] to u_gather/g_bank[3].u_bank/u_macro/addr_in[2]
       (hold17059 BUFx2 R and OAI21x1 R, the slowest flavour; the SRAM's clock 38 ps after the register's)

Three more ECO changes followed (``flow/eco.tcl``), at the top only: the
setup step also moves a clock gate at the end of a path one flavour faster;
a hold step moves the logic of each path within 2 ps of hold one flavour
slower under a setup guard, and where no slower cell is left at an SRAM,
the buffers that clock that SRAM alone one flavour faster under the setup
and hold totals. Tried on a copy of Q1's routed database in capture mode:
setup -20.4 to -2.6 ps, hold -1.2 to +2.1 ps.

In the ECO of make the hold step's shift mode stopped at an output port
(fixed: a port has no SRAM clock), and, run again, read 451 endpoints within
the margin on scan-in paths that sign-off does not find short and left
setup at -1,408.4 ps. The hold step now runs in the flow and capture modes
only, and the shift mode alone was run again; the spread, flow, capture and
clock modes never reached the changed lines.

.. code-block:: text

   ECO spread: registers 813.6 to 877.2 ps; u_part0 862.6 ps against the top's 839.5 ps, 3 buffers moved; 10 swaps
   ECO flow hold: 8 endpoints within 2.0 ps, 1 moves, 2 now pass, 6 still short
       (the one move: u_gather_g_bank_3__u_bank_u_macro_clock R to L; the worst left, scan_in[6] into
       u_part3 at -17.7 ps, is a path that sign-off's hold passes)
   ECO flow: the first setup swap is u_clock_control/u_top_gate/u_icg R to L
   ECO flow: 231 swaps; capture: setup -18.8 ps, hold +2.1 ps fast, 28 swaps
   ECO clock: worst clock pin slew 81.6 ps typical, 4 pins over 60 ps, no driver could bring them under
   ECO shift: 18 swaps

Finish of run Q
---------------

The finish stage's own summary, in the flow's constraints, reads the three
raw reset gates 113 to 177 ps short, because the stage reads its SDC before
the extracted wires and its bound then counts from another reference; the
mode constraints that sign-off reads are below. It reads the register
spread at 63.6 ps (795.8 to 859.4 ps), the top's mean at 821.7 ps and the
partitions' at 835.1 ps, and the worst clock wire at 26.4 ps.

Sign-off of run Q
-----------------

.. code-block:: text

   slack: 51 of 54 items; open only output_setup at rst_n to fetch_arvalid:
       func/capture SS -15.2 ps (reference g_link[0].u_link/upd_value[18] at 820.0 ps, bound from the mean 769.9 ps)
       shift SS -20.6 ps (reference u_clock_control/scan_frame at 851.1 ps, mean 795.6 ps); path inside the block 65.1 ps
   clocks: 15 of 18 items; slew/func, shift, capture/TT 81.598 ps (at most 60) at u_gather/data_word[6][43]/CLK, 4 of 9,949 pins
   electrical 19 of 19, lvs 7 of 7, gatesim 24 of 24, equiv 6 of 6, routing 6 of 6, ir 2 of 2, power, corners,
       crossings, exceptions, constrained, sdc, macros, structure and placement pass

.. code-block:: text

   SIGNOFF FAIL spmv_engine (not signed off): 26 passed; failed: clocks; open: size, drc, slack;
       not applicable: frozen, antenna, faults, record
   drc: 995 M4.W.3 markers (the 'tool:' row); size: 48,527 logic cells (listed)

The clock pin slew item was not in the pending list when the run started;
it is listed now. Structure, equivalence, gate-level simulation (24 of
24), LVS, routing, power, IR, crossings and electrical pass.

Our own checks on run Q:

- ``make flat-timing``: setup -18.8 ps in func and capture, -20.6 ps in
  shift (slow), all at ``rst_n`` to ``fetch_arvalid``; hold +2.3 ps fast
  (``u_gather/read_row[3][2]`` to gather bank 3's address) and +18.3 ps
  slow; listed.
- ``make targets-engine``: register spread 63.6 ps (limit 80) passes; skew
  through the hierarchy 102.0 ps in func and capture (limit 100), listed:
  top registers 795.8 to 859.4 ps (mean 821.7 ps), partitions 800.7 to
  897.8 ps (``u_part0`` 830.1, ``u_part1`` 835.3, ``u_part2`` 847.2,
  ``u_part3`` 856.1 ps). SLVT 3.3%, hold buffers 2.73% (3,306), chains
  of 1,239 to 1,240 flops and the channels pass.
- ``make scan-activity-engine``: pass; all 8 chains (3,015 to 3,020 flops
  through the four partitions) shift every bit after exactly the chain
  length, every start state passes, no unknown capture bit.
- ``make ir-125``: pass; partition 0.243% (pull) and 0.055% (shift), top
  1.730% (pull) and 0.529% (shift), VDD, against 0.5% and 2.5%.
- ``make reset-x``: pass on both levels' synthesis.
- ``make views-check-engine``: 103 items pass and the 54 clock-to-output
  arcs of ``scan_frame`` and ``scan_out[*]`` fail, as listed.
- ``make nested-drc-engine``: pass, all 995 M4.W.3 markers on the supply
  bars of 6 register files.

What failed or went unchecked
-----------------------------

- The skew through the hierarchy misses by 2.0 ps. At the ECO's spread
  step the top's registers were at 839.5 ps and ``u_part0``, the latest
  partition, was moved to follow; the later setup steps moved
  ``u_top_gate``'s ICG from R to L for its enable paths, and the top's
  registers ended at 821.7 ps. The partitions' clock chains were not moved
  after that.
- Sign-off's clocks check fails on four register clock pins at 81.6 ps of
  slew against 60 at the typical corner, on the leaf
  ``clknet_leaf_13_top_clk_regs`` (17 sinks, 51.7 um pin box, all within
  the clock reach): global routing made its wire 26.4 ps where the tree
  stage had estimated 8.3 ps, and the ECO's clock step found no flavour of
  its driver that brings the pins under. The item was not in the pending
  list when the sign-off run started, so the run's verdict is FAIL; it is
  listed now (``spmv_engine:clocks``).
- No clean-checkout ``make signoff``: the partition is build A, reused, the
  top's synthesis is run P's, and the stages up to the tree were not run
  again after ``hold_clock_masters`` was added to the top's setup file,
  which only the global route stage reads. The ECO's shift step was run
  again alone after two fixes to the hold step that the other modes never
  reached. The first floorplan log of run Q was overwritten by a stopped
  restart; the floorplan database is the one that run Q's later stages
  read.
- The flow's own constraints still read the three raw reset gates short at
  the finish stage (above).
