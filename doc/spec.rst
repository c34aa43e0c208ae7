Armadale-SPMV specification
===========================

Armadale-SPMV is the semiring sparse matrix-vector engine of one HBM3E channel.
It runs at 1.0 GHz in ASAP7 and takes one 512-bit beat of eight 64-bit records
a cycle, which carries the channel's 64 GB/s. Each step reduces an 8,192-vertex
tile of an adjacency matrix against the vertex vector under min-plus, or-and or
plus-times, with optional output masking. The chip holds 32 engines, one per
channel.

The engine is built in two levels. The top ``spmv_engine`` (about 15,000 cells
and 12 SRAM macros) holds the vertex state, the gather and the distributor. It
places four copies ``u_part0`` to ``u_part3`` of the hardened partition
``spmv_partition`` (about 22,000 cells and 5 macros each), and each copy owns
2,048 destinations.

The ports, records, registers and configuration packets are given in
doc/interface.rst, and this document does not repeat them.

Function
--------

We follow the formulation of "Design of a hybrid accelerator based on BFS and
FPGA-CPU". A step computes ``y = A (x) x`` over a semiring (section 2.1), where
``A`` is the tile's adjacency matrix and an edge from ``src`` to ``dst`` with
weight ``w`` contributes ``x[src] (x) w`` to ``y[dst]``. Under or-and each step
is one breadth-first step, and the result vector marks the vertices reached
from the frontier.

Masking is the distance step of section 2.2. A vertex is newly reached in step
``t`` when it was not visited before and its result is non-zero. With ``MASK``
set, the sweep emits a result only for a destination with a non-zero sum and
a clear visited bit, and sets that bit. The emitted vertices then form the
next frontier.

In the reference ``x_0`` holds the root, so the root is visited from the
start with distance 0. The engine sets a visited bit only for an emitted
vertex, and a root loaded as the first frontier is never emitted, so on an
undirected graph its neighbours would emit it in the second step, at
distance 2. A search therefore starts with one extra step, a masked or-and
streamed step whose only edge is a self-loop on the root, from a frontier
and a vector that hold only the root. That step emits the root and sets its
visited bit. Each vertex's distance is its step number less the number of
that first step.

The two ways of reading the matrix are the two variants of sections 2.3 and
2.4:

* Pull is the dense variant. The engine reads the whole edge array in maximal
  bursts without waiting for any response, and an edge whose source value is
  the semiring's zero is dropped after the source read, as the dense variant
  drops edges from unvisited vertices.
* Push is the sparse variant. For each vertex of the frontier queue the engine
  reads its row pointer, then its edge list. Each request depends on an earlier
  response, so push pays two levels of indirection and short bursts.
* Streamed pull is pull with the controller streaming the tile itself, ending
  it with a step-end record.

Because the loaded vector is non-zero only on the frontier, push and pull give
the same results, and the choice is a matter of bandwidth. Pull does redundant
work that grows as the frontier shrinks (section 2.3). The direction unit
therefore picks push when the frontier count is at most ``THRESHOLD`` and fits
the 1,024-entry queue, and pull otherwise. The reference takes the same
decision in software from the frontier size against a fraction of the graph
(section 2.5), and we keep the threshold as a register so that the controller
can set that fraction per tile.

Step sequence
~~~~~~~~~~~~~

A step runs five phases:

#. Configure. The controller writes registers, loads the frontier, then the
   vector, and sends a start packet. The vector is reloaded for every step
   because the engine never writes it.
#. Stream or fetch. Edge records are gathered and distributed to the
   partitions. In pull and push steps the engine ends this phase once every
   requested beat has arrived. In streamed pull the step-end record ends it.
#. Barrier. The engine waits until every accepted edge record has been written
   to its accumulator or dropped.
#. Sweep. Each partition reads and clears every accumulator word, applies the
   mask and compacts the results. The egress merges them into result beats and
   ends the step with the summary record and ``result_tlast``.
#. Frontier swap. The next frontier becomes current.

``edge_tready`` stays low from the end of the stream phase until the swap has
finished. A packet that waits on the edge stream, for example one that changes
``SEMIRING``, is therefore applied only after the step's results are complete,
even while ``result_tready`` holds the sweep (plan review P6).

Semiring values
~~~~~~~~~~~~~~~

Every semiring's zero is stored as 0 in the accumulators, so a word cleared by
the sweep or after reset is right for any following step (design review R4).
Min-plus values are stored complemented, and the bank keeps the maximum of
complements, with infinity stored as 0. The lanes add with saturation to
0xFFFF under min-plus, AND under or-and, and multiply 16 by 8 bits with
saturation under plus-times.

Units and memories
------------------

Top units
~~~~~~~~~

* ``ingress`` registers the beat, decodes records, applies configuration
  packets and discards beats after a reset until the restart packet.
* ``fetch`` issues read requests. In pull it requests ``EDGE_BEATS`` beats from
  ``EDGE_BASE`` in bursts of at most 64 beats, with at most 16 requests
  outstanding. In push it requests each queued vertex's row-pointer beat, then
  its edge-list beats. Every request carries the same ``arid``, so responses
  return in request order and the ingress keeps only the records of the vertex
  that each beat was requested for (plan review P2). Push reads the frontier
  queue a word of four vertices at a time, and the first word of a step is
  read in the cycle before the start pulse (see Fetch pipeline).
* ``frontier`` holds the current and next bitmaps and queues, the frontier
  count, and an offer queue of eight results a partition in front of its take
  logic.
* ``direction`` applies the direction rule at the start of each step.
* ``gather`` reads source values for the eight lanes (see Gather and
  distribution).
* ``distributor`` steers updates to the partitions.
* ``egress`` merges the partitions' results into result beats, sends them to
  the frontier through a transfer stage against credits, and returns result
  credits to the partitions.
* ``step_control`` runs the step sequence and the barrier count.
* ``clock_control`` holds the root clock gates, the phase counter, the
  ``scan_en`` register and the reset synchroniser.

Partition units
~~~~~~~~~~~~~~~

* ``lane`` (two) applies the weight under the step's semiring.
* ``update_queue`` (four) holds ``UPDATE_QUEUE_DEPTH`` entries for one bank and
  takes up to two updates a cycle.
* ``accumulator_bank`` (four) is a read-modify-write pipeline with a registered
  read and forwarding from the two younger writes to the same word. It never
  stalls.
* ``sweep`` runs after the barrier and compacts up to two results a cycle.

Memories
~~~~~~~~

All 32 macros are the kit's fakeram views behind our wrappers. Their Liberty is
typical only, so their timing carries a 10% derate and every figure that rests
on them is an estimate.

.. list-table::
   :header-rows: 1

   * - use
     - level
     - count
     - wrapper
     - macro
     - size (um)
   * - source vector banks
     - top
     - 8
     - ``sram_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42.00
   * - frontier queue, current and next
     - top
     - 2
     - ``sram_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42.00
   * - frontier bitmaps, current and next
     - top
     - 2
     - ``sram_128x64``
     - ``fakeram7_128x64``
     - 16.72 x 21.60
   * - accumulator banks
     - partition
     - 4
     - ``regfile_128x64``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
   * - visited and next-frontier bits
     - partition
     - 1
     - ``regfile_64x64``
     - ``fakeregfile_64x64``
     - 8.36 x 28.00

