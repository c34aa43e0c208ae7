Armadale-SPMV design review
===========================

The plan was reviewed against the requirements before design work started.
Each finding below comes with a case that fails under the plan as it stood,
and each led to the fix given here, which doc/spec.rst now specifies. The last
column names what covers the fix and what it showed. Bench runs are those of
``signoff run signoff/spmv_engine.toml --only lock,design,bench``, which pass
on the current RTL. Items marked "not run yet" are still open.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In a pull step at ``UPDATE_QUEUE_DEPTH`` 4, a credit returned to the
       distributor about ten cycles after it was taken, so each bank took only
       0.4 updates a cycle and the engine fell short of 4.5 edges a cycle.
     - high
     - The distributor keeps an exact copy of every update queue's occupancy,
       because a bank drains one entry a cycle and never stalls, so no credit
       travels back. Each queue asserts that it never overflows.
     - model/queue_model.py (runs/queue_model.csv), then ``test=workload`` at
       depths from 4 to 16 (runs/depth_sweep.csv). The further spine register
       is modelled only, not run in RTL.
   * - R2
     - A beat of a tile grouped by source puts eight reads on one source bank,
       giving about 1.1 edges a cycle, and a beat with more requests for one
       bank than its queue holds can never be taken.
     - high
     - Records of a beat that share a source word are merged into one read.
       The gather holds two beats in a queue that is bypassed when empty and
       serves one beat at a time, at most one read a bank a cycle, so a beat
       whose reads collide is taken in parts and never needs more room than
       the queue has. The depth of two follows from the registered
       ``edge_tready`` and is derived in doc/spec.rst, "Gather and
       distribution". The per-bank queues of eight were not built.
     - queue model (source reads a beat), ``test=workload`` (5,148),
       ``test=random_order`` (3,081, below the queue model's 5,594 because the
       gather serves one beat at a time), ``test=degrees`` (4 and 8 edges a
       vertex, 64 streamed beats that issue whole, taken in exactly 65
       cycles, and a second paced stream of 128 beats and the step end, taken
       in exactly 129 cycles, runs/mutants_4.rst), ``test=push`` (degree-16
       vertices)
   * - R3
     - A push step with one degree-1 vertex and the step end in the next beat
       passed the barrier while the update was still in the source read, so
       its write landed behind the sweep.
     - high
     - The barrier waits for a count of outstanding edge records, raised on
       acceptance and lowered on write or drop, to reach zero.
     - ``test=barrier`` and the assertion in the partition that the sweep
       and a read-modify-write never share a bank in one cycle
   * - R4
     - After reset, or after an or-and step, the accumulators held a zero that
       is wrong for min-plus, so every min-plus result came out 0.
     - medium
     - Every semiring's zero is stored as 0, with min-plus stored
       complemented, and the partition clears its accumulators and visited
       store after reset before the ports accept.
     - ``test=semirings``
   * - R5
     - A ``scan_en`` change timed against five staggered shift clocks had
       negative slack into the later groups, and a mid-frame change made some
       groups shift and others capture in one frame.
     - high
     - ``scan_en`` is sampled once a frame in partition 3's slot into an
       unscanned register, and the frame after a change is withheld, with
       multicycles that state this reason.
     - the assertions ``scan_enable_slot`` and ``scan_enable_withheld`` in
       every bench run and the port opening in ``test=test_mode``; the
       top-level netlist shift simulation on the final netlists of both
       levels (``make scan-shift-engine``, runs/top_fixes_1.rst), whose four
       capture runs change ``scan_en`` at its port timing and see the
       withheld frames and two capture pulses. The first sign-off run had the
       paths from the scan enable register into the scan enables miss hold by
       up to 3.93 ns against the staggered group clocks
       (runs/engine_signoff_2.rst), because the multicycle's hold edge moved
       by one core period instead of one group period. With the hold
       multicycle counted at the group clock (``-end``) they pass
       (runs/top_constraints_1.rst), and in the sign-off run of the top on
       record the only shift hold misses are the eight scan inputs of P4.
       That run misses shift setup by 7.4 ps at one endpoint, from the scan
       enable register into the top group's root gate enable, because the
       tree clocks ``clock_control``'s ungated registers at about 860 ps and
       the root gates at about 100 ps. Flat shift setup reads -7.4 ps as
       well (runs/top_fixes_1.rst)
   * - R6
     - A top-side register between two partitions' scan ports let a bit pass
       two groups in one frame, so every chain shifted four places short.
     - high
     - Test ports are exempt from the registered-port rule, and each chain hop
       runs from a lockup latch straight to the next partition's first scan
       flop.
     - partition and top scan shift simulation on the final netlists, with
       chain lengths counted from the netlists (whole chains of 3,319 to
       3,323 flops, each shifting exactly its length, runs/top_fixes_1.rst),
       and ``make scan-structure-engine`` in CI, which fails if any register
       sits between two partitions' scan ports
   * - R7
     - At power-up the phase counter could start in any of eight states, and a
       reset from scanned registers held it at 0 every other frame, giving the
       partitions no pulse.
     - high
     - The counter is held at 0 while ``test_mode`` is low, counts from its
       rise, sends states 5 to 7 to 0 and takes no functional reset.
     - ``test=test_mode`` checks ``scan_frame`` and the port opening against
       a model of the group clocks. The top-level netlist shift simulation
       on the final netlists of both levels starts from twelve states of the
       phase counter, scan enable and synchroniser and sees exactly one pulse
       per group per frame in every run (runs/top_fixes_1.rst). It fails
       unless the starts include phases 5 to 7. Its four capture runs, which
       check every chain, start from states of their own. Three of them
       start inside test mode, and they failed on run G of
       runs/top_fixes_3.rst, whose root gate enable copies counted on their
       own; with copies that load their originals' next state they pass on
       the placed netlist of run I (runs/top_fixes_4.rst) and on the final
       netlists of runs L and N (runs/top_fixes_5.rst, all twelve starts,
       no unknown capture bit), and the assertion ``gate_copies`` holds from
       the first edge in every bench run
   * - R8
     - When ``rst_n`` fell with the ports open, valid and ready stayed high for
       two to four cycles, so one edge beat was accepted and lost, and the
       partitions left reset two cycles after the top.
     - medium
     - The raw ``rst_n`` gates ``edge_tready``, ``result_tvalid`` and
       ``fetch_arvalid``, and the reset copies have equal depth.
     - ``test=reset_short`` and ``test=reset_long`` with the reset
       assertions. Both include a reset in a push step's stream phase (in
       ``test=reset_short`` just after a fetch request and response are
       taken) and two resets in a sweep with a result beat taken in every
       cycle, and the first fetch request or result beat after these resets
       is held to its edge (runs/mutants_4.rst). No single reset meets traffic on all three
       ports, because each port carries beats in its own phase of the step.
       The four-state reset simulation passes on the release netlists of
       both levels (``make reset-x``, runs/release_1_0.rst), since
       ``result_tlast`` is masked with the beat's valid
   * - R9
     - The scan flop keeps its scan input checks with the enable low, so scan
       ports were timed at 1 GHz in ``func`` or left unconstrained, and a root
       gate held open by case analysis passed no clock in OpenSTA.
     - medium
     - Scan inputs are held by case analysis in ``func`` and ``capture``,
       ``scan_out`` is gated by the scan enable, and the flow's SDC leaves
       ``test_mode`` and ``scan_en`` free.
     - ``signoff run --early`` of both levels in CI, and the whole sign-off
       run of the top on record, whose constrained check passes
       (runs/top_fixes_1.rst). The tree stage reports each group's root gate
       and insertion (CLOCK lines, runs/engine_backend_1.rst). ``func`` and
       ``capture`` also hold the scan enable register's outputs by case
       analysis, which removed its -907 ps path at the core clock
       (runs/top_constraints_1.rst). Flat timing measures ``func`` with the
       test mode copy left free, so that the root gates pass a clock
       (runs/top_fixes_1.rst)
   * - R10
     - With VDD and VSS bumps alternating, each rail's bumps are 70.7 um apart
       and serve twice the area assumed, which gave 2.6% to 2.9% drop against
       the top's 2.0% share.
     - high
     - M8 and M9 are dense, each bump feeds the straps over its whole pad, and
       a grid-only analysis before placement sets the strap widths.
     - grid-only analysis at the floorplan stage (runs/engine_floorplan_1.rst:
       1.07% VDD and 1.50% VSS at 1.25 times against 2.5%). Sign-off ``ir`` at
       the workload's power: the partition 0.18% against 0.4%
       (runs/partition_route_6.rst), the top on record passes against 2.0%
       with no figure in its record (runs/top_fixes_1.rst), and the first
       routed top read 1.61% (runs/engine_signoff_2.rst). ``make ir-125`` on
       the final pair of the builds on record (runs/top_fixes_1.rst,
       signoff/pending): the partition 0.275% VDD and 0.229% VSS in pull and
       0.045% and 0.042% in shift against 0.5%, the top 1.456% and 1.186% in
       pull against 2.5%. The top's shift case is not run yet, because its
       scan shift activity had not been written

