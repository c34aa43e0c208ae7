Top on the depth-8 partition: restart framing, rst_n bound, enable copies
=========================================================================

This record rebuilds the top from synthesis on the RTL and constraints of
commits e66144f to 491e370, from an empty build folder: the ingress's
restart framing, ``UPDATE_QUEUE_DEPTH`` 8, the 1,000 ps bound on the raw
reset gates with their hold timed, and the root gate enable copies without
their port-skew exemption. Runs O and P use ``make backend-engine`` at the
thread counts that make pins (twelve for global and detailed routing).

Synthesis gives 54,062 cells (48,527 logic cells, 9,941 flops,
6,855.8 um2) against 48,424 logic cells on run N's RTL.

Raw reset gates at placement
----------------------------

The first placement on the 1,000 ps bound (on build A of
runs/partition_route_8.rst) read the path from ``rst_n`` to
``fetch_arvalid`` at 162 ps inside the block, against the 100 ps that the
bound leaves it: BUFx2 port buffers at 43 and 54 ps, an AND2x2 at 41 ps and
a BUFx6f that timing-driven placement had kept between the gate and the
port buffer.

.. code-block:: text

   rst_n (in) -> input15432 BUFx2 (6 loads) 43.3 -> _07_ AND2x2 41.2
      -> place5753 BUFx6f 20.6 -> output15476 BUFx2 (10 fF) 54.4 -> fetch_arvalid

The top's placement stage now sizes the three gates (AND2x4) and their port
buffers and ``rst_n``'s (BUFx6f) in SLVT, stands them at their pins, takes
out any repeater between a gate and its port buffer, and moves ``rst_n``'s
other loads behind a buffer of their own (``flow/spmv_engine/reset_gates.tcl``).
On the same placement the path reads 70 ps.

The flow's own constraints count ``rst_n``'s input delay from
``scan_enable_q``'s leaf (for hold in shift) and the bound from the
registers' mean, and on this tree the leaf comes about 100 ps after the
mean, so the flow reads the three gates 50 to 109 ps short where the mode
constraints that sign-off reads count both from the mean. The flow's
figures for these three endpoints are therefore left out of the stage
summaries below.

Run O: the top on build B
-------------------------

On build B of runs/partition_route_8.rst (79.27 um partitions) the top is
349.326 x 280.260 um. Its placement read -599.0 ps (TNS -131,850.9 ps):
global placement put 474 of the egress's 1,728 result-store flops beside
partition 0 and the beat assembly under the notch, and the store reads
crossed the spine twice. A placement region for the egress under the
notch, inclusive or suggested, left global placement as it was. Run O was
stopped at the tree stage, and the partition went back to build A.

Run P: the top on build A
-------------------------

The top is 329.940 x 280.260 um (notch 169.884 x 136.080 um, L of
69,351 um2); its own cells plan to 47.5% of the rows.

Stage figures in the flow's own constraints (slow corner for setup, fast
for hold; the three raw reset gates left out, see above):

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (ps)
     - worst hold (ps)
     - register clocks, spread (ps)
   * - placement, ideal clocks
     - -230.6 (``scan_in[2]`` into ``u_part3``), -62.8 in the clk group
     -
     -
   * - clock tree
     - -54.1 (``u_test_mode_sync/q`` into the top gate's enable, held by case
       analysis in every mode), then -5.4
     - +8.1
     - 766.7 to 837.3, 70.6
   * - global route
     - +4.9
     - +8.3
     - 784.8 to 961.2, 176.4
   * - detailed route, ECO and finish
     - -0.1 (``result_tdata[257]``)
     - -19.2 (``scan_in[6]`` into ``u_part3``)
     - 748.8 to 862.8, 114.0

Global routing had no overflow. It made the leaf ``clknet_4_5__leaf_top_clk_regs``
(11 registers, a 139.5 um pin box) 103.3 ps of wire where the tree stage
had estimated 26.5 ps, with 314 ps of slew, and the register spread rose
from 70.6 to 176.4 ps. The detailed router then routed to 0 violations, and
the ECO's spread step moved 35 branches one flavour faster (registers 748.8
to 897.2 ps) and partition 1's clock pin two buffers faster. That leaf was
left as the router made it; splitting it, or a repeater at the tree stage,
was not tried in this session.