Read data appears 218 ps after the clock edge that samples the address (240 ps
derated), and setup and hold are 50 ps. Each macro is clocked about 50 ps ahead
of the registers that drive it, which covers most of the input hold, so that
few hold buffers are needed. SRAM enables are forced off while ``test_mode``
and the internal scan enable are both high, so that shift never writes an
array.

Address maps
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - store
     - select
     - row
     - entry or bit
   * - source vector (16-bit entries)
     - bank ``src[4:2]``
     - ``src[12:5]``
     - ``src[1:0]``
   * - frontier bitmap
     - one macro
     - ``v[12:6]``
     - bit ``v[5:0]``
   * - frontier queue (16-bit vertex numbers, 1,024 a queue)
     - one macro
     - index ``[9:2]``
     - index ``[1:0]``
   * - partition
     - copy ``dst[12:11]``
     -
     -
   * - accumulator (16-bit entries)
     - bank ``dst[3:2]``
     - ``dst[10:4]``
     - ``dst[1:0]``
   * - visited store
     - one macro
     - ``dst[10:5]``
     - visited bit ``dst[4:0]``; bits 32 to 63 are written as zero

The architecture plans the visited store for visited and next-frontier bits.
The next frontier is kept by ``frontier`` from the result stream, and nothing
in the partition reads a second copy, so the sweep writes only the visited
bits and leaves the upper half of each word at zero. The macro keeps its
64-bit width.

In memory, the edge array is ``EDGE_BEATS`` beats from ``EDGE_BASE``, grouped
by source as push needs it. Row pointer ``v`` is record ``v mod 8`` of beat
``ROWPTR_BASE + v / 8``, and it gives the index of the vertex's first edge
record and its degree. Edge lists are packed without padding, so a beat can
hold the end of one list and the start of the next.

Fetch pipeline
--------------

The row pointer request of vertex ``v`` goes to ``ROWPTR_BASE + v / 8``. When a
word of the frontier queue loads, ``v / 8`` of each of its four vertices is
added to the low ten bits of ``ROWPTR_BASE``, and the four sums are registered
with their carries. A request selects its entry's sum, and the carry picks the
upper 20 bits of the base or a registered copy of them plus one. The request
therefore starts at registers. The add behind the queue word's select was
a ten-bit ripple that read -84.2 ps into the address channel at the top's
placement (runs/top_timing_4.rst).

For the first request of a push step to be valid on edge S+5, as in a pull
step, the first word is read in the cycle before the start pulse, on
``step_control``'s next state of that pulse, and loads on the pulse. A later
word is read once the previous one is used up, and its first request follows
the load by one cycle. Assertions check the sums, the copy of the upper bits
and the prediction of the start pulse.

Fetch counts the beats that it has requested and not yet received, and the
ingress holds ``edge_tready`` low in a fetch step once none are owed. Both
handshakes arrive late from the ports, so each loads a register of its own
and the count takes them one cycle later. The beats owed in a cycle are the
count plus those two registers. Whether one or more than one beat is owed is
kept in two registered flags, formed for each pair of handshakes from
compares of the count with 0, 1 and 2 and of the burst length with 0 and 1,
so ``owed_after`` is two gates behind the handshakes. Assertions check the
count and the flags against an exact count. When the handshakes selected
among four precomputed counts instead, synthesis put the response handshake
in front of an adder's carry (-43.0 ps from ``edge_tvalid`` at placement),
and with the count's compare behind ``fetch_arready`` the ingress's
``edge_ready`` read -59.9 ps (runs/top_timing_5.rst).

Gather and distribution
-----------------------

The gather has eight lanes, one per record position, and eight source banks
selected by ``src[4:2]``. Records of one beat that share a source word
(``src[12:2]``) are merged into one read, whose word is returned to every lane
that asked for it. A tile grouped by source puts one or two sources in most
beats, and without merging such a beat needs eight reads of one bank (design
review R2). The gather holds up to two beats in a queue that is bypassed when
empty, and serves one beat at a time: it issues the merged reads of the head
beat, at most one a bank a cycle, so a beat whose sources fall on one bank
takes as many cycles as it has distinct words there. A beat can therefore
always be taken, in parts where its reads collide.

The queue holds two beats because ``edge_tready`` is registered. The ingress
decides a cycle ahead whether it can take a beat, from the queue count before
this cycle's issue, so it must count the beat that it hands over in this
cycle as stored. One slot is kept for that beat and the other for the beat
taken behind it. A stream whose beats each issue whole in one cycle leaves
the queue empty and is taken at one beat a cycle. A beat whose reads collide
is served from its slot while the next one waits in the other, and
``edge_tready`` stays low while the count shows both slots held or about to
be.

An edge whose source value is the semiring's zero is dropped as its beat
retires. Each lane's zero flag is compared on the macro's read data, with the
lane's bank and entry, and registered beside the read data, so the drop and
the distributor's update valid start at a register. We register the flag per
lane, not per bank entry, because the select of 32 registered entry flags
that stood behind the read, feeding the distributor, was the worst register
path of the routed top (-195.5 ps with ideal clocks, runs/top_timing_3.rst).
The compare now follows the macro's 240 ps in the read cycle.

Beats retire from the gather in order, and a retired beat's updates wait in
eight lane buffers of five entries in front of the distributor crossbar. Each
lane buffer is a ring with one-hot read and write pointers, and the crossbar
reads its head through the registered read pointer. A lane buffer entry is
reserved when a beat's last read issues and released when the update leaves
for its partition four cycles later, or when the lane turns out to hold no
update. A stream whose every beat is issued whole in one cycle and sent on at
once therefore holds four of the five entries in each lane, and with
``edge_tvalid`` held high it is taken at one beat a cycle. Such a beat reads
each source bank once and gives each partition two updates on two different
banks.

Serving one beat at a time costs throughput only when a beat's records fall on
few banks without sharing words, which is the case of a tile in random record
order: the bench measures 3,081 edges per kilocycle there, against 5,148 for
the tile grouped by source (the stored order that fetch reads). The queue
model below assumes per-bank request queues of eight entries with up to eight
beats between decode and retirement, which would reach 5.59 on the random
order, at the cost of the queues' area.

The distributor sends at most two updates a cycle to each partition, chosen
among the lane buffers' heads with a priority that rotates past the last
grant. It keeps an exact copy of the occupancy of all 16 update queues. A
queue with ``n`` entries at the start of a cycle and ``a`` arrivals (0 to 2)
lets one entry leave when ``n + a > 0``, and may hold at most
``UPDATE_QUEUE_DEPTH`` entries at the end of the cycle. The bank never stalls
while edges stream, so the real queue is the copy delayed by the fixed link depth,
and the distributor sends an update only when its copy shows room. No credit
returns and the links across the spine are plain pipelines (design review R1).
Each update queue asserts that it never overflows.

The first update of a partition is always sent, because a queue that starts a
cycle full still lets one entry leave. The second is held back only when both
go to one bank whose copy holds ``UPDATE_QUEUE_DEPTH`` entries. The arbitration
therefore starts from registers alone:

* every lane keeps its head's partition and bank as one-hot registers, formed
  for both outcomes of the cycle's pop,
* a full flag per partition and bank is registered beside the occupancy copy,
* the two grants are searched side by side: the lanes at or after the
  rotating pointer and the lanes before it each give their lowest and
  second-lowest asking head, and the second grant is picked from those
  without waiting for the first,
