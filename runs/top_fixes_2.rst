Top fixes, second round
=======================

Gate-level simulation in test mode
----------------------------------

On the top of runs/top_fixes_1.rst, ``signoff run --only gatesim`` passed
23 of 24 items. ``final/test=test_mode`` failed from every start, first on
``sweep.sv:374`` and, with the partition checks disarmed while test_mode is
high, on ``accumulator_bank.sv:227`` in partition 1 at 1534 ns. In that
simulation the top is the scan netlist and the partitions are their RTL.

A trace of the second failure (seed 1) showed no design fault:

- ``rst_n`` at the pin is still high at 1534 ns and the reset synchroniser
  (not scanned) reads 1 throughout.
- The top's last shift pulse (1519.5 ns) loaded partition 1's reset copy
  ``g_link[1].u_link.reset_n`` with 0. Partition 1 saw that low at its shift
  edge (1521.5 ns, test_mode high) and again on the first edge after test
  mode (1525.5 ns). The top clock did not pulse in between, so the copy did
  not move, and the checks armed on what looked like a two-edge reset.
- The distributor's scan-loaded queue state then sent updates
  (``upd_valid[3:2] = 11`` at 1530.5 ns) while the sweep was clearing, and the
  exclusion check fired. The real reset reaches the link copies at 1537.5 ns.

The specification requires a reset after a scan test before functional use,
so the checks armed too early. Outside test mode every partition edge is a
top edge and the synchroniser is not scanned, so two lows in a row with
test_mode low need a real reset. The checks in ``sweep``,
``accumulator_bank`` and ``update_queue`` now count only edges with
test_mode low towards arming, and still disarm at a shift pulse.
``update_queue`` takes test_mode for this alone. The checks feed no logic,
so the partition's netlist is unchanged (no ``reset_applied`` or
``reset_low`` cell in its synthesis or final netlist).

.. code-block:: text

   gatesim on the netlist of runs/top_fixes_1.rst, partitions from the new RTL
   synth/test=test_mode   passes from seed1, seed2, seed3, ones
   final/test=test_mode   passes from seed1, seed2, seed3, ones
   24 of 24 gate-level items pass (the 25th item asked for the pending row's removal)
   bench: 15 of 15 items pass, figures unchanged

Each changed check was seen to fire on a bad input in a copy of the RTL:
``bank_clear`` also asserted while idle fires ``accumulator_bank.sv:228``
(bench tests workload and test_mode), credits reset to 17 fire
``sweep.sv:375``, and a queue count that ignores departures fires
``update_queue.sv:116`` in workload. A queue depth of 8 instead of 14 was
not caught, since no bench run fills a queue past 8.

Hand-off views: scan_frame and scan_out arcs
--------------------------------------------

The read-back check of the top's views (``make views-check-engine`` on
runs/top_fixes_1.rst) fails 54 items: both edges of the clock-to-output arcs
of ``scan_frame`` and ``scan_out[0]`` to ``scan_out[7]`` at three corners, with
the view 7 to 21 ps early. The clock paths are the same in the view's
session and the check's. The difference lies after the port buffer:

.. list-table::
   :header-rows: 1

   * - slow corner, ``scan_frame`` rising
     - buffer output (load, slew, delay)
     - wire to the pin (slew, delay)
     - arrival
   * - check: ``set_load 10`` on the extracted net
     - 18.24 fF, 152.6 ps, 54.7 ps
     - 212.6 ps, 51.0 ps
     - 1014.4 ps
   * - view session: no external load
     - 8.24 fF, 69.4 ps, 44.3 ps
     - 82.1 ps, 15.3 ps
     - 968.3 ps

The view's table gives 968.3 ps at 8.24 fF and adds 32.2 ps for the next
10 fF, while on the extracted net the same 10 fF adds 46.1 ps (10.4 ps in
the buffer, 35.7 ps along the wire). These nine ports sit at the channel
mouths, which carry no cells, so their buffers stand at the spine, about
125 um (about 4 kOhm) from the pins. ``write_timing_model`` builds the load
table from the lumped load at the buffer, so the wire's share of the load's
delay is lost. A one-flop block with the same wire after its output buffer
is 13.7 ps (rise) and 15.9 ps (fall) early in its view as well. Every other
output has at most 0.40 fF after its buffer and passes within 0.52 ps.

The check stays as it is: it times what the chip sees. Changing ``set_load``
in the same session after timing on an extracted net was not applied, and
timing anything before ``write_timing_model`` changed its tables, so the
view cannot be mended in its own session. The items stay listed
(``views_engine``). A view writer that times these ports at each table load
in sessions of their own, or a wire on a low-resistance layer, is left for
later.

Run D: root gate enables, scan_frame and a group offset, to global route
-----------------------------------------------------------------------

The shift setup miss of runs/top_fixes_1.rst (-7.4 ps routed, -91.7 ps at
global route) and the port skew at ``scan_frame`` (84.9 ps) both came from
``clock_control``'s registers on the ungated clock, which the tree balances
with the top's registers at about 860 ps. Run B there showed that the scan
enable register itself cannot move to the root gates' clock net, since its
multicycle hold at every SE pin counts from the launch edge. Run D, the
top of commit 7d66996's RTL plus the changes below, through global route
(three threads, so it is a judgement and not a build on record):

