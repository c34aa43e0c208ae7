Top ECO on the routed database, DRC markers and gate-level failures
===================================================================

Run I2 of runs/top_repair_1.rst failed sign-off on setup (-39.4 ps in func
and capture, -10.0 ps in shift), shift hold at the scan inputs, slew on 142
data pins and 10 clock pins, 1,180 M4.W.3 markers and gate-level
simulation. This record covers what was traced on that run, the ECO stage
that now follows detailed routing of the top, and the first build of the
top routed by make.

- ECO trials: flow/eco.tcl in a scratch copy of the flow on run I2's routed
  database, two threads, in the modes flow, shift and clock (the clock step
  alone afterwards, on the swaps of the first two).
- Main build: ``make route-engine`` at commit 0598c27 (twelve threads), then
  ``make eco-engine finish-engine gds-engine`` and
  ``signoff run signoff/spmv_engine.toml -j 10 --record``.

Routing ECO
-----------

The installed detailed router cannot take a routed database back
incrementally. A session that reads the routed database, changes cells and
routes again assigns tracks to every net (runs/partition_route_5.rst), and
``repair_timing`` itself stops with a segmentation fault on such a database:

.. code-block:: text

    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

The three threshold flavours of each ASAP7 cell have the same LEF except for
the implant layers (checked for all 212 cells), so a flavour swap leaves
every wire valid. flow/eco.tcl therefore moves cells to a faster flavour and
nothing else:

- setup: every cell on a path within 5 ps of failing at the slow corner,
  one flavour a pass, three passes at most;
- slew: the drivers of pins over the library's limit at the slow corner, and
  of clock pins over 60 ps at the typical corner, twice;
- the stage stops if any cell changed other than by flavour, or any pin
  changed net.