* the hold-back is tested per lane, from each head's full flag and the pairs
  of heads whose registered banks match, against the first grant, so no bank
  select stands behind the second grant,
* each lane's fill, open flag, reserved count and room, and each queue copy's
  count and full flag, are formed for every grant outcome, and the grants
  select last.

The arbitration was logic depth at the top's placement, with 1,276 failing
endpoints inside the distributor and a worst slack of -102.1 ps with ideal
clocks (runs/top_timing_3.rst). With one-hot heads and full flags it still
read -80.5 ps into the room and -50.1 ps into the occupancy copy behind the
serial search, where the second grant waited for the first
(runs/top_timing_4.rst and runs/top_timing_5.rst). The room stays exact. A room that left the cycle's
pops out for one cycle took the workload from 5,148 to 4,766 edges per
kilocycle, below the target. Assertions check both grants and the hold-back
against the serial search.

Queue model
~~~~~~~~~~~

model/queue_model.py is a cycle-level model of the gather, the distributor and
the update queues. It was written before the RTL and models the richer gather
that the previous paragraph describes, with lane buffers of four entries. It streams a uniform random tile
(8,192 vertices, 16 edges a vertex drawn with a fixed seed, 130,940 edges after
removing duplicate pairs) with ``edge_tvalid`` always high, stored grouped by
source and in random order. It checks that the copies match the queues and
that no queue overflows, and writes runs/queue_model.csv. Throughput counts
from the first handshake to the last accumulator write.

.. list-table::
   :header-rows: 1

   * - tile order
     - ``UPDATE_QUEUE_DEPTH``
     - edges a cycle
     - with a further spine register
     - source reads a beat
   * - grouped by source
     - 4, 8 and 16
     - 5.551
     - 5.551
     - 1.11
   * - random
     - 4, 8 and 16
     - 5.594
     - 5.594
     - 7.99

The targets are 5.0 edges a cycle at depth 8 and 4.5 at depth 4. No update
queue held more than four entries at any depth, and the distributor never held
an update for want of room. On a uniform tile the limit is the two updates a
partition a cycle and blocking at the lane buffers' heads, not the queue depth.
Depth matters only where destinations crowd onto one bank, which this model
does not cover. The further spine register costs one cycle of latency and
nothing in throughput.

Results and the next frontier
-----------------------------

Each partition sends up to two results a cycle against 16 result credits. The
egress holds them in two banks of eight a partition, written and read in turn,
so results keep the partition's ascending order. In a cycle in which the
result beat registers have room, it sends the two oldest results of a
partition, or the one it holds, as far as it holds frontier credits for them.
A sent result goes into the result beat and through a transfer stage to the
frontier, and its result credit returns to the partition.

The transfer stage has a register at each end of the path from the egress
under the notch to the frontier in the arm:

* in the egress, the valid and vertex registers of each partition's two sent
  results,
* in the frontier, an offer queue of eight entries a partition, whose head the
  take logic reads.

The frontier takes results from its own queue heads, as many as its bitmap
word and queue append allow, and returns its registered takes to the egress as
credits. It has no ready signal toward the egress, and no path runs from the
egress's result store through the take logic. Before the stage the egress
offered results from registers and the frontier's take chose the next offers,
a loop whose paths ran 578 to 636 um from the egress through the take logic
(65 failing endpoints, -62.5 ps with ideal clocks, runs/top_timing_3.rst).

A credit is out for four cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - the egress sends and spends the credit, and the stage registers load
   * - 2
     - the offer queue loads
   * - 3
     - the take logic takes the result from the queue head, and the take is
       registered
   * - 4
     - the registered take reaches the egress, whose credit count loads
   * - 5
     - the credit can be spent again

Two results a partition a cycle therefore need eight credits, and the offer
queue has eight entries, so it never overflows. While the frontier takes
fewer, for example one a partition while its queue append fills, the credits
hold the egress back.

A step's results are all in the next frontier when every result buffer is
empty, the stage holds nothing and all eight credits of every partition are
home, which also means that every offer queue is empty and every take has
been counted. ``step_control`` waits for this and for the four sweeps before
it starts the flush and the swap, and the egress sends the summary beat only
when this holds. The whole bench takes 35,674 cycles against 35,671 before the
stage, and the workload still gives 5,148 edges per kilocycle (``make bench``
on the merge commit 52136a6, against the run recorded with commit 98abb6d).

The result beat registers are two registers in a ring. A free register loads
the offered beat in every cycle and keeps it in the cycle that offers one, so
``result_tready`` reaches neither their load enables nor the send decision.

Bitmap writes and the swap
~~~~~~~~~~~~~~~~~~~~~~~~~~

The frontier builds the next bitmap one 64-vertex word at a time. Each
partition's results ascend, so the frontier keeps one open word a partition
and writes it once, when that partition's next result falls in another word
or when the step's results are flushed. The macro has a single port, so one
word is written a cycle, and a result that opens a new word waits until its
partition is granted the write.

Every write of the next bitmap, the reset clear and the clear after a swap
included, passes through a write stage of registers: the enable, the address,
the data and a flag for the reset clear of both copies. The macros' enable,
write, address and write-data pins come from these registers through the copy
select alone, and the take decision, the grant and the word select end at the
stage. Before the stage, the path from an offer queue's read pointer through
the queue heads, the take decision and the word select into the address of
the bitmap being written was the worst setup path of the top after the clock
tree (runs/top_tree_2.rst and runs/top_tree_3.rst). At synthesis it reached
the macro pins at 794.8 ps, and with the stage the write-side pins are 225.9 ps
from the clock and the take logic ends at the stage with 177.2 ps of slack
(ideal clocks, runs/top_timing_6.rst). A write lands on the macro in the cycle
after it is chosen, on the copy that is next in that cycle.

The flush and the swap run as below, counted from the first cycle of the
flush. The swap makes the next copy current in cycle 7, so the last word of
the step has landed two cycles earlier, and the new current copy is first
read by a vector load after the swap has finished.

.. list-table::
   :header-rows: 1

   * - cycle
     - frontier
     - bitmap write stage
   * - 1 to 4
     - flush of partitions 0 to 3
     - the partition's open word, if it has one, is chosen and lands a
       cycle later
   * - 5
     - ``flush_done``, the queue's partial word is written
     - partition 3's word lands, nothing is chosen
   * - 6
     - the swap is accepted at the earliest, ``current`` changes at its end
     - empty
   * - 7 to 134
     - clear of the old current copy, ``swap_done`` in cycle 134
     - word ``n`` of the clear is chosen in cycle ``7 + n``
   * - 135
     - results and loads are taken again
     - the last cleared word lands

After reset both copies are cleared the same way in 128 cycles, and the last
cleared word lands in the cycle in which the frontier reports itself ready.
No bitmap read can come that early, because a vector load needs the
partitions' clear and a restart packet first. The flush, the swap and the
reset clear take as many cycles as before the stage, and nothing changes at
the ports. The bench takes 35,674 cycles with and without the stage, and the
workload gives 5,148 edges per kilocycle (runs/top_timing_6.rst). The queue's
writes are not staged. Its last write of a step, the partial word in cycle 5,
also comes before the swap, so both stores change copies together.

Latency budget and barrier
--------------------------

