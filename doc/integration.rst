Armadale-SPMV integration notes
===============================

The block handed to chip integration is ``spmv_engine``, one engine per
HBM3E channel, with four copies of the hardened ``spmv_partition`` inside it.
It is an L-shaped block around a notch that holds the channel's memory
controller, runs on one clock ``clk`` at 1.000 ns and has one reset ``rst_n``.
Its ports, records and registers are given in doc/interface.rst, and its
design in doc/spec.rst. These notes give what the chip needs to place, feed,
clock, reset and test it.

The design is not signed off as a whole. The partition on record carries
the current partition RTL and is signed off (SIGNOFF PASS in func, shift and
capture, second build of runs/partition_route_5.rst). Its utilisation misses
its target and stays listed.

The top on record is the first routed pass (runs/engine_route_1.rst), built
from the RTL at freeze (commit 1906b83) against the first partition
(runs/partition_route_1.rst) with an earlier flow. The top's RTL has since
changed for timing, and trial builds of it reached global routing but were
not routed in detail (runs/top_tree_2.rst, runs/top_tree_3.rst). No top
layout on record carries the current RTL, and none carries the partition on
record.

Every measured figure below names the run record it comes from, and every
setting names the script that holds it. Where a figure comes from the routed
top on record, the text says so.

Outline and notch
-----------------

The die is an L polygon. flow/spmv_engine/floorplan.tcl derives it from the
partition's outline and the SRAM sizes, so the figures move with the
partition. The top on record, built on the partition at depth 14
(runs/engine_floorplan_2.rst), has these sizes:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - bounding rectangle
     - 361.638 x 280.260 um
   * - notch, top right
     - 186.246 x 136.080 um, 25.0% of the rectangle
   * - inner corner (notch origin)
     - x = 175.392 um, y = 144.180 um
   * - L area
     - 76,008 um2
   * - core margin, every edge of the L
     - 1.08 um
   * - partition outline
     - 82.35 x 122.04 um at RTL freeze (runs/partition_fixes_1.rst)

The partition of runs/partition_route_3.rst was slightly narrower
(9,991 um2). The partition with the test-mode read data is held to the
outline, 82.35 x 122.04 um and 10,050 um2 (runs/partition_route_4.rst), so
the rebuilt top's rectangle is the one above. That top has not been taken
through the floorplan stage on record.

The notch holds nothing of ours. The floorplan puts a placement blockage
over it, because the placer works on the die's bounding box, and an
obstruction on every routing layer, because the global router does as well.
The obstructions stop 50 nm short of the notch's edges, where the pins stand.
No bump pad that reaches into the notch is kept. No run record checks that
the power grid leaves the notch empty. The top's abstract blocks every layer
that the top uses, and no run has checked that it leaves the notch open: the
views check (see Hand-off views) holds the obstructions to cover the layout,
not to stay out of the notch.

Inside the L, the four partitions stand in a row along the bottom edge,
``u_part0`` on the left under the inner corner, on a pitch of the partition
width plus about 10 um, rounded up to the M5 pitch. The channels between
them are blocked for cells. The spine runs above the partitions (19.98 um),
and the twelve SRAMs stand in four columns at the top left of the vertical
arm, with their pins facing the logic channels.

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
   * - notch, vertical inner edge (x = 175.392 um), from 2 um above the inner corner upwards
     - ``clk``, ``rst_n``, ``fetch_arvalid``, ``fetch_arready``, ``fetch_arid``,
       ``fetch_arlen``, ``fetch_araddr``, ``edge_tready``, ``edge_tvalid``,
       ``edge_tlast``, ``edge_tdata``
     - 567, about 0.233 um apart
     - M4
   * - notch, horizontal inner edge (y = 144.180 um), from 2 um right of the inner corner
     - ``result_tvalid``, ``result_tready``, ``result_tlast``, ``result_tdata``
     - 515, about 0.355 um apart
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