Netlist written with a loop
---------------------------

Sign-off's structure check found a combinational loop through
``output15471`` and ``place5210`` and two drivers on ``fetch_arlen[2]``,
and equivalence and gate-level simulation failed on the final netlist
(``test=workload``: pull request at beat 12345680, expected 1234567c). The
database itself is sound: from global placement on, the port's net is
``fetch_arlen[2]15469``, driven by its port buffer, while the register's
net, which also feeds three gates in ``u_fetch``, kept the port's name
``fetch_arlen[2]`` behind a buffer that timing-driven placement had added.
The Verilog writer made that net the port, so the port drove its own port
buffer. The finish stage now renames any net that holds a port's name but
is not the port's net (``flow/finish.tcl``), and run P was finished again
from its ECO database with that step.

Sign-off of run P
-----------------

.. code-block:: text

   SIGNOFF OPEN spmv_engine (not signed off): 26 passed; open: size, drc, slack, electrical;
       not applicable: frozen, antenna, faults, record
   synth_cells=54062 die_area_um2=92469 cell_area_um2=8981 power_mw=248.66
   setup_slack_ns=-0.016358 hold_slack_ns=-0.001376
   output_setup/func/SS: -0.016358 ns, rst_n to fetch_arvalid (shift -0.008743 ns)
   hold/func/SS: -0.001376 ns, rst_n to u_clock_control/u_reset_sync/first/D
   hold/func/FF: -0.001152 ns, u_frontier/stage_data[38] to u_frontier/g_store[0].u_bitmap wd_in[38]
   slew: clkbuf_leaf_54_top_clk_regs/A 0.3613 ns (SS), at most 0.32
   drc: 995 M4.W.3 markers (make nested-drc-engine: all 995 on the bars of 6 register files)

Structure, equivalence, gate-level simulation (24 of 24), LVS, routing,
power, IR, crossings and clocks pass. The clocks check, which holds the
port-register skew, passes with the root gate enable copies no longer
exempt. Every open item is listed in signoff/pending with its figure.

The raw reset gate's miss comes from the bound's reference, not the gates:
sign-off reads the path inside the block at 65.2 ps (``rst_n`` at
1,184.8 ps, ``fetch_arvalid`` at 1,244.3 ps, of which 400 ps is the input
delay counted from ``u_egress/store[0][92]``, whose clock arrives at
779.1 ps), while the 1,000 ps bound is added to ``mean_clock_arrival``,
728.0 ps. Counting the bound from the same register would leave 34.8 ps;
the constraints were not changed in this session. The reset synchroniser's
first stage misses hold by 1.4 ps at the slow corner now that its hold is
timed, and the bitmap SRAM's write data by 1.2 ps at the fast corner.

Our own checks on run P:

- ``make flat-timing``: setup -16.5 ps in func and capture, -8.7 ps in
  shift (slow), the same ``rst_n`` path; hold -1.2 ps (fast, every mode) at
  the bitmap SRAM; listed.
- ``make targets-engine``: register spread 114.0 ps (limit 80), skew
  through the hierarchy 116.3 ps in func and capture (limit 100), both
  listed; SLVT 4.6%, hold buffers 4.51% (5,560), chains of 1,239 to 1,240
  flops and the channels pass.
- ``make reset-x`` on both levels' synthesis of this RTL: pass, no unknown
  control output.
- ``make nested-drc-engine``: pass, all 995 M4.W.3 markers on register-file
  supply bars.
- Not run on run P in this session: ``make scan-activity-engine``,
  ``make ir-125`` and ``make views-check-engine``.

What failed or went unchecked
-----------------------------

- The long clock leaf of global routing was not split, so spread,
  hierarchy skew and one slew pin miss.
- The flow's own constraints still count ``rst_n``'s bound against a
  different reference than its input delay (see above), so the flow reports
  the three gates short at every stage.
- No clean-clone rebuild was made: run P is this session's build from an
  empty build folder, and its finish stage was run again by hand from the
  ECO database with the net renaming step, after a rebuild of the partition
  views had made ``make`` start the top over.
