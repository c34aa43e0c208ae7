Armadale-SPMV integration notes
===============================

The block handed to chip integration is ``spmv_engine``, one engine per
HBM3E channel, with four copies of the hardened ``spmv_partition`` inside it.
It is an L-shaped block around a notch that holds the channel's memory
controller, runs on one clock ``clk`` at 1.000 ns and has one reset ``rst_n``.
Its ports, records and registers are given in doc/interface.rst, and its
design in doc/spec.rst. These notes give what the chip needs to place, feed,
clock, reset and test it.

Release 1.0 is commit 26b338a, built from a clean checkout by one
``RELEASE=1 make signoff`` (runs/release_1_0.rst). The design is not signed
off as a whole.

- The partition of the release gives SIGNOFF PASS in func, shift and capture
  and passes the release bars. Its utilisation misses its target and stays
  listed. Its back end repeated byte for byte that of
  runs/partition_route_6.rst.
- The top of the release gives SIGNOFF FAIL: one setup endpoint at -5.7 ps
  in func and capture, one shift hold endpoint at -1.1 ps, the port register
  skew at ``scan_frame``, the listed size and DRC rows, and a stale
  electrical row that the commit still carried although no pin was over the
  slew limit. Every miss stands in signoff/pending (see Open items).
- Later commits change the partition's check-only assertions, which now arm
  only on edges outside test mode (the partition rebuilt on them is
  runs/partition_route_7.rst, SIGNOFF PASS), and ``clock_control``, whose
  root gates take their enables from copies of its phase, scan enable and
  withheld-frame registers (runs/top_fixes_2.rst). The top rebuilt on
  them (run G of runs/top_fixes_3.rst, not a release) passes sign-off's
  setup in every mode and its gate-level simulation, and misses hold at
  the ``edge_tdata`` inputs (-36.5 ps SS); its own scan shift check fails
  from starts inside test mode. Run J of runs/top_fixes_4.rst, routed
  again from run G's tree with the port budgets read on the routed
  estimate, hold repaired after the last incremental route and the ECO's
  spread step, passes sign-off's slack in every mode and corner; port
  register skew (54.8 ps at ``edge_ready``, 163.2 ps at ``scan_frame`` in
  shift) stays open. Runs L and N of runs/top_fixes_5.rst, the first
  routed top on the current RTL and its ECO, are SIGNOFF OPEN with nothing
  failing outside the pending list: slack and port register skew pass in
  every mode, and one gated leaf's clock pin slew (71.9 ps against 60 at
  two pins), the DRC 'tool:' row and the size stay open; on run N flat
  timing and the clock targets pass as well. Run R of runs/top_fixes_8.rst,
  the latest top, passes sign-off's clocks check (worst clock pin slew
  45.1 ps, typical, at the ECO) with a register spread of 74.2 ps and a
  skew through the hierarchy of 88.7 ps, and misses the data slew limit at
  19 pins (367.9 ps against 320, typical), setup at the raw reset gate's
  bound (-18.2 ps) and one SRAM read path (-2.3 ps), and hold at one scan
  input (-2.8 ps, fast). The figures below stay those of the
  release, except the outline, the pin positions and the bump sites, which
  are the current build's at ``UPDATE_QUEUE_DEPTH`` 8.

The release run is "on record" below: the partition on record and the top
on record are the two levels that it built.
Every measured figure below names the run record it comes from, and every
setting names the script that holds it.

Outline and notch
-----------------

The die is an L polygon, which flow/spmv_engine/floorplan.tcl derives from
the partition's outline and the SRAM sizes. The bottom band is four
partitions and three channels wide, and a partition plus the 19.98 um spine
high. The arm above it is three tiers of SRAMs high, and the notch takes a
quarter of the bounding rectangle. The current partition outline is
74.41 x 122.04 um (build A of runs/partition_route_8.rst), under the goal of
at most 10,050 um2 on ``die_area_um2`` in signoff/spmv_partition.limits.toml.
The current top's floorplan (runs/top_fixes_6.rst) gives:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - bounding rectangle
     - 329.940 x 280.260 um (92,469 um2)
   * - notch, top right
     - 169.884 x 136.080 um, 25.0% of the rectangle
   * - inner corner (notch origin)
     - x = 160.056 um, y = 144.180 um
   * - L area
     - 69,351 um2
   * - core margin, every edge of the L
     - 1.08 um
   * - partition outline
     - 74.41 x 122.04 um, placed R0
   * - partition pitch, channel
     - 84.432 um, 10.02 um