Extraction drops the router's patches from the database in memory, so the
first mode extracts and writes only its swap list, and the last mode applies
all swaps to a fresh read of the routed database and writes
``route_eco.odb``. The func SDC cannot be timed by the flow: with the test
mode held by case analysis, OpenSTA passes no clock through the root gates,
and no register path is reported (sign-off's own liberty copies do pass it).
The ECO uses the flow SDC for the functional paths instead.

On run I2 with one extraction (two threads, about six minutes a mode):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after the ECO
   * - setup, flow SDC, slow
     - -39.4 ps
     - -16.0 ps (2 endpoints, both scan hops from partition 0's lockup
       latch, held by case analysis in func and capture); +6.1 ps on the
       next path
   * - setup, shift, slow
     - -10.0 ps
     - +8.4 ps
   * - hold, shift, fast
     - -180.3 ps
     - -180.3 ps
   * - data pins over the slew limit, slow
     - 142
     - 71
   * - worst clock pin slew, typical
     - 66.9 ps
     - 63.6 ps
   * - cells swapped
     -
     - 496 (382 to LVT, 114 to SLVT)

The 71 slew pins left are driven by cells already at SLVT, by flip-flop
outputs with heavy loads (``u_gather/data_word[*]``) or by the ingress
distribution nets. The clock pins are the ten registers of one leaf,
``clkbuf_leaf_64_top_clk_regs``, whose slew is set by its wire. Both need
larger drivers or buffers, which change the layout, and are left for the
repair at global route (a slew margin there) in the next build.

The shift hold miss at ``scan_in`` is real: the input delay is 0 ps from the
top-level mean arrival of partition 3's group clock, while partition 3's
scan flops see the clock about 330 ps later (its clock file), so the paths
need about 300 ps of delay at the slow corner. The flow's hold repair works
in the flow SDC, where ``scan_in`` is timed at the core clock. The next
build repairs hold in the shift constraints at global route.

DRC markers on the register files
---------------------------------

Every M4.W.3 marker of run I2 is a vertical edge 96 nm long at the end of a
216 by 96 nm M4 shape inside a partition. The shape is pdngen's landing of
the partition's M5 supply strap on a register file's M4 supply bar, which is
96 nm tall (for example the marker at 259.398, 92.664 in partition 2 lies on
the VDD bar at 4.224 to 4.320 um of ``g_bank[2]``'s register file). The
partition's own run draws the register files as their LEF pins, so the
landing merges with its bar there. At the top, sign-off draws only the top's
own SRAMs and leaves the register files inside the partitions' GDS as empty
cells, so each landing stands alone. This is listed as a 'tool:' row, and
``make nested-drc-engine`` (scripts/check_nested_drc.py) stands in: it
places every M4.W.3 marker on a register file's supply bar from the two
DEFs and the kit's LEF, and fails on any other. On run I2 it placed all
1,180 markers on the bars of six register files. ``make nested-drc-cases``
runs it on a hand-written good case and four bad ones (a shifted marker, a
marker off the bar, an unparsed line and a missing list), and CI runs it.

Gate-level failures
-------------------

Sign-off's gate-level simulation of run I2 passes every test on the
synthesised netlist and fails on the routed one. The runs were rebuilt from
sign-off's logged command lines, with probes, in a scratch folder.

- ``test=test_mode`` fails from every start. At the top group's first shift
  pulse (cycle 1085) the routed netlist loads chain data into the top's
  registers, as scan must, while the synthesised netlist has no chains. The
  bench then judged the fetch handshake on that state ("fetch request
  changed before its handshake" from cycle 1096), although the interface's
  Test mode section lets the outputs take any value after a scan test until
  rst_n. The bench now excuses the fetch and result handshake checks once
  the state is shifted. Partition 0's sweep check (a start while the sweep
  is busy) also fires at cycle 1141, armed by a reset copy whose shifted
  value read low at 1090.
- Every other test fails from seed2 at 3.5 ns. At power-up
  ``test_mode_q`` and ``scan_enable_q`` can start high (they do from seed2);
  ``test_mode_q`` clears
  one edge before ``scan_enable_q``, so all five root gates pass one edge
  with the scan enable still set and every group shifts at once, against
  the staggered shift. The shifted reset copy and sweep-start link register
  of partition 2 then fire its sweep check one edge before the port reset
  reaches it.

The next build takes two fixes: clock_control holds the root gates closed
while the scan enable register is set outside test mode (top RTL, with a
bench case that leaves test mode with scan_en high), and the partitions'
check flags arm only after rst_n is low on two successive edges and clear
at a shift pulse. The second adds 10 cells to the partition's synthesis
(22,616 against 22,606 logic cells, checked by a scratch synthesis), so it
waits for the partition's rebuild. With it in a copy of the RTL, run I2's
netlist passed all 48 rebuilt runs; that is not a sign-off run.

First top routed by make
------------------------

``make route-engine`` on make's own global-route database (commit 0598c27,
twelve threads) took 2 h 51 min and ended with no router violation. At
commit a848403, ``make eco-engine finish-engine gds-engine`` (eight threads,
20 minutes for the four ECO modes) gave:

.. code-block:: text

   ECO flow before: setup -43.4 ps slow, hold -4.6 ps fast, 148 slew violations
   ECO flow setup pass 1: 220 endpoints within the margin, 395 cells moved to a faster flavour
   ECO flow after slew repair: setup -18.0 ps slow, hold -4.6 ps fast, 63 slew violations
   ECO capture before: setup -18.0 ps slow, hold 1.4 ps fast, 63 slew violations
   ECO clock after slew repair: worst clock pin slew 60.6 ps typical
   ECO shift before: setup -14.2 ps slow, hold -180.3 ps fast, 63 slew violations
   ECO shift after slew repair: setup 12.7 ps slow, hold -180.3 ps fast, 63 slew violations
   STAGE final register clock slow 765.4 to 854.8 ps, spread 89.5 ps

The ECO swapped 438 cells (339 to LVT, 99 to SLVT). The two endpoints left
at -18.0 ps in the flow SDC and in capture are the hops from partition 0's
lockup latches (``u_part0/scan_out``) to the first SI pins of the top's own
segment, which shift times with its four-cycle frame.

``signoff run signoff/spmv_engine.toml -j 10 --record`` on this build (49
minutes) gives SIGNOFF OPEN: 23 checks pass (routing, LVS, equivalence, the
RTL comparison, crossings, mutants, IR and power among them), and every miss
is on the pending list:

.. list-table::
   :header-rows: 1

   * - check
     - run I2 (before the ECO)
     - first top routed by make, with the ECO
   * - slack, func and capture setup (SS)
     - -39.4 ps, 195 endpoints
     - -18.0 ps, 2 endpoints (the scan hops above)
   * - slack, shift setup (SS)
     - -10.0 ps
     - passes
   * - slack, shift hold (SS, TT, FF)
     - -292.4, -222.3, -180.3 ps, 8 endpoints
     - the same
   * - clocks, clock pin slew (TT)
     - 66.85 ps, 10 pins
     - 60.62 ps, 6 pins
   * - electrical, slew (SS; TT and FF)
     - 142 pins; 20 and 17
     - 63 pins (worst 371.8 ps); 17 and 17 (worst 325.4 ps)
   * - drc, M4.W.3
     - 1,180 markers
     - 1,330 markers, all on register files' supply bars
   * - gatesim
     - 12 of 24
     - 23 of 24 (test_mode)
   * - levels
     - the partition's GDS copied into a clone
     - the partition's own report predates the change of rtl/frontier.sv

``make nested-drc-engine`` places all 1,330 M4.W.3 markers on the supply
bars of seven register files. ``make targets-engine``: register spread
89.4 ps against 80, skew through the hierarchy 113.3 ps in capture against
100, SLVT 3.8%, hold buffers 5.05% (6,171), chains of 1,239 flops. ``make
flat-timing``: shift passes (+39.3 ps setup slow, +1.4 ps hold fast), capture
-25.9 ps on the same scan hops.

Func cannot be timed by our own scripts. With the stock libraries, OpenSTA
passes no clock through a root gate whose enable is held by case analysis,
so flat func timing sees only the reset's path delays (+226.6 ps on both
routed tops) and the func clock arrivals are unknown, which is why skew
through the hierarchy has no func figure. Sign-off times func on its own
copies of the sequential libraries and reports the register paths.

.. image:: engine_final.png
   :alt: First top routed by make: SRAM tiers at the left, top logic above the four partitions, the notch at the upper right

Scan hops and levels after the record run
-----------------------------------------

The func and capture SDCs now hold ``u_part0/scan_out[*]`` by case analysis.
``make scan-inputs-engine`` (scripts/check_scan_inputs.py with
``--from-port``) shows on the final netlist that those eight nets reach only
the SI pins of eight flops whose SE comes from ``scan_enable`` through
buffers, and it fails when pointed at partition 1's outputs, which reach
partition 0's pins. On the same build,
``signoff run signoff/spmv_engine.toml --only slack,sdc,constrained,exceptions
--out build/signoff/engine_sdc`` passes 51 of 54 slack items (only the shift
hold at the scan inputs is left) and the three SDC checks, and ``make
flat-timing`` passes in every mode (capture setup +5.1 ps slow). The full
record run above predates this change.

The partition's own sign-off (``signoff run signoff/spmv_partition.toml
-j 6``) was run again on its unchanged build with the current RTL and gives
SIGNOFF PASS, after which ``--only levels`` at the top passes.

Not run on this build: IR at 1.25 times, the scan shift simulation and the
four-state reset of the top's final netlist.