An update reaches its bank within 14 cycles of its beat's handshake, without
conflicts, because the step-end barrier with the memory controller counts on
it. The conflict-free case takes 13 cycles, counted from the handshake cycle
as cycle 1. The queue model, which leaves out the distributor's lane buffer,
measures 12 (13 with the further spine register).

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - ingress register
   * - 2
     - decode, gather queue (bypassed when empty), source bank address register
   * - 3 to 4
     - source SRAM read, registered read data
   * - 5
     - gather retirement into the distributor's lane buffer
   * - 6
     - distributor arbitration and crossbar, register at the L's inner corner
   * - 7
     - spine register next to the partition pins
   * - 8
     - partition input register
   * - 9
     - lane weight operation
   * - 10
     - update queue (bypassed when empty), accumulator read address
   * - 11 to 12
     - accumulator SRAM read, registered read data
   * - 13
     - modify with forwarding, write

One cycle stays in reserve for a further spine register if placement needs one.

The registered zero flags, full flags and head banks and the lane buffer
rings add no stage to this path. The zero flag is registered with the read
data at the end of cycle 4, and the crossbar reads a lane buffer's head
through its registered read pointer in cycle 6. ``step_control`` asserts the
bound in every bench run, counting a lone record from its handshake to its
write, and the assertion holds on the current RTL.

The barrier does not rely on this table. ``step_control`` keeps a count of
outstanding edge records, which rises when a record is accepted and falls when
its update is written (``ctl_retired``) or dropped. The sweep starts only when
the count is zero and, in pull and push steps, every requested beat has
arrived (design review R3). A step-end record is ignored in pull and push
steps, because only the engine knows when its own fetches have all returned
(plan review P5). An assertion checks that the sweep and a read-modify-write
never use one bank in the same cycle.

Clocking and scan
-----------------

There is one functional clock domain, ``clk`` at 1.000 ns. ``clock_control``
holds five root clock gates (``clock_gate`` around an ASAP7 ICG), one for the
top's own registers and macros and one for each partition's ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - group clocks
   * - ``func``
     - 0
     - 0
     - every gate open (closed for the one edge in which the scan enable
       register still reads 1)
   * - ``shift``
     - 1
     - 1, sampled once a frame
     - one pulse every 5 ns per group, top at 0 ns, ``u_part<k>`` at ``k+1`` ns
   * - ``capture``
     - 1
     - 0
     - all five gates pass the same burst of ``clk`` pulses

In shift the top generates ``shift_top`` and ``shift_p0`` to ``shift_p3``, each
5.000 ns. At the partition level the clock is always ``clk``, at 5.000 ns in
shift. Staggering the groups 1 ns apart keeps the tester supply from seeing
every flop switch on one edge.

Phase counter and frame
~~~~~~~~~~~~~~~~~~~~~~~

A modulo-5 counter on ungated ``clk`` sets the phase. It is held at 0 while the
synchronised ``test_mode`` is low, counts from its rise, and sends states 5 to
7 to 0. It takes no functional reset, because that reset comes from scanned
registers (design review R7). The top's pulse falls in phase 0 and partition
``k``'s in phase ``k+1``.

``scan_frame`` is registered on the ungated ``clk``. It is low while the
synchronised ``test_mode`` is low and, in test mode, inverts once a frame on
the ``clk`` edge that carries the top group's pulse, so every change marks
the start of a frame and each value holds for five cycles. It gives the tester
the frame without counting from ``test_mode`` (plan review P4), and it is
timed like ``scan_out``, against ``shift_top`` with 2.5 ns, under a five-cycle
multicycle that the assertion ``scan_frame_edge`` in ``clock_control``
covers. The scan ports are specified relative to its changes:

.. list-table::
   :header-rows: 1

   * - port
     - timed against
     - window, from a change of ``scan_frame``
   * - ``scan_in``
     - ``shift_p3`` (4 ns)
     - changes between 4.0 and 6.5 ns
   * - ``scan_en``
     - sampled on ``clk`` with partition 3's pulse (4 ns)
     - changes between 4.0 and 6.5 ns, at most once a frame
   * - ``scan_out``
     - ``shift_top`` (0 ns)
     - valid from 2.5 to 5.0 ns

Scan enable
~~~~~~~~~~~

A frame of five pulses must see one scan enable value, so ``clock_control``
samples the ``scan_en`` port into a register once a frame, in partition 3's
slot, and withholds all five group pulses for the whole frame after that
register changes (design review R5). The register drives every scan enable,
the test enables of the functional clock gates, the SRAM write protection and
the choice between shift pulses and the capture burst. It is cleared while the
synchronised ``test_mode`` is low, because a register that is never loaded in
functional mode could otherwise power up at 1 (plan review P1). The clear
takes effect one edge after the synchronised ``test_mode`` falls, so while the
register still reads 1 outside test mode every root gate is held closed. On
leaving test mode with ``scan_en`` high, or after a power-up with the register
at 1, no group therefore shifts, and the groups never pulse together with
their scan enables set. The port has
a five-cycle multicycle on ``clk`` and the internal net a two-frame multicycle
to every group, each with that reason. The assertions ``scan_enable_slot``
(the register loads only on partition 3's edge) and ``scan_enable_withheld``
(no group is enabled in the five edges after a change) in ``clock_control``
cover them in every bench run.

The five root gates decode their enables from copies of the phase counter,
the scan enable register and the withheld-frame flag, which the back end
clocks on the ungated leaf of the scan enable register, beside it. Each
enable is then launched after the root gates' clock pins and has half a
cycle or more before their next edge, and the copies take no exemption from
the port register skew check. Each copy loads its original's next state on
every ``clk`` edge, computed from the original, so the copies equal the
originals from the first edge after power-up, whatever state either started in, also with
``test_mode`` high from the start. The assertion ``gate_copies`` in
``clock_control`` checks this from the first edge in every bench run, and
the scan shift simulation of the top starts from states inside test mode.

In capture all five gates pass the same two ``clk`` pulses in every frame,
aligned, on the edges of phases 0 and 1, for launch and capture at speed.
doc/interface.rst gives the edges of every pulse counted from the rise of
``test_mode``.

The registers of ``clock_control`` on the ungated ``clk`` run during shift
and are not scanned: the phase counter (3), the ``test_mode`` synchroniser
(2), the ``scan_en`` register (1), the withheld-frame flag (1) and the
``scan_frame`` register (1). The reset synchroniser (2) runs on the top's
group clock but is not scanned either, because its first stage may feed
nothing but the second. Every other register is a scan flop.

Chains
~~~~~~

Scan is inserted after synthesis by our own script, which swaps flops for SDFH
cells and stitches chains by placement. Each level has eight chains, balanced
within 10%. Top-level chain ``j`` runs from ``scan_in[j]`` through partitions
3, 2, 1 and 0, then the top's own segment, to ``scan_out[j]``. Every hop goes
to the group clocked 1 ns earlier, so the capturing flop sees its edge 4 ns
after launch and its previous edge 1 ns before it. That 1 ns of planned skew is
the hold margin at the fast corner.

A lockup latch (DLLx1, transparent while its group clock is low) ends every
partition chain. Through it a hop has 3.5 ns of setup and 1.5 ns of hold. Test
ports are not registered at the partition boundary (design review R6).
``scan_en`` and ``test_mode`` arrive as buffered nets from ``clock_control``,
and each hop runs from a lockup latch straight to the next partition's first
scan flop.

In ``func`` and ``capture`` the scan inputs are held by case analysis, since a
scan input is not selected while its enable is low, and ``scan_out`` is gated
by the internal scan enable (design review R9). The scan enable register and
the SRAM write protection are held at 0 there as well, because the register
is cleared while ``test_mode`` is low and otherwise loads the ``scan_en``
that those modes hold low. Its changes are timed in ``shift``, where the hold
check of the two-frame multicycle lies one group period before its setup
edge. The flow's own SDC leaves ``test_mode`` and ``scan_en`` free, because
OpenSTA passes no clock edge through a gate whose enable is held at 1 by case
analysis. It gives the lockup latches into ``scan_out`` three core cycles,
which is the 2.0 ns after the latch opens that ``shift`` allows.

Skew
~~~~

Skew is at most 80 ps among the registers of one group and 100 ps between the
top's registers and the partitions' in ``func`` and ``capture``, measured flat.
The top's tree is balanced to the partitions' insertion delay as their timing
views state it.

Skew through the hierarchy is taken from the late rising clock arrival at the
slow corner, with both levels' netlists and SPEF read together. It is the
largest difference between a top register and a partition register, either
way round. SRAM and register-file clock pins are left out, because those
macros are clocked ahead of the registers on purpose.

Functional clock gates
~~~~~~~~~~~~~~~~~~~~~~

Synthesis puts a clock gate in front of each group of registers that shares a
load enable, with its test enable on the internal scan enable. Each gate's
clock pin is reached earlier than its registers' (103 to 227 ps earlier on
the top's first tree), so its enable must settle earlier than their data. On
that tree 65 gates with 3,558 registers behind them failed their gating check,
among them an egress gate of 258 registers enabled from the offer registers
(-408.1 ps), a distributor gate enabled through the gather's zero flags
(-360.4 ps) and the gate of the gather's queue slots (308 registers,
-219.1 ps), as runs/top_timing_3.rst records.

