Top clock tree: routed clock wires and the partition clock pins
================================================================

Runs:

- Diagnosis: a global route of run D's tree-stage database
  (runs/top_tree_2.rst, commit 07d7dec, the partition's first-build views),
  eight threads, in a scratch session that kept the routed database. Clock
  arrivals were read at the slow corner with placement estimates and again
  with global-route parasitics, and the clock paths were traced stage by
  stage in both.
- Run E: placement, tree and global route of the top from run D's scan
  database, eight threads, with the flow changes below and the same
  partition views.

Where the spread at global route came from
-------------------------------------------

Global routing of run D's tree took 22.5 minutes and 23 extra iterations to
remove its first overflow, and ended with none. Of the 9,885 register and
partition clock pins, 3,266 moved by less than 20 ps between the estimate
and the routed parasitics, 4,110 by 20 to 60 ps, about 2,000 by 100 to
140 ps and 115 by 200 to 313 ps. The latest registers, ``u_gather/
slot_pending[1][*]``, went from 754.6 to 1,067.4 ps. Their path shows where:

.. code-block:: text

   clock net                      pins' box   wire delay, estimate   routed
   clknet_leaf_5_top_clk          58.8 um     3.0 ps (28 ps slew)    73.4 ps (224 ps slew)
   delaynet_22_clk               137.9 um    16.1 ps (63 ps slew)    99.3 ps (301 ps slew)
   clknet_1_0_0_top_clk_regs      45.0 um     4.9 ps (27 ps slew)    59.2 ps (181 ps slew)
   u_fetch__6509__delay1_net      86.6 um    15.3 ps (89 ps slew)   125.1 ps (402 ps slew)

The global router reported 287.9 um of wire for ``clknet_leaf_5_top_clk``,
five times its pins' box. The nets that grew are in the column of logic
between the SRAM tiers and the notch, where placement at a density of 0.75
packed the cells, and clock nets may only use M4 to M7, with M4 blocked over
the SRAMs. Congestion there made the router detour the clock nets. The last
row is the clock buffer of gather bank 7, which the SRAM attach had hung on a
net 87 um away at a weight of 0.2 ps per um.

The partitions' clock pins were far apart too. After the tree, with the
group balance done, they read:

.. code-block:: text

   u_part0/clk 361.8 ps   u_part1/clk 404.1 ps   u_part2/clk 391.0 ps   u_part3/clk 521.2 ps

Flat timing of run D's tree (the top's netlist with placement-estimated
parasitics, the partition's first-build netlist and SPEF in each copy) put
the partitions' register means at 699.2 ps (``u_part0``) to 858.7 ps
(``u_part3``), and the new hierarchy check of ``scripts/targets.py`` read
197.4 ps in func and capture against 100 ps. The group balance brings the
top's registers to the mean of the four, so
paths to and from partition 3 saw about 100 ps of skew and those of
partition 0 about 60 ps the other way. Partition 3's root gate drove three
buffers that placement's repair had put on its 175 um net (two BUFx4f and a
BUFx16f in SLVT) ahead of the flow's repeaters.

The 240 late gather registers of run D were below one tree buffer,
``clkbuf_4_2__f_top_clk_regs``, whose net fed twelve leaf buffers
(``clkbuf_leaf_11`` to ``_18``, ``_59`` to ``_61`` and ``_64``) and one
register, ``u_gather/lane_zero[2]``. The leaf balance took the buffer for
that register's leaf driver and delayed it four times, and every leaf below
it came four delays later too (``u_gather/data_word[5][23]`` at 862.0 ps).
It was the only such net in run D's tree.

Changes
-------

- ``place_density`` 0.75 to 0.65 and routability-driven timing placement
  (``flow/spmv_engine/setup.tcl``, ``flow/spmv_engine/place_global.tcl``).
- The root gates' nets to the partition clock pins lose placement's
  buffers before the repeaters go in, and the repeaters stand 80 um apart
  instead of 40 (``flow/spmv_engine/cts.tcl``).
- The partition clock pins are evened out before the group balance: an
  early partition's gate gets a BUFx4 on its clock input while that brings
  its pin nearer the latest one, within 10 ps.
- A leaf driver that also drives other clock cells gets its delay on a new
  buffer in front of its registers only (``balance_leaves`` in
  ``flow/lib/backend.tcl``). Run E's tree had no such net, so this path has
  not acted in a run yet.
- The SRAM attach weighs 1 ps per um of distance at the top.
- Every stage report lists each clock net's worst wire delay with its pins'
  box (``reports/<stage>_clock_wires.rpt``) and prints the count over 20 ps.