- ``clock_control`` keeps copies of the phase counter, the scan enable
  register and the withheld-frame flag (``gate_phase``, ``gate_scan_enable``,
  ``gate_withheld``) that drive only the root gates' enables. The tree stage
  hangs them on the clock net of the latest root gate. The assertion
  ``gate_copies`` holds them equal to the originals from the first edge with
  test_mode low, and fails in the bench's ``test=test_mode`` when the copy of
  the scan enable register is not cleared outside test mode. They are listed
  under ``[[timing.offset]]``.
- ``scan_frame``'s register is hung on the ungated clock net nearest the
  middle of the func port registers' mean and the scan enable register's
  arrival, with delay buffers when that net is too early, since it is a port
  register in func and in shift.
- The register spread of the flow's reports and of ``make targets-engine``
  leaves out the registers on the ungated clock, which belong to no stagger
  group. On runs/top_fixes_1.rst the top's late end (844.3 ps) was those
  registers; without them its flat arrivals span 731.8 to 802.1 ps.
- The top's registers were aimed 75 ps after the partitions' at the tree,
  since the routed top of runs/top_fixes_1.rst came out 70 ps ahead of the
  partitions' registers while the tree stage had them 7.4 ps apart.

.. code-block:: text

   CLOCK 5 root gate enable registers on u_clock_control_g_partition_gate_1__u_gate_u_icg_pin_delay1_net, clock at 338.6 ps
   CLOCK u_clock_control/scan_frame$_SDFFE_PN0P_ on clknet_1_0__leaf_clk_regs at 818.8 ps (1.4 um away), aim 844.2 ps ...
   STAGE cts setup wns slow 5.6 ps
   STAGE cts hold wns fast 10.0 ps
   STAGE global_route setup wns slow -20.7 ps
   STAGE global_route hold wns fast 1.0 ps
   STAGE global_route register clock mean slow 895.7 ps
   STAGE global_route partition register clock mean slow 798.2 ps

.. list-table::
   :header-rows: 1

   * - at global route, one corner a session
     - runs/top_fixes_1.rst
     - run D
   * - func setup, slow (ps)
     - -9.0
     - -20.7 (SRAM read of ``u_gather`` bank 4 into ``lane_zero[4]``)
   * - capture setup, slow (ps)
     - -16.8
     - -20.7 (the same path)
   * - shift setup, slow (ps)
     - -91.7
     - -25.8 (``rst_n`` into ``u_fetch/arvalid``)
   * - shift hold, fast (ps)
     - -60.0 (8 scan inputs)
     - -2.0 (``scan_en`` into the scan enable register)
   * - hold buffers at the tree and global route
     - 2,234 at the tree
     - 2,268 at the tree, 143 at global route

The enable copies and the flow SDC's scan-input reference close the shift
misses of the gate enables and the scan inputs. The group offset does not
hold up: at global route the top's registers are 97.5 ps after the
partitions', not near them, because the top's tree in runs/top_fixes_1.rst
lost most of its delay in the first repair round at global route
(872.7 ps to 787.5 ps mean) and did not here (891.3 to 898.5 ps). The
offset is taken out again, and skew through the hierarchy stays listed.
With the offset the port registers' mean moved past the ungated leaf, so
``scan_frame`` stayed on it, 50.7 ps from the mean; the delay buffers for
that case were added after this run and have not run yet.

The tree stage also showed where the top's spread comes from: the level-4
net ``clknet_4_2__leaf_top_clk_regs`` spans a 112 um box, its far leaf
buffers reach 851 ps against 750 ps at its driver, and the gather banks 0
and 1 near them hang on those leaves (908 to 918 ps against an aim of
821 ps), which is what the SRAM read paths into ``lane_zero`` pay for.

Tree options at the tree stage (runs D0 to D2)
----------------------------------------------

From run D's placement, the tree stage of the committed flow (no group
offset) was run three times in scratch folders at three threads, against the
partition views of runs/partition_route_6.rst: D0 as committed, D1 with
``clock_tree_synthesis -distance_between_buffers 50``, D2 with
``-balance_levels``.

.. list-table::
   :header-rows: 1

   * - tree stage, placement estimates, slow
     - D0
     - D1
     - D2
   * - register spread after the tree (ps)
     - 81.7
     - 56.2
     - 81.7
   * - setup after repair (ps)
     - -7.2
     - +2.6
     - -7.2
   * - hold after repair, fast (ps)
     - +8.2
     - +8.4
     - +8.2
   * - register spread after repair (ps)
     - 82.2
     - 55.7
     - 82.2
   * - hold buffers
     - 1,861
     - 2,441
     - as D0

D2 came out identical to D0, so ``-balance_levels`` does nothing here. D1
takes the spread down by a third, at 580 more hold buffers, and the flow now
uses it. It has not been judged at global route. In D0 the ``scan_frame``
register lands at 818.2 ps, 17.7 ps after the port registers' mean of
800.5 ps and 0.6 ps from the scan enable register, inside both port groups'
limit. The gather banks 0 and 1 still hang 95 ps (D0) and 45 ps (D1) after
their aim, on the far leaves of ``clknet_4_2__leaf_top_clk_regs``.