The top's buffers behind such gates therefore take their load enables from
registers of their own unit. A free entry loads whatever arrives in every
cycle and keeps it once the write pointer moves past it, so no enable waits
for a handshake, a pop or the gather's merge.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - load enable
   * - ``gather``
     - two beat slots of the queue
     - registered open flag, set while the slot holds no beat
   * - ``gather``
     - pending mask of each slot
     - registered flag, set while the slot is free or the head
   * - ``gather``
     - zero flag and value hold of each lane
     - the lane's served mask in the read pipeline
   * - ``distributor``
     - eight lane buffers of five entries, rings
     - registered open flag of the entry at the write pointer, clear while the
       lane is full
   * - ``egress``
     - transfer stage
     - none, loads in every cycle
   * - ``egress``
     - two result beat registers, a ring
     - registered free flag of each register
   * - ``frontier``
     - offer queues of eight entries a partition, rings
     - registered open flags of the two entries at the write pointer, clear
       for entries that are not free
   * - ``fetch``
     - 16 outstanding request records, a ring
     - registered open flag of the entry at the write pointer, clear while the
       ring is full
   * - ``fetch``
     - address channel and its spare, two registers in a ring
     - registered free flag of each register
   * - ``fetch``
     - row pointer arrival
     - none, loads in every cycle and is read only while its valid is set

No update arrives at a full lane buffer, because the reservation stops its
beat, and fetch makes no request while both channel registers are held.
Registers that load in every cycle lose the gating that they had while idle,
and no power figure has been taken on this RTL. Placement and sign-off timing
of the top with these changes are pending.

Reset
-----

``rst_n`` is a synchronous input, driven from a register on ``clk``.
``clock_control`` takes it through two registers and sends registered copies
of equal depth to each partition and each top unit, so every functional
register has a synchronous reset and every unit leaves reset in the same
cycle. The raw ``rst_n`` also gates ``edge_tready``, ``result_tvalid`` and
``fetch_arvalid`` at the ports, so they are low in every cycle in which
``rst_n`` is low, from the first (design review R8). Each pin must therefore
be low within its port budget at the first edge that samples ``rst_n`` low.
The gating path is bounded to one period with the 400 ps input delay counted
in, which leaves 200 ps inside the block for ``edge_tready`` and
``result_tvalid`` and 100 ps for ``fetch_arvalid``, and its hold is timed like
any other path. Inside, only ``port_open`` gates the incoming side of each
handshake, because a transfer that a unit counts while the pin is closed is
cleared by the reset two cycles later, and the raw ``rst_n`` then reaches
only the handshake output registers of ``ingress``, ``fetch`` and
``egress``, through ``port_open_next`` (it read -106 ps into the fetch's
count at placement before this).

After release the partitions clear their accumulators and visited store
(128 cycles) before ``edge_tready`` rises. The ingress then accepts and
discards every beat, with ``edge_tready`` high, until a restart taken as a
whole one-beat packet, because fetch responses issued before the reset may
still arrive and would otherwise be taken as edges (plan review P3). A
restart counts only when its beat and the beat taken directly before it both
have ``edge_tlast`` high, and the first beat after a release never counts.
Fetch data carries ``edge_tlast`` low and an interrupted packet has it high
on its last beat only, so nothing that drains can end the discard state.
Once that data and any interrupted packet have drained, the controller sends
the restart packet twice.

There is one clock domain, so a reset always resets the whole engine. The
phase counter and the ``test_mode`` synchroniser take no functional reset, and
the ``scan_en`` register is cleared by the synchronised ``test_mode`` as above.

Floorplan
---------

The top is an L around a notch, a quarter of its bounding rectangle, that holds
the channel's memory controller. The notch holds nothing of ours and the top's
abstract leaves it open. We draw the L as a polygon die and core, or as a
rectangle with the notch blocked for cells, wires and power where a tool
cannot take a polygon.

Areas
~~~~~

The plan started from estimates of 22,000 cells and 3,200 um2 for the
partition and 15,000 cells and 3,000 um2 for the top. The current synthesis
of each level (flow/synth.tcl) gives these figures, for the partition at
depth 8 in build A of runs/partition_route_8.rst and for the top in
runs/top_fixes_6.rst. Logic cells leave out buffers and ties.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic cells
     - flops
     - cell area (um2)
     - macro area (um2)
   * - partition, depth 8
     - 21,663
     - 19,614
     - 3,553
     - 2,788.9
     - 1,357.7 (4 x 280.9 + 234.1)
   * - top, own logic
     - 54,062
     - 48,527
     - 9,941
     - 6,855.8
     - 7,744.7 (10 x 702.2 + 2 x 361.2)

``UPDATE_QUEUE_DEPTH`` sizes the partition and nothing else. Its default is
8, because the specification asks that pull mode sustain 5 edges a cycle on a
uniform random tile with 8 update-queue entries per bank (4 to 16 accepted,
with 4.5 edges a cycle at 4). runs/depth_sweep.csv gives the workload's and
the crowded tile's throughput at each depth, and
runs/partition_depth_synthesis.csv the partition's size at each depth on the
RTL of commit 26e1174 (19,103 logic cells at depth 8).

The top's own logic is more than three times its estimate. The gather's source
crossbar (eight lanes, each choosing one of 32 entries), the distributor's
lane buffers and the egress result buffers take most of it, and the timing
changes of commits 2195826 to 3b2043f (see RTL freeze) add the transfer
stage, the frontier's offer queues and the registered flags. We have neither
padded nor cut function to reach the estimate, so the top's 48,527 logic
cells are over the specification's ceiling of 45,000 (1.5 times 30,000), and
sign-off's size check stays listed.

