Top timing at placement: the fetch row pointer carry and the distributor room
=============================================================================

Runs: the top's stages from synthesis to detailed placement (``make
place-engine``, four threads) on commits of this record, with the partition's
build copied from a routed run and not rebuilt. That copy is the partition's
first rebuild with the test-mode read data (flow of commit eb35141, die
83.59 x 122.04 um), not the run of partition_route_4. The
partition's views were therefore the final ones (``views``), where trial 4 of
runs/top_timing_4.rst read those of its clock tree. Path classes come from a
scratch read of each place.odb at the slow corner with ideal clocks (every
failing endpoint, grouped by start and end unit), which is not kept. The gate
is -30 ps or better.

Trial 4 left two classes, u_fetch to u_fetch (42 endpoints, -84.2 ps) and
u_distributor to u_distributor (126 endpoints, -80.5 ps). The scratch read of
trial 4's database put the distributor's endpoints in the room (-80.5 ps),
the occupancy copy (51 endpoints, worst -50.1 ps), the reserved counts
(-44.5 ps), the lane buffers' open flags (40, -43.5 ps), the head banks and
partitions (-41.9 ps) and the fills (-31.8 ps). All of them hang on ``pop``,
which waited for the second grant's search behind the first and for a bank
select behind the second.

Fixes:

- Fetch registers the four row pointer low sums and their carries as a queue
  word loads, and reads a push step's first word a cycle before the start
  pulse (commit 2dc5231). The request then needs only the entry select.
- The distributor searches both grants side by side, tests the hold-back per
  lane against pairs of heads in one bank, and forms fill, open flag and queue
  copy for every grant outcome (commit 87d4e49). The room stays exact, because
  a room that left the cycle's pops out for one cycle took the workload to
  4,766 edges per kilocycle and one that counted only the first grant's pops
  to 4,954, both under the 5,000 target.
- Fetch counts owed beats one cycle behind the handshakes (commit 63cac6a),
  then keeps registered flags for one and more than one beat owed (commit
  2723f5f), after trials A and B below.

The bench passes after each commit with every figure unchanged (5,148 edges
per kilocycle on the workload, 5,762 on push) and the 14-cycle latency
assertion holding. Each new assertion was seen to fire on a scratch copy
with its value broken.

.. list-table::
   :header-rows: 1

   * - trial
     - RTL
     - logic cells (synthesis)
     - global placement WNS / TNS
     - detailed placement WNS / TNS
   * - 4 (top_timing_4)
     - 0f34388
     - 47,537
     - -222.7 ps / -7,067 ps
     - -84.2 ps / -5,747 ps
   * - A
     - 87d4e49
     - 48,246
     - -242.2 ps / -1,914 ps
     - -43.0 ps / -85.6 ps
   * - B
     - 63cac6a
     - 48,249
     - -234.3 ps / -1,865 ps
     - -59.9 ps / -99.7 ps
   * - C
     - 2723f5f
     - 48,256
     - -243.1 ps / -1,872 ps
     - -27.0 ps / -84.9 ps

Trial A at placement:

.. code-block:: text

   worst slack max -43.0
   tns max -85.6
   Design area 56650 um^2 56% utilization.

   start -> end                      endpoints   worst (ps)
   edge_tvalid -> u_fetch                   3       -43.0   handshake through a carry into owed
   u_egress -> result_tdata[476]            1       -13.2   beat select's buffer tree to the port

Both classes of trial 4 are gone. The response handshake reached ``owed``
through 13 gates, because synthesis shared one adder among the four
outcomes and took the handshake as its carry input, against the RTL's
AND-OR select. Trial 4 had the same path at -4.3 ps.

Trial B at placement:

.. code-block:: text

   worst slack max -59.9
   tns max -99.7

   start -> end                      endpoints   worst (ps)
   fetch_arready -> u_ingress               1       -59.9   owed count's compare into edge_ready
   u_gather -> u_gather                     1       -39.9   source bank read data into lane_zero[6]

With the count one cycle behind, ``owed_after`` compared a three-term sum,
and synthesis put ``fetch_arready`` (500 ps input delay) in front of that
compare's last gates. The gather path starts at the macro's read data
(239.8 ps) and did not fail in trial A or trial 4. Nothing in the gather
changed, so we take it for placement variation and leave it.

Trial C at placement:

.. code-block:: text

   worst slack max -27.0
   tns max -84.9
   Design area 56690 um^2 56% utilization.

   start -> end                      endpoints   worst (ps)
   fetch_arready -> u_ingress               1       -27.0   owed_after, then four gates of the ingress's ready
   u_gather -> u_gather                     1       -12.5   source bank read data into lane_zero[5]
   u_frontier -> u_frontier                 5       -11.9   offer read pointer into the offer open flags

The placement meets the gate of -30 ps with ideal clocks. The path from
``fetch_arready`` now runs through four gates in fetch (600 to 777 ps) and
four in the ingress (777 to 955 ps), where it was five and four in trial B.
The next cause there is the ingress's ready logic behind ``owed_after``. The
frontier class is new and lies in a unit that none of these commits touched.

Cells: the top's logic cells at synthesis went from 47,537 (trial 4) to
48,256, of which the distributor added 590 (7,494 to 8,084 cells in its
module) and fetch 206 (3,674 to 3,880 in trial A). Trial 4's synthesis did
not hold commit 2aec247, so part of the fetch figure is that commit's. The
top was already over its 45,000 ceiling, and this adds to that miss.

Not run: the clock tree, routing and sign-off on these commits, and gate
simulation of the new synthesis.