Run E
-----

.. code-block:: text

   worst slack max -36.9 (placement), tns max -917.7
   CLOCK u_part3 clock pin: 3 buffers removed, 4 repeaters over 161.2 um
   CLOCK partition clock pins: u_part0 271.0, u_part1 373.2, u_part2 290.6, u_part3 450.4 ps
   CLOCK partition clock pins: u_part0 439.8, u_part1 438.4, u_part2 457.5, u_part3 446.3 ps
   CLOCK 1235 delay buffers ahead of early leaves, target 789.6 ps
   STAGE cts_tree register clock slow 774.5 to 828.6 ps, spread 54.1 ps
   STAGE cts setup wns slow -197.6 ps
   STAGE cts hold wns fast 9.1 ps
   STAGE global_route_initial setup wns slow -480.7 ps
   STAGE global_route_initial register clock slow 786.9 to 1028.4 ps, spread 241.5 ps
   STAGE global_route_initial clock wires over 20 ps: 16 of 2596, worst 94.3 ps (clknet_4_2__leaf_top_clk_regs, 107.8 um box)
   STAGE global_route setup wns slow -434.3 ps
   STAGE global_route hold wns fast -48.5 ps
   STAGE global_route register clock slow 788.8 to 932.6 ps, spread 143.8 ps

Placement read -36.9 ps against run D's -39.8 ps at the lower density. The partition
pins ended within 19.1 ps of each other, and after the tree the registers
were within 54.1 ps (116.8 ps in run D); the gather leaves are no longer
late. Global routing still needed 12 extra iterations (23 in run D), and the
clock nets that grew most now cross the SRAM tiers: the leaf nets
``clknet_leaf_12_top_clk_regs`` and ``clknet_leaf_62_top_clk_regs`` join
registers in the channel at x = 30 um to registers at x = 85 um, with the
SRAM columns between them blocked to M4, so their horizontal wire can only
use M6. Repair at global route buffered the worst of them, which brought the
spread to 143.8 ps.

The worst setup path after the tree and at global route is no longer the
clock of the registers but an SRAM's: ``u_frontier/g_store[1].u_bitmap``
clocked at 612.4 ps against registers at 798.2 ps. The attach aims at where
the leaf balance will put the registers, but at 1 ps per um the nearby nets
are all early, and the leaf and group balance then moved the registers by
150 ps. The tree stage now delays each SRAM's own clock buffer after the
balance until its pin is within 15 ps of 50 ps ahead of the registers' final
mean (run F).

Global-route reserve on M4 to M7 (run R1)
------------------------------------------

The clock nets may only use M4 to M7, and the global router held back 15%
of those layers for the detailed router, as it does on the partition. Run
R1 repeated run E's global route on the same tree database with 5% held
back on M4 to M7 (M2 and M3 unchanged at 55% and 45%):

.. list-table::
   :header-rows: 1

   * - global route
     - run E (15%)
     - run R1 (5%)
   * - extra iterations for overflow
     - 12
     - 10
   * - before repair: setup, spread
     - -480.7 ps, 241.5 ps
     - -359.1 ps, 173.2 ps
   * - clock nets over 20 ps of wire, worst
     - 16, 94.3 ps
     - 11, 52.1 ps
   * - after repair: setup, hold (fast), spread
     - -434.3 ps, -48.5 ps, 143.8 ps
     - -280.8 ps, -24.4 ps, 126.0 ps
   * - demand, M2 to M7
     - 1,339,392
     - 1,227,990

The 5% reserve is now the top's setting (``flow/spmv_engine/setup.tcl``).
Whether the detailed router can live with it is not known yet. R1's worst
paths start at the SRAM wrappers' ``test_select`` registers, clocked at
911 ps (late) into ``u_gather/lane_zero`` at 752 ps (early): the register
spread, not the logic.

Without the tree builder's latency balance (run G)
--------------------------------------------------

Run G built the tree of run E's placement with ``-no_insertion_delay``. The
registers' mean came down from 790 to 705 ps, but the leaf balance had to
add 2,901 delay buffers (1,235 in run E) and still left the registers 390.2 ps
apart (364.2 to 754.3 ps) with 3,883 hold buffers. It was stopped before
global routing, and the latency balance stays on.

Run F
-----

Run F rebuilt the tree of run E's placement with the SRAM clock delay and
routed it globally with the 5% reserve:

.. code-block:: text

   CLOCK u_frontier/g_store\[1\].u_bitmap/u_macro at 737.1 ps, aim 740.6 ps
   CLOCK u_frontier/g_store\[0\].u_bitmap/u_macro at 806.3 ps, aim 740.6 ps
   CLOCK 11 delay buffers ahead of early SRAM clocks
   STAGE cts setup wns slow -167.4 ps
   STAGE cts hold wns fast 9.0 ps
   STAGE cts register clock slow 768.3 to 820.8 ps, spread 52.5 ps
   STAGE global_route_initial setup wns slow -283.5 ps
   STAGE global_route_initial hold wns fast -34.7 ps
   STAGE global_route_initial register clock slow 786.5 to 911.4 ps, spread 124.9 ps
   STAGE global_route setup wns slow -351.6 ps
   STAGE global_route hold wns fast -59.0 ps
   STAGE global_route register clock slow 788.2 to 988.5 ps, spread 200.3 ps

Ten of the twelve SRAMs now sit within 15 ps of their aim; two hang on nets
that are already late (806.3 and 775.2 ps) and cannot be moved earlier by
delay. The tree stage gained 30 ps over run E (-197.6 ps), and its worst
path is still ``u_frontier/offer_read`` into the address of
``u_frontier/g_store[1].u_bitmap``. That path has about 850 ps of logic
(23 cells) between the register and the SRAM pin, so it misses by about
100 ps even with the SRAM at its aim. It is a logic depth to be fixed in
the RTL, not in the tree.

Before repair, global routing gave the best figures so far (-283.5 ps,
spread 124.9 ps). The repair then made them worse: 96 buffers for 71 slew
misses were legalised by moving their neighbours, registers and clock
buffers among them, and the incremental route redrew those clock nets with
the new congestion. ``clknet_4_2__leaf_top_clk_regs`` went from 45.3 to
82.0 ps of wire, and the spread from 124.9 to 200.3 ps. The global route
stage now holds the placed cells on clock nets in place while the repair is
legalised (``hold_clock_cells`` in ``flow/spmv_engine/setup.tcl``; the
partition does not set it). The first try held every such cell and stopped
in legalisation (DPL-0033): the repair had resized two registers
(SDFHx1 to SDFHx2) that could then not move off their neighbours. Cells
whose master the repair changed are now left free.

Run F2 repeated run F's global route on its tree database with the clock
cells held:

.. code-block:: text

   STAGE global_route_initial setup wns slow -283.5 ps
   STAGE global_route setup wns slow -236.0 ps
   STAGE global_route setup tns slow -87925.9 ps
   STAGE global_route hold wns fast -34.4 ps
   STAGE global_route register clock slow 786.5 to 911.4 ps, spread 124.9 ps
   STAGE global_route clock wires over 20 ps: 10 of 2607, worst 45.3 ps (clknet_4_2__leaf_top_clk_regs, 107.8 um box)

The clock wires and the spread came through the repair unchanged, and the
repair now gains 47.5 ps instead of losing 68.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run D
     - run E
     - run R1
     - run F
     - run F2
   * - placement WNS
     - -39.8 ps
     - -36.9 ps
     - (E)
     - (E)
     - (E)
   * - tree: setup, spread
     - -171.5 ps, 119.1 ps
     - -197.6 ps, 54.6 ps
     - (E)
     - -167.4 ps, 52.5 ps
     - (F)
   * - global route before repair: setup, spread
     - -515.0 ps, 307.8 ps
     - -480.7 ps, 241.5 ps
     - -359.1 ps, 173.2 ps
     - -283.5 ps, 124.9 ps
     - (F)
   * - global route after repair: setup, hold (fast), spread
     - not reached
     - -434.3 ps, -48.5 ps, 143.8 ps
     - -280.8 ps, -24.4 ps, 126.0 ps
     - -351.6 ps, -59.0 ps, 200.3 ps
     - -236.0 ps, -34.4 ps, 124.9 ps
   * - hold buffers after the tree
     - 3,177
     - 3,188
     - (E)
     - 3,159 (2.65% of cell area)
     - (F)

What is left
------------

- The register spread at global route (124.9 ps) comes from about ten clock
  nets, most of them upper tree nets of 100 to 165 um that cross the SRAM
  tiers, where the router detours them on M6. Neither the reserve change nor
  the lower density removed it; the tree's topology over the tiers is the
  next thing to change.
- The frontier bitmap address path needed a register stage in the RTL. The
  write stage of runs/top_timing_6.rst is that stage; none of the runs here
  has it.
- The tree's insertion is about 790 ps. By estimate, the 5% derate on a
  path's unshared clock (about 500 ps on each side between units) costs it
  about 50 ps.
- Not run: detailed routing, sign-off and the own checks on any of these
  trials, since none came near enough to timing at global route.