Partition outline. After scan the partition has 3,077.3 um2 of cells. With
5% for the clock tree, hold buffers and repair, the macros' 1,357.7 um2 and
53% utilisation, a core 119.88 um high is 72.25 um wide, and the die with its
1.08 um margin is 74.41 x 122.04 um (9,081.2 um2). That is under the outline
goal, a die of at most 10,050 um2. The routed partition comes to 56.4%
(4,882 um2 of cells, taps and macros over an 8,662 um2 core), because its
cells and taps grow 14.5% from the scan netlist, not 5%. An outline derived
with 15% (79.27 x 122.04 um) comes to 52.4%, but the top's placement on it
splits the egress across the spine (-599 ps). The outline therefore stays at
74.41 um and the utilisation target stays listed (runs/partition_route_8.rst).

Top outline. Four partitions on an 84.432 um pitch (the partition width plus
10 um, rounded up to the 48 nm M5 pitch, which leaves 10.02 um channels), a
20 um spine and three 42 um macro tiers in the arm set the L. The rectangle
is 329.940 x 280.260 um (92,469 um2) and the notch 169.884 x 136.080 um
(25.0%), with its inner corner at x = 160.056 um, y = 144.180 um, which
leaves an L of 69,351 um2 (runs/top_fixes_6.rst). The top's own cells plan
to 8,147.2 um2 on 17,144.9 um2 of rows (47.5%).

Placement
~~~~~~~~~

* Bottom band (y from 0 to 144 um). The four partitions stand in a row,
  ``u_part0`` on the left under the arm, with routing-only channels of
  10 um between them. The spine above them carries the distributor's last
  stage, the result path to the egress with its credits, and the group clock
  trunks.
* Vertical arm (x from 0 to 160 um, y from 144 to 280 um). It holds the twelve
  top macros, the source banks in two rows of four (67 x 84 um) with the queue
  banks and bitmaps beside them, and the ingress, gather, frontier, fetch and
  direction logic. The ingress is placed next to the notch.
* Gathered updates leave the arm, turn the inner corner through the corner
  register and run along the spine. Results run along the spine to the egress
  under the notch, and from there through the transfer stage to the frontier
  in the arm, with the stage's send registers at the egress and the offer
  queues at the frontier. The longest one-cycle hops of the plan are about
  280 um (source banks to the corner register) and 185 um (corner register to
  the spine register of ``u_part3``), on M5 with repeaters. The transfer
  stage's hop from the egress to the arm has not been measured on a placed
  design yet.
* Partitions are placed R0 or MY only, because FinFET poly allows no rotation.
  Inside a partition the accumulator banks stand on the left and right edges
  with their pins facing inward (left-edge macros mirrored), the visited store
  beside them, the lanes and queues under the ports and the sweep in the middle.
  The macros take 95 um of the 120 um height on the left and 67 um on the right.

Channels and spine
~~~~~~~~~~~~~~~~~~

Channels are at most 12 um and hold no cells, because rows that narrow get no
taps. A 10 um channel has about 200 M5 tracks, and carries only test ports and
power. The spine is sized by its widest cross-section, above ``u_part0``, where
the updates for three partitions (72 signals each), the results of one
(58 signals) and the control of three (10 signals each) run side by side,
about 300 signals. Its 20 um hold about 400 M4 and 300 M6 tracks, which leaves
room for the M6 straps.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - count
     - layer
   * - ``edge_``, ``fetch_``
     - notch, vertical inner edge (136 um)
     - 565
     - M4
   * - ``result_``
     - notch, horizontal inner edge (170 um)
     - 515
     - M5
   * - ``clk``, ``rst_n``
     - inner corner, next to ``clock_control``
     - 2
     - M4
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``scan_frame``
     - bottom edge, at the mouths of the channels
     - 19
     - M5
   * - partition ports
     - partition top edge (72 um), facing the spine
     - 160
     - M5

At four tracks a pin the edge and fetch ports take 108 um of their 136 um edge,
the result ports 99 um of 170 um, and the partition ports 31 um of 72 um.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

* Partitions route signals up to M6 and bring power out as M6 straps. Their
  grid has M1 and M2 rails, M5 and M6 straps, and a macro grid over the
  register files.
* The top routes signals up to M7. Its grid has M1 and M2 rails with M5 and M6
  straps in its own logic, M7 straps over the whole L that connect to the
  partitions' M6 straps, and M8 and M9 straps fed from bumps.
* Bumps sit on a 50 um array, with VDD and VSS alternating in a checkerboard.
  Each rail's bumps are therefore 50 x 1.414 = 70.7 um apart and each serves
  about 2 x 50 x 50 = 5,000 um2. The L holds 15 VDD and 15 VSS bumps
  (runs/top_fixes_6.rst).
* M8 and M9 are dense, each rail about a third of each layer, and each bump
  feeds the straps over its whole pad (design review R10).

Budgets
-------

Timing
~~~~~~

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - setup uncertainty
     - 30 ps at 1 GHz, 150 ps at 200 MHz
   * - hold uncertainty
     - 8 ps
   * - placed slack at SS before routing
     - within 50 ps (5% of the period)
   * - ``edge_`` and ``result_`` ports (``func``, ``capture``)
     - 0.4 ns in and out
   * - ``fetch_`` ports (``func``, ``capture``)
     - 0.5 ns in and out
   * - scan ports (``shift``)
     - 2.5 ns in and out
   * - partition functional ports, partition constraints
     - 0.5 ns in and out
   * - SRAM read, source and accumulator
     - 240 ps derated, then a register

Boundary paths
~~~~~~~~~~~~~~

Every functional partition port is registered inside the partition and again
on the top side next to the pin, so each top-to-partition path is one
register-to-register wire of under 20 um. At SS an SDFHx1 takes about 110 ps
from clock to output and needs about 40 ps of setup, so such a path uses about
300 ps of the 1,000 ps period with the 100 ps of inter-level skew and the
uncertainty included. The 0.5 ns budget at the partition's pins leaves each
side at least 470 ps for a buffer and its register.

In ``shift`` the functional boundary paths run between groups 1 ns apart. Top
to partition 0 and partition 3 to the top each have 1 ns of setup against
150 ps of uncertainty. Chain hops have 4 ns of setup and 1 ns of hold, or
3.5 ns and 1.5 ns through a lockup latch.

IR drop
~~~~~~~

The limit is 3% static drop per rail at 1.25 times the power of a full-rate
pull step, and likewise for random-pattern shift. The drops of the two levels
add, so we share the limit out as 0.5% to the partition and 2.5% to the top.
The partition's share is small because its straps sit under the top's M7
straps everywhere and its own path runs only from M6 down to the rails. At
the workload's own power the shares are 0.4% and 2.0%.

SRAMs count 2.0 mW each at 1 GHz (64 mW for the 32 macros) and 0.2 mW in
shift. The early estimate is about 100 mW for the L of 0.064 mm2, or
1.6 W/mm2, and about 2 W/mm2 over the partitions. A bump's 5,000 um2 then
draws about 10 mW at 1.25 times the workload power, 16 mA at 0.63 V, and about
20 mA over the partition band. A grid-only drop analysis of the top floorplan,
with this power spread by area and sources at the bump sites, is run before
placement, and the M8 and M9 straps are widened until it meets the top's
share.