The release was built at depth 14 on a wider outline, with partitions of
82.35 x 122.04 um, a 361.638 x 280.260 um rectangle (101,353 um2 in
sign-off's record, runs/signoff.csv), the inner corner at x = 175.392 um and
an L of 76,008 um2 (runs/engine_floorplan_2.rst).

The notch holds nothing of ours. The floorplan puts a placement blockage
over it, because the placer works on the die's bounding box, and an
obstruction on every routing layer, because the global router does as well.
The obstructions stop 50 nm short of the notch's edges, where the pins stand.
No bump pad that reaches into the notch is kept. No run record checks that
the power grid leaves the notch empty. The top's abstract blocks every layer
that the top uses, and no run has checked that it leaves the notch open,
because the views check (see Hand-off views) holds the obstructions to cover
the layout, not to stay out of the notch. The chip must confirm both before
it places the memory controller there.

Inside the L, the four partitions stand in a row along the bottom edge,
``u_part0`` at the left end, on a pitch of the partition width plus about
10 um, rounded up to the M5 pitch. The channels between them are blocked for
cells. The spine runs above the partitions, and the twelve SRAMs stand in
four columns at the top left of the vertical arm, with their pins facing the
logic channels.

Pins
----

flow/spmv_engine/pins.tcl places every port, in bit order within a bus,
and moves each pin onto the nearest track of its layer. Pins are 0.4 um long
and reach inward from the die edge. They keep 2 um from the corners of their
edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - count
     - layer
   * - notch, vertical inner edge (x = 160.056 um, 136.08 um long), from 2 um above the inner corner upwards
     - ``clk``, ``rst_n``, ``fetch_arvalid``, ``fetch_arready``, ``fetch_arid``,
       ``fetch_arlen``, ``fetch_araddr``, ``edge_tready``, ``edge_tvalid``,
       ``edge_tlast``, ``edge_tdata``
     - 567, about 0.233 um apart
     - M4
   * - notch, horizontal inner edge (y = 144.180 um, 169.884 um long), from 2 um right of the inner corner
     - ``result_tvalid``, ``result_tready``, ``result_tlast``, ``result_tdata``
     - 515, about 0.323 um apart
     - M5 and M7, alternating
   * - bottom edge, mouth of the channel between ``u_part0`` and ``u_part1``
     - ``scan_out[7:0]``
     - 8, 0.192 um apart
     - M5 and M7, alternating
   * - bottom edge, channel between ``u_part1`` and ``u_part2``
     - ``test_mode``, ``scan_en``, ``scan_frame``
     - 3, 0.192 um apart
     - M5 and M7, alternating
   * - bottom edge, channel between ``u_part2`` and ``u_part3``
     - ``scan_in[7:0]``
     - 8, 0.192 um apart
     - M5 and M7, alternating

The counts are the floorplan's own report (runs/top_fixes_6.rst), and
the spacings follow from the outline above. ``clk`` and ``rst_n`` come first
on the vertical edge, next to ``clock_control``, and the fetch request comes
next, because the raw ``rst_n`` gates ``fetch_arvalid`` with the least time
to spare (see Reset). Each partition's 160 ports stand on its top edge on M5,
facing the spine.

The vertical edge is on M4 alone. The first routed pass alternated M4 and M6
there, and two of its M6 pins shorted to VSS where the core's M6 straps end
(runs/engine_route_1.rst). The top on record passes sign-off's routing and
LVS checks (runs/release_1_0.rst).

Every port but ``clk`` has a ``BUFx2`` of its own
(flow/spmv_engine/setup.tcl). Sign-off assumes a ``BUFx4`` driving each input
and a 10 fF load on each output (signoff/spmv_engine.limits.toml and
signoff/spmv_engine.toml).

Layers and power grid
---------------------

The top routes signals on M2 to M7 and clocks on M4 to M7. The partitions
route signals on M2 to M6. A partition's abstract blocks every layer it uses
(``write_abstract_lef -bloat_occupied_layers``), so over the partitions the
top routes on M7 only. M8 and M9 carry power only, and the block's supply
pins are its M9 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - top (flow/spmv_engine/pdn.tcl)
     - partition (flow/spmv_partition/pdn.tcl)
   * - M1, M2
     - rails, 0.018 um on the 0.54 um row pitch
     - the same
   * - M5
     - 0.12 um straps, pitch 5.4 um, in the top's own logic; 0.12 um on 2.0 um
       over each SRAM
     - 0.12 um straps, pitch near 2.7 um, set from the register files' clock
       buffers; 0.216 um on 1.0 um over each register file
   * - M6
     - 0.288 um straps, pitch 5.4 um
     - 0.288 um straps, pitch 2.7 um, the block's supply pins
   * - M7
     - 0.544 um straps, pitch 5.4 um, over the whole L, with vias wherever they
       cross a partition's M6 straps
     - none
   * - M8, M9
     - 1.6 um straps with 1.0 um spacing, VDD and VSS alternating, each rail
       about a third of each layer; M9 is the supply pin layer
     - none

The SRAMs and register files bring VDD and VSS out as M4 bars, which the M5
straps over each macro pick up.

Bumps
~~~~~

The bumps stand on a 50 um array centred on the die, VDD and VSS alternating
in a checkerboard, with 16 um pads. Only sites whose pad lies wholly on the L
are kept, and each pad feeds every M9 strap of its net that it covers. Each
rail's bumps are therefore 70.7 um apart and serve about 5,000 um2. The power
stage of the flow writes the sites (``bumps.tsv`` in the top's build folder)
and the feed points that sign-off reads. signoff/spmv_engine.bumps.toml is
the committed copy of the feed points, and sign-off holds it equal to the
built one.

The L holds 15 VDD and 15 VSS bumps (runs/top_fixes_6.rst), which feed the
M9 straps at 260 points a rail in the committed copy. The array moves only
with the die, so the committed copy follows the current outline. The top on
record passed its sign-off IR check with the copy of its own, wider die
(runs/release_1_0.rst). The package's own drop is in none of
the figures below.

IR drop
~~~~~~~

The specification's limit is 3% static drop per rail at 1.25 times the power
of a full-rate pull step, and likewise for random-pattern shift. The two
levels' drops add, so we share the limit as 0.5% to the partition and 2.5%
to the top, which is 0.4% and 2.0% at the workload's own power (the
``ir_drop_pct`` of each level's limits file). SRAMs and register files count
2.0 mW at 1 GHz and 0.2 mW in shift.

.. list-table::
   :header-rows: 1

   * - level, build, case
     - share
     - measured
     - run
   * - partition on record, pull at the workload (43.35 mW), sign-off
     - 0.4%
     - passes
     - runs/release_1_0.rst, runs/signoff.csv
   * - partition on record, pull at 1.25 times (19.71 mW)
     - 0.5%
     - 0.275% VDD, 0.229% VSS
     - runs/release_1_0.rst
   * - partition on record, shift at 1.25 times (6.07 mW)
     - 0.5%
     - 0.045% VDD, 0.042% VSS
     - runs/release_1_0.rst
   * - top, grid only at the floorplan, 1.25 times the estimate
     - 2.5%
     - 1.14% VDD, 1.25% VSS
     - runs/engine_floorplan_2.rst
   * - top on record, pull at the workload (251.4 mW), sign-off
     - 2.0%
     - passes; the figure is not in the record
     - runs/release_1_0.rst, runs/signoff.csv
   * - top on record, pull at 1.25 times (133.98 mW)
     - 2.5%
     - 1.463% VDD, 1.198% VSS
     - runs/release_1_0.rst
   * - top on record, shift at 1.25 times (41.62 mW)
     - 2.5%
     - 0.749% VDD, 0.371% VSS
     - runs/release_1_0.rst
   * - first routed pass of the top, pull at the workload (244.8 mW),
       sign-off
     - 2.0%
     - 1.61% (11.3 mV)
     - runs/engine_signoff_2.rst
   * - first routed pass of the top, shift at 1.25 times (36.88 mW), with
       the partition of runs/partition_route_3.rst
     - 2.5%
     - 0.573% VDD, 0.349% VSS
     - runs/ir_125_1.rst

The two levels of the release went through the 1.25-times check as one pair
of final databases. In pull the worst figures of the two levels (1.463% and
0.275%) add to 1.74%, and in shift (0.749% and 0.045%) to 0.79%, within
the 3%, so ``make ir-125`` passes. The top's figures leave the partition's own drop out. Sign-off's
figures use its own power, in which the macros draw more than their set
power (flow/spmv_partition/pdn.tcl gives about 7.5 mW a register file). The
1.25-times runs count them at 2.0 mW, so the two sets of figures are not in
proportion.

Clock
-----

``clk`` is the only clock port, 1.000 ns in every mode. It enters at the
inner corner and reaches five root clock gates (``clock_gate`` around an
``ICGx1``) in ``clock_control``. ``u_top_gate`` drives ``top_clk``, which
clocks the top's own registers and SRAMs, and
``g_partition_gate[k].u_gate`` drives the ``clk`` pin of ``u_part<k>``. In
functional mode every gate is open. Outside test mode the gates close only
while the scan enable register still reads 1, for one edge after a shift or
at power-up (see Protocol). Only the phase counter, the
``test_mode`` synchroniser, the scan enable register, the withheld-frame flag
and ``scan_frame`` run on the ungated ``clk``.

The tree is built from ``BUFx12`` cells (flow/spmv_engine/clock.tcl), and
every clock sink lies within 60 um of its driver, with repeaters where the
tree builder left one farther (flow/spmv_engine/cts.tcl). Each
SRAM is clocked about 50 ps ahead of the registers that drive it, for its
input hold, and the top's registers are balanced to the partitions'
registers (the arrival at the partition's clock pin plus the partition's own
mean insertion from its slow timing view). The skew targets are 80 ps within
a group and 100 ps between the top's and the partitions' registers.

Insertion delay
~~~~~~~~~~~~~~~

Figures are at the slow corner unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - partition on record, registers from its clock pin, final
     - 343.6 to 411.5 ps, spread 67.9 ps (flow extraction); mean 335.3 ps
       slow, 240.4 ps typical and 185.1 ps fast in the timing views' clock
       files, of which the top balances to the slow one
     - runs/partition_route_6.rst, repeated byte for byte by the release
       (runs/release_1_0.rst)
   * - first partition, clock pin to registers, mean at three corners
     - 307.5 ps slow, 222.5 ps typical, 172.6 ps fast
     - runs/partition_route_1.rst
   * - top on record, registers from ``clk``, final, extracted
     - 735.7 to 844.8 ps, spread 109.1 ps (target 80), mean 765.5 ps
     - runs/release_1_0.rst (``make targets-engine``)
   * - top on record, partitions' registers through the hierarchy, final
     - 783.3 to 882.7 ps, mean 830.0 ps (``u_part0`` 847.2, ``u_part1``
       834.3, ``u_part2`` 815.2, ``u_part3`` 823.4)
     - runs/release_1_0.rst (``make targets-engine``)
   * - top on record, skew between the top's and the partitions' registers
     - 147.0 ps in func and in capture (target 100)
     - runs/release_1_0.rst
   * - top on record, port registers from ``clk``, final
     - mean 717.3 ps, ``scan_frame`` 80.9 ps later at 798.2 ps (limit 50 ps
       from the mean)
     - runs/release_1_0.rst
   * - top on record, clock pin slew, typical, final
     - 47.4 ps at worst (limit 60)
     - runs/release_1_0.rst
   * - tree of the top on record, placement estimates
     - registers 822.8 to 862.3 ps, spread 39.5 ps
     - runs/release_1_0.rst
   * - the same tree in the build of runs/top_fixes_1.rst, placement
       estimates
     - partition clock pins 420.0 ps (``u_part2``) to 442.8 ps
       (``u_part0``)
     - runs/top_fixes_1.rst
   * - that build at global route, fast corner
     - partition 3's root gate output 147.5 ps, its clock pin 273.5 ps
     - runs/top_fixes_1.rst

In the release run the spread grew from 39.5 ps at the tree to 94.6 ps at
global route and 109.1 ps routed, and the skew through the hierarchy
follows it: the top's registers come out about 65 ps earlier on average than
the partitions'. The tree balances ``clock_control``'s registers on the
ungated ``clk`` with the top's registers, while the five root gates whose
enables they drive see the clock at about 100 ps (runs/top_fixes_1.rst).
This costs the port skew at ``scan_frame`` (see Open items). Since the
release, ``scan_frame``'s register is hung between the port registers'
means and the tree places its buffers at most 50 um apart
(runs/top_fixes_2.rst, judged at the tree stage and global route only). The
root gates take their enables from copies clocked on the ungated leaf of the
scan enable register, beside it, so each enable is launched after the root
gates' clock pins and has half a cycle or more before their next edge
(runs/top_fixes_5.rst). The copies take no exemption from the port register
skew check.

The partition's mean insertion is written to each timing view's clock file
(``spmv_partition_slow_clock.txt``) from a session with that corner alone.
No record gives the arrival at the partitions' clock pins on the routed top
on record, nor the top's insertion at the typical and fast corners. The
top's timing views are written from the final database with propagated
clocks, so they carry the insertion of whatever database they are built
from.

Shift clocks and ``scan_frame``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In test mode the tester supplies ``clk`` at 1.000 ns. The five root gates
then make five group clocks of one ``clk`` pulse every 5 ns, 1 ns apart, so
that the tester supply never sees every flop switch on one edge. The shift
SDC creates them as generated clocks at the gates' outputs, once the tree is
built (constraints/spmv_engine.shift.sdc). Each carries 150 ps of setup and
8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - clock
     - source pin
     - rising edge in the 5 ns frame
     - clocks
   * - ``shift_top``
     - ``u_clock_control/u_top_gate/u_icg/GCLK``
     - 0 ns (phase 0)
     - the top's own registers and SRAMs
   * - ``shift_p0``
     - ``u_clock_control/g_partition_gate[0].u_gate/u_icg/GCLK``
     - 1 ns (phase 1)
     - ``u_part0``
   * - ``shift_p1``
     - ``u_clock_control/g_partition_gate[1].u_gate/u_icg/GCLK``
     - 2 ns (phase 2)
     - ``u_part1``
   * - ``shift_p2``
     - ``u_clock_control/g_partition_gate[2].u_gate/u_icg/GCLK``
     - 3 ns (phase 3)
     - ``u_part2``
   * - ``shift_p3``
     - ``u_clock_control/g_partition_gate[3].u_gate/u_icg/GCLK``
     - 4 ns (phase 4)
     - ``u_part3``

``scan_frame`` is an output registered on the ungated ``clk``. It is low
while the synchronised ``test_mode`` is low, and in test mode it inverts on
the ``clk`` edge that carries the top group's pulse, then holds for the
frame. It is launched like ``scan_out`` and timed against the core clock
with 2.5 ns under a five-cycle multicycle in shift, and with 0.5 ns in func
and capture (signoff/spmv_engine.toml). The tester uses it to find the frame
without counting from the rise of ``test_mode``.

Reset
-----

``rst_n`` is active low and a synchronous input. The controller must drive
it from a register on ``clk``, like the stream ports, because its
constraints give it a 400 ps input delay in every mode and time every path
from it under that delay, hold included. The clock must run while ``rst_n``
is low, since every functional register has a synchronous reset.

- Raw gating. ``rst_n`` gates ``edge_tready``, ``result_tvalid`` and
  ``fetch_arvalid`` through one AND2 at each pin, so those outputs are low in
  every cycle in which ``rst_n`` is low, from the first. Each must already
  be low within its port budget at the first edge that samples ``rst_n``
  low. Inside the block only ``port_open`` closes ``edge_tvalid``,
  ``result_tready`` and ``fetch_arready``. A unit can therefore count a
  handshake that the pin withheld in the first cycle of the reset, and the
  reset clears it when it arrives, so ``rst_n`` reaches no unit's state but
  the three handshake output registers (rtl/spmv_engine.sv). No transfer of such a handshake completes at
  the ports, but ``result_tlast`` and ``fetch_arid`` can change until the
  reset arrives. The path from ``rst_n`` to the three outputs is bounded to
  1,000 ps, one period, with the 400 ps input delay counted in, which leaves
  200 ps inside for ``edge_tready`` and ``result_tvalid`` and 100 ps for
  ``fetch_arvalid``, and its hold is timed like any other path
  (constraints/spmv_engine.*.sdc). On run P of runs/top_fixes_6.rst sign-off reads
  the path inside the block at 65.2 ps and the bound 16.4 ps short at
  ``fetch_arvalid``, because the bound counts from the clock's mean arrival
  and the input delay from a register 51 ps later (signoff/pending).
- Internal reset. ``clock_control`` takes ``rst_n`` through a two-register
  synchroniser on ``top_clk`` and one copy register in each unit and each
  partition link, so every unit takes its reset on the third edge after the
  first one that samples the pin low, and every unit leaves reset on the
  same edge. The three ports stay closed until the reset has reached the
  units, so a one-cycle pulse completes no handshake after ``rst_n`` has
  risen again.
- Power-up. The registers are unknown until the reset has reached them, so
  ``rst_n`` must stay low for at least eight ``clk`` cycles at power-up. The
  synchroniser moves only on ``top_clk``, and at power-up the root gates
  can hold the clock back until the ``test_mode`` synchroniser and the scan
  enable register have cleared. The four-state reset simulation
  (``make reset-x``) holds ``rst_n`` low for eight cycles and passes on the
  release netlists of both levels, with no unknown control output after
  release (runs/release_1_0.rst). A later reset may be one cycle long,
  except after a scan test (see below).
- After release. The partitions clear their accumulators and visited stores,
  and in the four-state simulation ``ctl_ready`` is first high in cycle 128
  (runs/top_repair_1.rst, and again in the release run) and
  ``edge_tready`` in cycle 134 after release (runs/release_1_0.rst).
  The bench holds ``edge_tready`` to edge 135 of doc/interface.rst,
  "Reset", in every reset run. The ingress then holds ``edge_tready`` high
  and discards every beat until a restart (opcode 0x05) taken as a whole
  one-beat packet, with ``edge_tlast`` high on its beat and on the beat
  before it. The controller must drive ``edge_tlast`` high on the last
  beat of every packet and low on every other beat, fetch data included,
  drain the fetch data owed from before the reset and any interrupted
  packet, and then send the restart packet twice (doc/interface.rst,
  "Configuration packets").
- In mid-traffic. A reset abandons the step, the packet and the fetches
  under way, and sends no summary for that step. doc/interface.rst, "Reset",
  gives what each port does during the reset, the first cycle in which each
  may be used again, and what the controller sends again.

The reset synchroniser is clocked by ``top_clk``, so in test mode it moves
only on the top group's pulses, and a reset acts only on an edge that
carries one. After a scan test ``rst_n`` must therefore be low on at least
one edge from the fourth that samples ``test_mode`` low, or functional use
can start from scan data. The phase counter, the ``test_mode``
synchroniser, the scan enable register and ``scan_frame`` take no functional
reset.

Scan
----

Each level has eight chains of SDFH scan flops, stitched by placement. Chain
``j`` of the top runs from ``scan_in[j]`` through ``u_part3``, ``u_part2``,
``u_part1`` and ``u_part0``, then the top's own segment, to ``scan_out[j]``.
Every hop goes to the group clocked 1 ns earlier, and a lockup latch
(``DLLx1``) ends every partition chain and every top segment, so in each
frame the whole chain moves one place. A load or unload therefore takes one
frame, five ``clk`` cycles, for each flop of the longest chain. ``scan_out``
is gated low by the internal scan enable outside shift.

.. list-table::
   :header-rows: 1

   * - chain part
     - flops a chain
     - run
   * - partition on record, each of 8
     - 520 or 521
     - runs/partition_route_6.rst, repeated by the release
   * - top's own segment, top on record, each of 8
     - 1,239
     - runs/release_1_0.rst (``make targets-engine``)
   * - whole chain, top on record, simulated on the final netlists
     - 3,319 to 3,323, every chain shifting exactly its length
     - runs/release_1_0.rst (``make scan-shift-engine``)

A load or unload of the top on record therefore takes 3,323 frames,
16,615 ``clk`` cycles or 16.6 us at 1.000 ns. The chains, with their order,
inversions and lockup latches, are in each level's ``chains.txt``, which the
flow writes at the scan stage and ``make views`` collects.

Unscanned registers are those of ``clock_control`` that must run while the
groups shift (phase counter 3, ``test_mode`` synchroniser 2, scan enable
register 1, withheld-frame flag 1, ``scan_frame`` 1), the reset
synchroniser (2), whose first stage may feed nothing but the second, and
the registered ``test_mode`` in each of the top's 12 SRAM wrappers, which
must hold in shift and capture (``scan_exclude`` in
flow/spmv_engine/setup.tcl), 22 in all in the release. Since the release
the root gates' enable copies of the phase counter (3), the scan enable
register (1) and the withheld-frame flag (1) are left out as well: 27 in
all at the scan stage of the current build (26 on run G of
runs/top_fixes_3.rst, where synthesis had merged the withheld-frame flag
into its copy). The top on record passes sign-off's crossing
check with the reset synchroniser out of the chains (runs/release_1_0.rst).

Protocol
~~~~~~~~

1. Raise ``test_mode`` with ``clk`` running. After its two-register
   synchroniser the phase counter starts, and the edges of every pulse and
   of ``scan_frame`` follow at fixed counts from that rise
   (doc/interface.rst, "Test mode").
2. Set ``scan_en``. It is sampled once a frame, with partition 3's pulse,
   and must change only between 4.0 and 6.5 ns after a change of
   ``scan_frame``. After the sampled value changes, every group pulse is
   withheld for one frame.
3. Shift with ``scan_en`` high. Change ``scan_in`` between 4.0 and 6.5 ns
   after a change of ``scan_frame`` and read ``scan_out`` from 2.5 to 5.0 ns
   after it (doc/spec.rst, "Phase counter and frame").
4. Capture with ``scan_en`` low. After the withheld frame, every frame gives
   all five groups the same two ``clk`` pulses, on the edges of phases 0 and
   1, for launch and capture at speed.
5. Raise ``scan_en`` again to unload, which costs one more withheld frame.
6. Lower ``test_mode``, with ``scan_en`` high or low. The groups keep the
   staggered sequence for the next two edges. The scan enable register
   clears on the third, and while it still reads high every root gate stays
   closed, so leaving test mode from a shift moves no group outside its slot
   and never shifts the groups together. Every group takes every edge from
   the fourth edge that samples ``test_mode`` low (the third after a
   capture). A scan test leaves shifted data in every register, so
   ``rst_n`` must then be low on at least one edge from the fourth that
   samples ``test_mode`` low (see Reset).

Before commit 5224e75 the root gates opened one edge before the scan enable
register cleared, so every group shifted at once when test mode was left
with the register set, and likewise at power-up when it started at 1.
Gate-level simulation of the routed trial run I2 failed from one random
start on that (runs/top_eco_1.rst). The top on record carries the RTL that
holds the gates closed. The bench's ``test=test_mode`` leaves test mode with
``scan_en`` high and fails on the earlier ``clock_control``
(runs/mutants_4.rst). The release's gate-level simulation fails that test
from every start on a partition check (see Open items), because the
release's partition checks arm in capture. Gate-level simulation of the final netlist of
runs/top_fixes_1.rst passes it from three random starts and from all ones
with the partition's checks arming only on edges outside test mode
(runs/top_fixes_2.rst), which later commits carry.

In test mode every SRAM and register-file wrapper returns the value of four
scan flops, repeated 16 times, as read data instead of the macro's contents,
and its enables are held off while shifting (rtl/sram_*.sv,
rtl/regfile_*.sv). In the partition's register files the four flops take
the parity of the macro's inputs in function, so capture observes them. In
the top's SRAMs they run as a twisted ring, because those inputs arrive too
late for a parity tree, so the logic that drives the top's SRAM inputs is
not observed by scan. The top's select is a register of ``test_mode`` in
each wrapper, one cycle after the synchroniser. Scan therefore does not
test the macros. The partition on record passes the scan shift simulation
with no unknown capture bit, and the top on record passes it on the final
netlists of both levels, from twelve start states of the phase counter,
scan enable and synchroniser, with no unknown capture bit
(runs/release_1_0.rst).

Hand-off views
--------------

``make views`` runs the back end of both levels as far as it is out of date,
writes their views, collects each level into ``build/views/<level>`` and
reads the collected views back against the final database. The partition's
part alone is ``make views-check-partition``. Each level's folder holds:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``final.gds``
     - layout written by flow/gds.py from the final DEF with the kit's cell
       layouts; the top's contains the partitions' own GDS, and the SRAMs and
       register files stay empty cells, which the chip's GDS must fill
   * - ``final.def``
     - the final placement and routing
   * - ``final.v``
     - netlist after routing and fill, without supply pins
   * - ``<level>_power.v``
     - the same netlist with every cell's VDD and VSS connected, written from
       ``final.odb``
   * - ``<level>.lef``
     - the abstract, which blocks every layer that the level uses
   * - ``<level>_<corner>.lib``
     - Liberty timing view at slow, typical and fast, each written in its own
       session from the final database and SPEF; the top's reads the
       partition's view of the same corner
   * - ``<level>_<corner>.spef``
     - parasitics for each corner; the kit's extraction rules hold one model,
       so the three files are the one extraction of the finish stage
   * - ``<level>.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
     - the constraints of each mode
   * - ``chains.txt``
     - scan chains in shift order, with inversions and lockup latches

The timing views are made from the flow SDC, where ``test_mode`` and
``scan_en`` are free and every path is timed at the core clock, with the
clock port's driving cell taken out. They carry no derating, which the
reader's SDC applies, and they list VDD and VSS as plain pins without timing.
They do not model the staggered shift clocks, so shift timing at the chip
needs the netlist, the SPEF and the shift SDC.

The views check (scripts/views_check.py) reads the abstract and every
Liberty view as text and fails on any line it cannot read. It compares:

- the abstract's size with the die, and every pin's direction, use, layer
  and rectangles with the pins of ``final.odb``, in both directions,
- on every routing layer that the layout's wires, pins, cells or macros use,
  the abstract's obstructions with the bounding box of those shapes,
- at each corner, every input's setup and hold constraint and every output's
  clock-to-output delay with an OpenSTA session on ``final.odb`` and
  ``final.spef`` under the flow SDC at that corner, without derating, as the
  view is written. Outputs are read from the view's table at the load that
  the session sees. The tolerance is 0.5 ps for constraints and 2.0 ps for
  table delays.

Both levels of the release have been through it (runs/release_1_0.rst).
The partition's views pass all 101 items. The top's pass 100 and fail 54,
every failure a clock-to-output arc of ``scan_frame`` or ``scan_out`` at
each corner, with the view 7 to 21 ps earlier than the block's own timing,
as on runs/top_fixes_1.rst. Those nine ports have their pins at the channel
mouths, where no cell may stand, so their buffers drive about 125 um of
wire to the pins, and ``write_timing_model`` loses the delay that an
external load adds along that wire (runs/top_fixes_2.rst). Chip integration
should take those ports' output timing from the netlist and SPEF.

Estimates
---------

These figures are estimates:

- Every timing figure that passes through an SRAM or register file, at
  either level, because the macros have a typical Liberty view only and are
  derated by 10% instead of 5% at every corner. The slow and fast timing
  views of both levels rest on the same typical macro views.
- Every IR figure, because the macros are counted at their set power (2.0 mW
  and 0.2 mW), not from a model of their own, and the grid-only figure,
  which spreads an estimated power by area.
- Every top-level figure that reads the partition through its abstract or
  its timing view: the top's routing, DRC, sign-off timing and the top's IR
  figures. Flat timing (scripts/flat_timing.sh) reads both netlists and
  SPEF instead, but still the typical macro views.
- The early floorplan figures, which read an abstract and a timing model
  written from the partition's placed database.
- Timing at the fast and typical corners, because the kit's extraction rules
  hold one model, so every corner's SPEF is the same extraction and wire
  resistance and capacitance do not move with the corner.
- Every figure from the tree stage or global route, which times wires from
  placement or global-route estimates, not from extraction.

Open items
----------

Each miss stands in signoff/pending with its figure and cause. The figures
are from the release run (runs/release_1_0.rst) unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - ``spmv_engine:slack``
     - setup -5.7 ps (SS) in func and capture at one endpoint,
       ``edge_tdata[394]`` into ``u_ingress/record_edge[6]``, inside the
       600 ps that the port's 400 ps input delay leaves: the capture
       register's leaf sees the clock about 100 ps before the port
       reference. Shift hold -1.1 ps (FF) at ``scan_in[0]`` into
       ``u_part3``. Shift setup passes. The shift hold at the scan inputs
       was -90.1 ps on runs/top_fixes_1.rst
   * - ``spmv_engine:clocks``
     - port register skew 80.9 ps against 50 at ``scan_frame`` (798.2 ps
       against a mean of 717.3 ps), the ungated register that the tree
       balances with the partitions. Clock pin slew passes (47.4 ps)
   * - ``spmv_engine:gatesim``
     - ``test=test_mode`` fails from every start on the release's partition
       check in ``sweep``, which arms in capture. The later commits' checks
       pass it on the netlist of runs/top_fixes_1.rst (runs/top_fixes_2.rst)
   * - ``spmv_engine:electrical``
     - every electrical item passes; the verdict fails because the release
       commit still listed the 37 slew pins of runs/top_fixes_1.rst. The row
       has been removed since
   * - ``spmv_engine:drc``
     - tool: sign-off draws the register files inside the partitions as empty
       cells, so each supply via landing on their M4 bars breaks M4.W.3
       (1,330 markers); ``make nested-drc-engine`` stands in and places all
       1,330 on the bars of the register files
   * - ``spmv_engine:size``
     - 48,379 logic cells at the top's synthesis against the 45,000 that
       sign-off allows
   * - ``flat_timing``
     - func setup -35.1 ps slow and hold -1.3 ps fast; capture setup
       -46.1 ps slow and hold -1.3 ps fast; shift passes (setup +2.9 ps
       slow, hold +0.5 ps fast). Flat timing counts the input ports from the
       mean clock arrival of both levels' registers, so its input paths read
       later than sign-off's
   * - ``targets_engine``
     - register spread within the top's group 109.1 ps against 80; skew
       through the hierarchy 147.0 ps in func and capture against 100. SLVT
       share (3.2%), hold-buffer area (4.91%, 6,105 buffers) and chain
       balance pass
   * - ``targets_partition``
     - utilisation 56.4% against 53% plus or minus 2 points, because the
       outline goal held the release's die at 10,050 um2 on the grown
       netlist. The current partition is also at 56.4%, on a 9,081.2 um2 die
       under the goal, because its cells and taps grow 14.5% from the scan
       netlist against the outline's 5% allowance, and the wider outline
       that meets 53% splits the top's egress across the spine at placement
       (runs/partition_route_8.rst)
   * - ``views_engine``
     - the read-back of the top's views fails 54 clock-to-output arcs of
       ``scan_frame`` and ``scan_out`` (see Hand-off views)

The installed detailed router reroutes every net after an incremental
global route, so ECOs on a routed database are limited to threshold swaps,
which leave every wire valid (runs/top_eco_1.rst).