The counts are the floorplan's own report (runs/engine_floorplan_2.rst). The
spacings follow from the outline above. ``clk`` and ``rst_n`` come first on
the vertical edge, next to ``clock_control``, and the fetch request comes
next, because the raw ``rst_n`` gates ``fetch_arvalid`` with the least time
to spare (see Reset).

The routed top on record still alternates M4 and M6 on the vertical edge.
Two of its M6 pins (``edge_tdata[320]`` and ``edge_tdata[344]``) short to VSS
where they meet the ends of the core's M6 straps (runs/engine_route_1.rst).
The flow has put that edge on M4 since, and the rebuilt top to global route
carries it (runs/engine_backend_2.rst).

Every port but ``clk`` has a buffer of its own (``BUFx2``) in the current flow.
The routed top on record has none. Sign-off assumes a ``BUFx4`` driving each
input and a 10 fF load on each output (signoff/spmv_engine.limits.toml).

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
are kept, and each pad feeds every M9 strap of its net that it covers. The
power stage of the flow writes the sites (build/flow/spmv_engine/bumps.tsv)
and the feed points that sign-off reads. signoff/spmv_engine.bumps.toml is
the committed copy of the feed points, and sign-off holds it equal to the
built one.

The top on record has 15 VDD and 15 VSS bumps, which feed the M9 straps at
250 and 260 points (runs/engine_floorplan_2.rst). The committed copy of the
feed points is that top's, and it is refreshed with the next top sign-off,
because the bump array moves with the partition's width. Each rail's bumps
are 70.7 um apart and serve about 5,000 um2 (doc/spec.rst, "Layers and power
grid"). The package's own drop is in none of the figures below.

IR drop
~~~~~~~

The specification's limit is 3% static drop per rail at 1.25 times the power
of a full-rate pull step, and likewise for random-pattern shift. The two
levels' drops add, so the limit is shared as 0.5% to the partition and 2.5%
to the top, which is 0.4% and 2.0% at the workload's own power (the
``ir_drop_pct`` of each level's limits file). SRAMs and register files count
2.0 mW at 1 GHz and 0.2 mW in shift.

.. list-table::
   :header-rows: 1

   * - level, case
     - share
     - measured
     - run
   * - partition on record, pull at the workload (43.38 mW), sign-off
     - 0.4%
     - 0.18%
     - runs/partition_route_4.rst
   * - signed-off partition, pull at the workload (43.07 mW), sign-off
     - 0.4%
     - 0.18%
     - runs/partition_route_3.rst
   * - partition, pull at 1.25 times (19.35 mW a copy)
     - 0.5%
     - 0.241% VDD, 0.202% VSS
     - runs/ir_125_1.rst
   * - partition, shift at 1.25 times (5.81 mW a copy)
     - 0.5%
     - 0.046% VDD, 0.056% VSS
     - runs/ir_125_1.rst
   * - top, grid only at the floorplan, 1.25 times the estimate
     - 2.5%
     - 1.14% VDD, 1.25% VSS
     - runs/engine_floorplan_2.rst
   * - top, pull at the workload (244.8 mW), sign-off
     - 2.0%
     - 1.61% (11.3 mV)
     - runs/engine_signoff_2.rst
   * - top, pull at 1.25 times (125.82 mW)
     - 2.5%
     - 1.240% VDD, 1.541% VSS
     - runs/ir_125_1.rst
   * - top, shift at 1.25 times (36.88 mW)
     - 2.5%
     - 0.573% VDD, 0.349% VSS
     - runs/ir_125_1.rst

The 1.25-times figures of the partition are from the signed-off partition,
not the one on record, which has not been through that check. The top's
figures are from the routed top on record, which read the first partition,
and they leave the partition's own drop out. The sum of the worst
figures at 1.25 times (1.54% and 0.24%) is within the 3%, but no run has
measured the two levels as one consistent pair, so ``ir_125`` stays listed
in signoff/pending. Sign-off's figures use its own power (43.07 mW for a
partition, 244.8 mW for the top with its partitions and SRAMs), in which the
macros draw more than their set power (flow/spmv_partition/pdn.tcl gives
about 7.5 mW a register file). The 1.25-times runs count them at 2.0 mW, so
the two sets of figures are not in proportion.