Verification
------------

The specification and the Python reference model come before the RTL. The
self-checking testbench is written from the specification and doc/interface.rst
by someone other than the RTL's author, and checks every result beat against
the reference model. It never reaches inside the design.

Bench runs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``test=workload``
     - sustained pull step on the uniform random tile stored grouped by source,
       prints ``FIGURE pull_edges_per_kcycle``, gives the activity for power
   * - ``test=random_order``
     - the same tile with its records in random order
   * - ``test=degrees``
     - pull steps on uniform tiles of 4 and 8 edges a vertex, then a sweep in
       which most rows hold two results, which must leave at no less than
       5,300 results per kilocycle (``FIGURE sweep_results_per_kcycle``),
       because the sweep compacts up to two results a cycle, then a streamed
       step of 64 beats that are issued whole and sent on at once, which
       with the step-end beat behind them must be taken in exactly 65
       cycles
   * - ``test=push``
     - push steps with degree-16 vertices and edge lists that share beats,
       under plus-times
   * - ``test=barrier``
     - push step of one degree-1 vertex after an idle gap, destination in rows
       0 to 3 of its bank
   * - ``test=semirings``
     - reset, then at once min-plus, or-and, min-plus and plus-times steps with
       and without masking
   * - ``test=bfs``
     - or-and steps with automatic direction until the frontier is empty, with
       a streamed pull step and ``VISITED_CLEAR``
   * - ``test=reset_short``
     - 1-cycle resets in mid-traffic (see Resets below), each followed by a
       transfer in the first legal cycle on each port and a checked step,
       and the packet framing cases after a reset
   * - ``test=reset_long``
     - the same sequence with 4-cycle resets, so stale fetch beats arrive
       after the release and are discarded until a restart taken as a whole
       one-beat packet
   * - ``test=packet_wait``
     - a waiting packet that changes ``SEMIRING`` while ``result_tready`` holds
       the sweep
   * - ``test=test_mode``
     - rise of ``test_mode``, ``scan_frame`` phase, ``scan_en`` sampling and
       the withheld frame, return to ``func``, and a second return with
       ``scan_en`` still high, after which ``edge_tready`` must rise on exactly
       the 135th top group edge since the reset release. Test mode is then
       entered once more with ``rst_n`` low only on its first two edges, so
       the capture pulse on edge 3 counts toward that edge and must not be
       withheld after the exit inside a withheld frame

The runs together stay under 40 seconds. ``UPDATE_QUEUE_DEPTH`` is set only by
its default, so the workload at depths 4 and 16 is a bench build on a copy of
the RTL with the default changed, outside sign-off.

Resets
~~~~~~

The specification describes three resets, and the bench asserts each one
alone with traffic running:

* ``rst_n``, which resets the whole engine. The reset runs assert it in the
  fetch phase of a push step and of a pull step with all three ports
  stalled, in a sweep whose results are held (every result credit out and a
  packet waiting), halfway through a vector load, during a visited clear
  with a frontier load under way, and with a crowded pull stream flowing.
* A ``VISITED_CLEAR`` write, which clears the visited bits alone. It is sent
  after a masked step with a restart, a frontier load, a vector load and the
  start right behind it in consecutive beats, and once more with the start
  in the next beat. The loads must be applied, the step must wait for the
  clear, and each step must give the results of the step before the clear.
* The restart packet, which ends the discard state when it is taken as a
  whole one-beat packet. The controller sends it twice, and the beat after
  the one that ends the discard state arrives in the next cycle and must be
  decoded as a packet. A restart outside the discard state must change
  nothing.

The partitions' resets are registered copies of the synchronised ``rst_n``,
so they cannot be asserted alone from the ports. They are covered by every
``rst_n`` reset above.

After a reset the bench checks the reset state and the first accesses:

* ``edge_tready`` rises in the cycle that ends with edge 135, and the two
  restarts queued before it are taken on edges 135 and 136. The second
  ends the discard state, because the first beat after a release never
  counts.
* The restarts, a frontier load and a start packet follow one another with
  no register write, so the step is an automatic pull (``THRESHOLD`` 0) of
  no beats (``EDGE_BEATS`` 0). Its summary must be step 0, with no result,
  and must be first valid on edge S+151 of its start packet.
* The next step writes only ``DIRECTION``, ``EDGE_BASE`` and ``EDGE_BEATS``,
  so ``SEMIRING``, ``MASK``, ``ROWPTR_BASE`` and ``FETCH_ID`` act at their
  reset values. The same step is then repeated with masking, and must give
  the same results, because the reset cleared every visited bit.
* After the reset in a held sweep, the first step of the run is repeated.
  It gives a result at nearly every vertex from a frontier of 64 sources, so
  once the next frontier queue is full each partition sends two results a
  cycle and the sweep runs on its result credits. It must take the same
  number of cycles at the result port as the first time. In
  ``test=reset_short`` that is 1,140 cycles for 7,913 results, and one
  partition credit lost at the reset makes it 1,141.

Both reset runs also assert ``rst_n`` with a request and a response taken
on the edge before it in a push stream, and twice in a sweep with a result
beat taken every cycle and a register write on offer, which the controller
withdraws as ``rst_n`` falls. After the reset in the push stream, the first
request must be valid 8 edges after the restart that ends the discard state.
After the withdrawn write, that restart must come on edge 136, the first
fetch of the next step on edge 144 and its first result on edge 289 after
the release.

Both reset runs check the packet framing after a reset with a start packet
and a beat with a step end sent behind the drained beats and ahead of the
restarts. Both must be discarded, so no request and no summary beat may
follow, and the restart that ends the discard state must come on the edge
that the drained beats give:

* At power-up, a vector load cut by a 3-cycle reset with payload beat 20 on
  offer. Record 0 of every payload beat reads as an edge record, except in
  beat 150, a restart header, and beat 151, a write of 3 to ``DIRECTION``.
  The discard state must end on edge 373. The reference sweep that follows
  writes only ``EDGE_BASE`` and ``EDGE_BEATS``, so it runs as an automatic
  pull under min-plus only with every register at its reset value.
* Halfway through a vector load whose last payload beat reads as a restart
  header. It drains with ``edge_tlast`` high behind a beat with it low.
* Between steps, right after a one-beat packet, with a lone restart as the
  first beat after the release. The first of the two restarts behind the
  step end then ends the discard state on edge 138, the second has no
  effect, and the first request comes on edge 147.
* A push step from one vertex whose row-pointer beat is owed, with a
  restart header in record 0 of that beat. It drains with ``edge_tlast``
  low, once as the first beat after the release and once behind a one-beat
  packet that the controller offers ahead of it while ``rst_n`` is low.

The bench also checks the ``edge_tlast`` of every packet beat that the
controller sends outside the discard state against the packet's length.

In every run, no step may be numbered other than by the steps since reset,
``fetch_arvalid`` and ``result_tvalid`` may not rise unless a start packet
has been taken since the last summary, and a pull step's first request must
be valid on edge S+5 of its start packet when no visited clear is in front
of it. doc/interface.rst states the same edge for push steps, and the run
``test=barrier,check=push_fetch`` holds the push steps of ``test=barrier``
to it, and passes.

Assertions
~~~~~~~~~~

* Every update queue never overflows. The gather queue has no such
  assertion yet, which is an open gap.