Cases on the revised plan
-------------------------

The revised plan was reviewed again. Each case below held for the plan, and
the test named with it passes on the current RTL unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - id
     - failing case
     - outcome
     - covered by
   * - P1
     - The internal scan enable register, never loaded in functional mode,
       could power up at 1 and hold the SRAMs write-protected and the scan
       flops in shift.
     - Fixed. The register is cleared while the synchronised ``test_mode`` is
       low.
     - ``test=test_mode``, which leaves and re-enters test mode, and leaves
       it once with ``scan_en`` high. That exit fails on the
       ``clock_control`` before commit 5224e75, whose root gates opened
       while the register was still set (runs/mutants_4.rst). Sign-off
       ``gatesim`` runs it from all ones as well. On the netlist of
       runs/top_fixes_1.rst all 24 items pass from every start once the
       partition's checks arm only on edges outside test mode; before that
       a scan-loaded reset copy armed them (runs/top_fixes_2.rst)
   * - P2
     - In push mode two queued vertices whose edge lists share a beat had that
       beat's edges applied twice.
     - Fixed. Every fetch uses one ``arid``, so responses return in order, and
       the ingress keeps only the requested vertex's records.
     - ``test=push`` with shared beats under plus-times
   * - P3
     - Edges fetched before a reset arrived after it and were accumulated into
       the next step.
     - Fixed. After reset the ingress discards every beat until a restart
       taken as a whole one-beat packet, with ``edge_tlast`` high on its
       beat and on the beat before it. Owed fetch data carries
       ``edge_tlast`` low and an interrupted packet has it high on its last
       beat only, so neither can end the discard state, and the controller
       sends the restart twice after draining.
     - ``test=reset_short`` and ``test=reset_long`` with stale beats. In
       ``test=reset_short`` a reset in a push step's stream phase follows a
       fetch request and response taken on the edge before it, and once the
       stale responses have been taken the first request must come eight
       edges after the restart (runs/mutants_4.rst)
   * - P4
     - The shift clock phase had no fixed relation to the ``test_mode`` pin, so
       the tester could not place scan port changes.
     - Fixed. A registered ``scan_frame`` output inverts once a frame on the
       top group's edge and is timed with the scan ports, and ``scan_in``,
       ``scan_en`` and ``scan_out`` are specified relative to its changes.
     - ``test=test_mode`` and the assertion ``scan_frame_edge``. In the
       sign-off run of the top on record ``scan_in`` into ``u_part3`` misses
       shift hold by 90.1 ps at the slow corner and 86.9 ps at the fast one,
       because the flow SDC of that build counted the paths' hold from
       partition 3's clock pin, not from its root gate output as shift does.
       Counted from the gate output they close at global route in run A of
       the same record, and no layout carries that SDC yet. ``scan_frame``
       is clocked 84.9 ps after the mean of the port registers, against
       50 ps (runs/top_fixes_1.rst). On run J of runs/top_fixes_4.rst the
       scan inputs pass shift hold at sign-off, and in shift ``scan_frame``
       sits 163.2 ps from the mean of the registers that sign-off counts on
       ``clk``. On runs L and N of runs/top_fixes_5.rst, with the root gate
       enable copies on the scan enable register's leaf, it sits 0.7 ps
       from that mean and the port skew items pass
   * - P5
     - Nothing ended a push step, and the barrier ignored fetches still in
       flight.
     - Fixed. Push and pull steps end inside the engine once every requested
       beat has arrived and the count is zero, and step-end records are
       ignored in them.
     - ``test=push``, ``test=barrier``
   * - P6
     - The edge stream reopened during the sweep, so a waiting packet could
       change the configuration under the step's results.
     - Fixed. ``edge_tready`` stays low from the end of the stream phase until
       the frontier swap has finished.
     - ``test=packet_wait``, a packet changing ``SEMIRING`` while
       ``result_tready`` is stalled