Clock
-----

``clk`` is the only clock port, 1.000 ns in every mode. It enters at the
inner corner and reaches five root clock gates (``clock_gate`` around an
``ICGx1``) in ``clock_control``. ``u_top_gate`` drives ``top_clk``, which
clocks the top's own registers and SRAMs, and
``g_partition_gate[k].u_gate`` drives the ``clk`` pin of ``u_part<k>``. In
functional mode every gate is open. Only the phase counter, the
``test_mode`` synchroniser, the scan enable register, the withheld-frame flag
and ``scan_frame`` run on the ungated ``clk``.

The tree is built from ``BUFx12`` cells (flow/spmv_engine/clock.tcl). Each
SRAM is clocked about 50 ps ahead of the registers that drive it, for its
input hold, and the top's registers are balanced to the partitions' registers
(the arrival at the partition's clock pin plus the partition's own mean
insertion from its slow timing view). The skew targets are 80 ps within a
group and 100 ps between the top's and the partitions' registers.

Insertion delay
~~~~~~~~~~~~~~~

All figures are at the slow corner unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - partition, clock pin to registers, mean (first block)
     - 307.5 ps slow, 222.5 ps typical, 172.6 ps fast
     - runs/partition_route_1.rst
   * - partition, register spread (signed-off block)
     - 74.5 ps
     - runs/partition_route_3.rst
   * - partition on record, registers from the clock pin, final
     - 331.8 to 399.4 ps, spread 67.5 ps; mean 331.9 ps in the slow timing
       view's clock file, which the top balances to
     - runs/partition_route_5.rst, second build
   * - routed top on record, tree stage, mean from ``clk``
     - top registers 735.1 ps, partition registers 741.0 ps (the partitions'
       clock pins at 434 ps)
     - runs/engine_backend_1.rst
   * - routed top on record, final, extracted
     - registers 674.1 to 874.7 ps, spread 200.6 ps
     - runs/engine_route_1.rst
   * - routed top on record, sign-off mean clock arrival
     - 689.6 ps
     - runs/engine_signoff_2.rst
   * - rebuilt top, tree stage, placement estimates
     - top registers 745.3 ps, partition registers 728.7 ps
     - runs/engine_backend_2.rst
   * - rebuilt top, global route
     - register spread 159.9 ps
     - runs/engine_backend_2.rst
   * - current top RTL, trial 4, tree stage, placement estimates
     - top registers 797.8 ps, partition registers 797.3 ps, registers 753.0
       to 873.9 ps (spread 120.9 ps), partition clock pins at 34.6 ps of slew
     - runs/top_timing_4.rst

The partition's mean insertion is written to each timing view's clock file
(``spmv_partition_slow_clock.txt``) from a session with that corner alone.
No top of the current RTL has been routed, so its insertion delay after
routing is not measured. The top's timing views are written from the final database with
propagated clocks, so they carry the insertion of whatever database they
are built from.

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

``rst_n`` is active low and asserts asynchronously. The controller must
drive it from a register on ``clk``, like the stream ports, because its
constraints give it a 400 ps input delay in every mode. The clock must run
while ``rst_n`` is low, since every functional register has a synchronous
reset.

- Raw gating. ``rst_n`` gates ``edge_tready``, ``result_tvalid`` and
  ``fetch_arvalid`` through one AND2 at each pin, so those outputs are low in
  every cycle that starts with ``rst_n`` low, from the first. Inside the
  block only ``port_open`` closes ``edge_tvalid``, ``result_tready`` and
  ``fetch_arready``. A unit can therefore count a handshake that the pin
  withheld in the two cycles before its reset arrives, and that reset then
  clears it, so ``rst_n`` has no path into any unit's state
  (rtl/spmv_engine.sv). The path from ``rst_n`` to the three outputs has
  a 1,400 ps maximum delay with the 400 ps input delay counted in, which
  leaves 600 ps inside for ``edge_tready`` and ``result_tvalid`` and 500 ps
  for ``fetch_arvalid``, and no hold check.