* The sweep and a read-modify-write never use one bank in the same cycle.
* The frontier chooses no bitmap write in the cycle that accepts a swap, and
  no bitmap read comes while the write stage still holds the reset clear of
  both copies.
* While ``rst_n`` is low, ``edge_tready``, ``result_tvalid`` and
  ``fetch_arvalid`` are low and no handshake completes.
* The ``scan_en`` register loads only in phase 4, and no group pulse follows
  in the frame after it changes.
* In shift every group gets exactly one pulse a frame.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Mutants run from the first landing whose testbench passes, and coverage from
RTL freeze. A survivor is answered with a better test, not an exclusion.

Own scripts
~~~~~~~~~~~

These cover what the sign-off command does not measure:

* scan shift simulation through every chain on the final netlists with
  staggered clocks, from random phase counter starts and with a pattern that
  sets the reset copy (scripts/scan_shift.py, ``make scan-shift-partition``
  and ``make scan-shift-engine``; ``make scan-structure-engine`` in CI holds
  the hops between partition scan ports)
* a four-state reset simulation (Icarus) in which no control output is unknown
  after reset (scripts/reset_x.py)
* flat timing across the hierarchy in all three modes at the slow and fast
  corners (scripts/flat_timing.sh, both final netlists and their SPEF in sta)
* a CI check of the placed design and the flow's settings against the
  floorplan and scan targets (utilisation, keep-outs, pin sides, macro
  orientation, chains with no register between partition scan ports, routing
  layers)
* SLVT share, hold-buffer area and chain balance per level
* skew within the stagger group per level, and skew through the hierarchy from
  the register clock arrivals that flat timing writes for ``func`` and
  ``capture`` (scripts/targets.py). ``make targets-hierarchy-skew-cases`` runs
  the hierarchy check on a good case, which must pass, and on a missing, a
  truncated and two over-limit arrival files, which must fail.
* static IR at 1.25 times the power of the pull workload and of random-pattern
  shift (``make ir-125``), with the SRAMs at 2.0 mW and 0.2 mW, the top fed
  at its bumps and the partition where the top's M7 straps cross its M6 pins
* the distributor's copy of ``UPDATE_QUEUE_DEPTH`` against the partition's
  (scripts/check_depth.py, in CI)

RTL freeze
----------

The RTL is frozen at commit 1906b83, whose last change replaced a
hierarchical parameter check by a CI script (scripts/check_depth.py), because
the hardened partition's netlist has no parameters. Later RTL changes need a
reason from a report, a review or a failing test. The partition's figures
below are from its routed database (runs/partition_signoff_1.rst), and the
top's from its synthesis and its first routed pass (runs/engine_backend_1.rst).

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - logic cells
     - cell area at synthesis (um2)
     - final cells
     - final cell area (um2)
     - die (um2)
   * - partition
     - 24,826
     - 22,103
     - 3,224
     - 25,814
     - 3,748
     - 10,050
   * - top, own logic
     - 45,673
     - 41,006
     - 5,903
     - not built at the freeze
     - not built at the freeze
     - 76,008 (L)

The partition's die at the freeze, 82.35 x 122.04 um at depth 14, set the
outline goal, a ``die_area_um2`` of at most 10,050 um2 in
signoff/spmv_partition.limits.toml. The table above records the freeze. The
current outline is given under Partition outline and Top outline.

After the freeze, six commits changed the top's own RTL for timing, on the
reasons in runs/top_timing_3.rst. They leave the partition, the ports and the
registers of doc/interface.rst as they were. The workload gives 5,148 edges
per kilocycle after each of them, and the bench passes on their merge.

.. list-table::
   :header-rows: 1

   * - commit
     - unit
     - change
   * - 2195826
     - ``gather``
     - one registered zero flag per lane in place of 32 entry flags and their
       select
   * - ee95171
     - ``distributor``
     - registered full flags and one-hot head banks for the arbitration
   * - 98abb6d
     - ``egress``, ``frontier``
     - transfer stage with eight credits a partition, offer queues of eight
       entries, result beat ring
   * - 156ff96
     - ``gather``
     - queue slots load under registered open flags
   * - e844aa2
     - ``distributor``
     - lane buffers as rings with registered open flags
   * - 3b2043f
     - ``fetch``
     - request ring, address channel ring, row pointer arrival loaded in every
       cycle

The top's figures in the table above come from before these commits. The
release's figures with them are under Final sizes and margins of the release.

Final sizes and margins of the release
--------------------------------------

The release run (runs/release_1_0.rst, commit 26b338a, built from a clean
checkout) gives the final figures below, at depth 14 on the freeze's
outline. The figures of the current depth-8 build are in
runs/partition_route_8.rst for the partition and runs/top_fixes_6.rst for
the top. Sizes come from sign-off's record
(runs/signoff.csv) and from ``make targets-partition`` and
``make targets-engine`` on the final databases; cell counts there leave out
fill, decap, taps, end caps and macros.

.. list-table::
   :header-rows: 1

   * - level
     - logic cells at synthesis
     - final cells
     - final cell area (um2)
     - hold buffers
     - die (um2)
   * - partition
     - 22,582
     - 29,367
     - 4,024.5
     - 2,908 (5.27% of cell area)
     - 10,050
   * - top, own logic
     - 48,379
     - 65,993
     - 9,064.6
     - 6,105 (4.91% of cell area)
     - 101,353 rectangle, 76,008 L

From synthesis to the final database the partition's cells grew by 30% and
the top's by 36% over their logic cells, in scan, the clock trees, hold
buffers and repair. The release partition's cells, taps and macros take
5,422 um2 of its 9,613 um2 core, 56.4%, against the 53% that sized its
outline, because the outline goal held its die at 10,050 um2.

Margins against the specification's limits, from the same run:

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - partition
     - top
   * - setup, SS, 5% OCV, worst mode
     - 0
     - +2.9 ps
     - -5.7 ps (func and capture, one endpoint)
   * - hold, worst mode and corner
     - 0
     - +10.8 ps (FF)
     - -1.1 ps (shift, FF, one endpoint)
   * - register spread within a stagger group, SS
     - 80 ps
     - 67.9 ps
     - 109.1 ps
   * - skew through the hierarchy, func and capture
     - 100 ps
     - not applicable
     - 147.0 ps
   * - port register skew
     - 50 ps
     - passes
     - 80.9 ps at ``scan_frame``
   * - IR drop at 1.25 times, pull, worst rail
     - 0.5% and 2.5% shares of 3%
     - 0.275%
     - 1.463% (sum 1.74%)
   * - IR drop at 1.25 times, shift, worst rail
     - 0.5% and 2.5% shares of 3%
     - 0.045%
     - 0.749% (sum 0.79%)
   * - power, pull workload
     - none
     - 43.35 mW
     - 251.4 mW with the four partitions
   * - SLVT share of cells
     - 32%
     - 7.0%
     - 3.2%
   * - hold-buffer area
     - under 8%
     - 5.27%
     - 4.91%

The partition's worst setup margin, 2.9 ps, is in shift at SS, on its
shift outputs. Flat timing of the release pair, which times both levels'
netlists and SPEF together, passes shift (setup +2.9 ps, hold +0.5 ps), so
that margin holds in the top.

Figures from runs
-----------------

Every figure above that came from a run names the file under runs/ that holds
it. Sign-off figures of each level (timing per mode and corner, power, IR,
skew) come from runs/signoff.csv once a whole sign-off run is on record.