- Internal reset. ``clock_control`` takes ``rst_n`` through a two-register
  synchroniser on ``top_clk`` and one copy register in each unit and each
  partition link, so every unit enters and leaves reset on the same edge,
  three rising edges after the pin is sampled low. The three ports stay
  closed until the reset has reached the units, so a one-cycle pulse
  completes no handshake after ``rst_n`` has risen again.
- Power-up. The registers are unknown until the reset has reached them, so
  ``rst_n`` must stay low for at least eight ``clk`` cycles at power-up. The
  four-state reset simulation holds it low for eight and finds no unknown
  control output on either level's synthesis (runs/reset_x_1.rst). A later
  reset may be one cycle long.
- After release. The partitions clear their accumulators and visited stores,
  and in the four-state simulation ``ctl_ready`` is first high in cycle 128
  and ``edge_tready`` in cycle 134 after release (runs/reset_x_1.rst). The
  bench holds ``edge_tready`` to the edge given in doc/interface.rst,
  "Reset", in every reset run. The ingress then accepts and discards every
  beat until a restart packet (opcode 0x05), so the controller must drain
  the fetch data owed from before the reset first.
- In mid-traffic. A reset abandons the step, the packet and the fetches
  under way, and sends no summary for that step. doc/interface.rst, "Reset",
  lists what is lost and what the controller sends again.

The reset synchroniser is clocked by ``top_clk``, so in test mode it moves
only on the top group's pulses. The phase counter and the ``test_mode``
synchroniser take no functional reset.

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
   * - partition (signed-off block), each of 8
     - 524 or 525
     - runs/partition_route_3.rst
   * - partition on record
     - 4,213 flops swapped into the eight chains; lengths not in the record
     - runs/partition_route_4.rst
   * - top segment, routed top on record
     - 1,139 (9,112 flops swapped, 8 unscanned)
     - runs/engine_backend_1.rst
   * - whole chain, routed top on record
     - 3,235 to 3,240 with the first partition
     - runs/engine_backend_1.rst
   * - top, rebuilt to global route
     - 9,110 flops swapped, 10 unscanned; chain lengths not reported
     - runs/engine_backend_2.rst

A load or unload of the routed top on record therefore takes 3,240 frames,
16,200 ``clk`` cycles or 16.2 us at 1.000 ns.

Chain 0 of the routed top on record has one inversion in its top segment
(runs/engine_backend_1.rst). The chains, with their order and inversions,
are in each level's ``chains.txt``, which the flow writes at the scan stage
and ``make views`` collects.

Unscanned registers are those of ``clock_control`` that must run while the
groups shift (phase counter 3, ``test_mode`` synchroniser 2, scan enable
register 1, withheld-frame flag 1, ``scan_frame`` 1), the reset
synchroniser (2), whose first stage may feed nothing but the second, and
the registered ``test_mode`` in each of the top's 12 SRAM wrappers, which
must hold in shift and capture. The top on record still has the reset
synchroniser in a chain.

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

In test mode every SRAM and register-file wrapper returns the value of four
scan flops, repeated 16 times, as read data instead of the macro's contents,
and its enables are held off while shifting (rtl/sram_*.sv,
rtl/regfile_*.sv). In the partition's register files the four flops take
the parity of the macro's inputs in function, so capture observes them. In
the top's SRAMs they run as a twisted ring, because those inputs arrive too
late for a parity tree, so the logic that drives the top's SRAM inputs is
not observed by scan. The top's select is a register of ``test_mode`` in
each wrapper, one cycle after the synchroniser. Scan therefore does not
test the macros. On the partition on record the scan shift simulation
captures no unknown bit with no mask (runs/partition_route_4.rst). The top's
scan shift simulation on record is from the top before this change, and the
current top has no final netlist to run it on.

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

Run on a copy of the partition's final build files, the check passed every
item: all 162 pins, obstructions on M1 to M6, and 160 ports at each of the
three corners, with constraints within 0.01 ps and output delays within
0.98 ps. Those files are the first rebuild of the current partition RTL
(10,202 um2), not the database of runs/partition_route_4.rst. The top has no
final database, so neither its views nor its check have been run, and no
view is on record for a top that carries the current RTL.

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

Each miss stands in signoff/pending with its figure and cause. In short:

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - ``targets_partition``
     - utilisation 56.6% against 53% plus or minus 2 points, because the
       outline goal holds the die at 10,050 um2 on the grown netlist
       (second build of runs/partition_route_5.rst)
   * - ``spmv_engine:slack``
     - the routed top on record has no timing repair: -907 ps setup and
       -177 ps hold in func at sign-off (runs/engine_signoff_2.rst),
       -449.4 ps and -177.2 ps with the corrected SDCs
       (runs/top_constraints_1.rst); rebuilt to global route, -403.8 ps and
       -57.2 ps (runs/engine_backend_2.rst); the current RTL in trials,
       -84.2 ps placed with ideal clocks and -265.6 ps after the tree
       (runs/top_timing_4.rst)
   * - ``spmv_engine:clocks``
     - register spread 200.6 ps against 80, clock pin slew up to 139.8 ps
       against 60, port registers up to 71.9 ps from the mean against 50, on
       the top on record (runs/engine_signoff_2.rst)
   * - ``spmv_engine:electrical``
     - failed on the top on record (runs/engine_signoff_2.rst); its figures,
       173 pins over the 320 ps slew limit and 655 ports without a port
       buffer, are in the pending row only, not in a run record
   * - ``spmv_engine:routing``, ``spmv_engine:lvs``
     - 4 router markers and one LVS short between two vertical-edge M6 pins
       and VSS (runs/engine_route_1.rst); the flow now puts that edge on M4
   * - ``spmv_engine:crossings``
     - the reset synchroniser's first stage sits in a scan chain on record
       (runs/engine_signoff_2.rst); the flow now keeps it out
   * - ``spmv_engine:rtl``
     - 6,805 of 6,877 registers' next states differ from the RTL in
       sign-off's comparison on the top on record, because synthesis gave
       flops the names of other RTL bits; the synthesis script now keeps the
       names, and the check passes before layout (runs/engine_rtl_1.rst)
   * - ``spmv_engine:gatesim``
     - failed on check-only assertions before the reset on the top on
       record; fixed by commit d99a08b, and the top's gatesim has not been
       run since
   * - ``spmv_engine:levels``
     - the top on record was signed off against the first partition, not
       a later one
   * - ``spmv_engine:mutants``
     - 25 of 30 against 26 over all modules; one survivor, the distributor's
       room withheld after the gather's last lane group, has no better test
       yet (runs/mutants_3.rst)
   * - ``spmv_engine:size``
     - 47,537 logic cells at the top after the RTL timing changes against the
       45,000 that sign-off allows (runs/top_timing_4.rst)
   * - ``flat_timing``
     - func -449.4 ps setup and -177.2 ps hold, shift -267.3 ps and
       -177.2 ps, on the databases on record (runs/top_constraints_1.rst);
       skew through the hierarchy not measured
   * - ``targets_engine``
     - skew within the top's group 200.6 ps against 80 on the top on record
       (runs/engine_route_1.rst)
   * - ``ir_125``
     - not run on one consistent pair of final databases (see IR drop,
       runs/ir_125_1.rst)

The top's flow changed after its routed database (M4 pins, the reset
synchroniser out of the chains, port buffers, hold repair, the corrected
SDCs, the tree from registered gate enables and buffered partition clock
pins), so the routed top and its views predate both later partitions. The
committed bump list is that top's (see Bumps). Both levels need a layout of
the current RTL before their views match it.
