Armadale-SPMV interface
=======================

The engine has one clock, ``clk`` at 1.000 ns, and one reset, ``rst_n``.
Every functional port is sampled or driven on the rising edge of ``clk``.
Records are 64 bits wide, and a beat of a stream carries eight of them, record
``i`` in ``tdata[64*i+63:64*i]``.

Top-level ports
---------------

The reset column gives an output's value from the first cycle in which
``rst_n`` is low. An output that is 0 after unit reset can change until the
reset has reached the units, on the third edge after the pin is first
sampled low, and is 0 from then (see Reset). An output that is not reset
has no meaning while its valid is low. The functional inputs are ignored
while ``rst_n`` is low, and ``rst_n`` does not act on the test ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.000 ns in every mode
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     -
     - reset, active low, a synchronous input driven from a register on
       ``clk``; the units take it through a two-register synchroniser
   * - ``edge_tvalid``
     - in
     - 1
     - ``clk``
     -
     - edge stream valid (AXI4-Stream slave)
   * - ``edge_tready``
     - out
     - 1
     - ``clk``
     - 0
     - edge stream ready, gated low by ``rst_n`` at the pin
   * - ``edge_tdata``
     - in
     - 512
     - ``clk``
     -
     - eight records
   * - ``edge_tlast``
     - in
     - 1
     - ``clk``
     -
     - high on the last beat of a packet and low on every other beat, fetch
       data included (see Configuration packets); read only in the discard
       state after a reset
   * - ``result_tvalid``
     - out
     - 1
     - ``clk``
     - 0
     - result stream valid (AXI4-Stream master), gated low by ``rst_n`` at the
       pin
   * - ``result_tready``
     - in
     - 1
     - ``clk``
     -
     - result stream ready
   * - ``result_tdata``
     - out
     - 512
     - ``clk``
     - not reset
     - eight records
   * - ``result_tlast``
     - out
     - 1
     - ``clk``
     - 0 after unit reset
     - high on the step summary beat, the last beat of a step
   * - ``fetch_arvalid``
     - out
     - 1
     - ``clk``
     - 0
     - read request valid (AXI4 read address), gated low by ``rst_n`` at the
       pin
   * - ``fetch_arready``
     - in
     - 1
     - ``clk``
     -
     - read request ready
   * - ``fetch_araddr``
     - out
     - 36
     - ``clk``
     - not reset
     - byte address, always a multiple of 64
   * - ``fetch_arlen``
     - out
     - 8
     - ``clk``
     - not reset
     - beats minus one, at most 63
   * - ``fetch_arid``
     - out
     - 4
     - ``clk``
     - 0 after unit reset
     - the value of register ``FETCH_ID``, the same for every request
   * - ``test_mode``
     - in
     - 1
     - asynchronous, two-register synchroniser on ``clk``
     - not affected
     - test mode, static in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``clk``, sampled once a frame in test mode
     - not affected
     - scan enable, ignored outside test mode
   * - ``scan_in``
     - in
     - 8
     - ``shift_p3`` in shift
     - not affected
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``shift_top`` in shift
     - not affected
     - scan chain outputs, low while the internal scan enable is low
   * - ``scan_frame``
     - out
     - 1
     - ungated ``clk``
     - not affected
     - low outside test mode; in test mode inverted on the edge of the top
       group's pulse (phase 0), then held for the frame

Records
-------

The kind of a record is its field ``[63:60]``. Fields that a kind does not
use are written as 0 by the engine and ignored on input.

.. list-table::
   :header-rows: 1

   * - kind
     - code
     - fields
   * - padding
     - 0
     - none; ignored wherever it appears
   * - edge
     - 1
     - ``[12:0]`` source, ``[25:13]`` destination, ``[33:26]`` weight
   * - row pointer
     - 2
     - ``[12:0]`` vertex, ``[44:13]`` index of its first edge record, counted in records from
       ``EDGE_BASE``, ``[58:45]`` degree
   * - configuration header
     - 3
     - ``[7:0]`` opcode, ``[15:8]`` register, ``[47:16]`` value
   * - step end
     - 4
     - none
   * - result (out)
     - 5
     - ``[12:0]`` vertex, ``[28:13]`` value
   * - step summary (out)
     - 6
     - ``[13:0]`` results, ``[14]`` direction (1 for push), ``[15]`` queue overflow,
       ``[47:16]`` edge records applied, ``[59:48]`` step number

Edge records with a source value equal to the semiring's zero are dropped.
An edge is applied as ``y[dst] = y[dst] (+) (x[src] (x) weight)``.

A result beat holds up to eight result records and padding in its other
slots. Results of one partition leave in ascending vertex order, and the
interleaving of the four partitions and the slot a result takes are free. The
step summary is record 0 of a beat of its own, with padding in records 1 to 7,
and its fields are these:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - results
     - result records of the step (at most 8,192)
   * - direction
     - 1 for push, 0 for pull and streamed pull
   * - queue overflow
     - 1 when the step had more than 1,024 results
   * - edge records applied
     - edge records written to an accumulator in the step; dropped records are not counted
   * - step number
     - steps since reset, counting from 0 and modulo 4,096 (12 bits); a
       frontier load is not a step

Semirings
---------

Values are 16 bits. The accumulators hold every semiring's zero as 0.

.. list-table::
   :header-rows: 1

   * - ``SEMIRING``
     - semiring
     - zero
     - product ``x (x) w``
     - sum
   * - 0
     - min-plus
     - 0xFFFF (infinity)
     - ``x + w``, saturating at 0xFFFF
     - minimum; stored complemented, so the bank keeps the maximum
   * - 1
     - or-and
     - 0
     - 1 if ``x`` is not 0 and ``w`` is not 0, else 0
     - OR
   * - 2
     - plus-times
     - 0
     - ``x * w``, saturating at 0xFFFF
     - sum, saturating at 0xFFFF

Code 3 is reserved and behaves as plus-times.

A result is emitted for a destination whose sum is not the zero and, with
masking on, whose visited bit is clear. Masking sets the visited bit of every
emitted destination. Results carry the value in its plain form (min-plus
values complemented back).

Configuration packets
---------------------

A configuration header occupies record 0 of its beat, and the other seven
records of that beat are ignored. Load packets are followed by raw payload
beats, which are never decoded as records.

The controller drives ``edge_tlast`` high on the last beat of every packet
that it sends and low on every other beat, fetch data included. A header
without payload is a packet of one beat, a load ends with its last payload
beat, and a streamed step ends with the beat that carries its step end.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - beats
     - action
   * - 0x01
     - write register
     - 1
     - writes ``value`` to register ``register``; value bits above the
       register's width are ignored
   * - 0x02
     - load vector
     - 1 + 256
     - payload beat ``k`` holds ``x[32k+j]`` in bits ``[16j+15:16j]``
   * - 0x03
     - load frontier
     - 1 + ``ceil(n/32)``
     - ``value[13:0]`` = n vertices, in ascending order and distinct; entry
       ``j`` of a payload beat holds a vertex number in bits ``[16j+12:16j]``,
       and entries past the n-th are ignored. The engine takes one listed
       vertex a cycle, so a payload beat waits until the one before it has
       been used. After the last payload beat ``edge_tready`` stays low
       until the frontier swap that ends the load has finished (138 to 169
       cycles in simulation).
   * - 0x04
     - start step
     - 1
     - starts a step with the configuration in force
   * - 0x05
     - restart
     - 1
     - ends the discard state that follows a reset, when taken as a whole
       one-beat packet

A loaded vector entry whose vertex is not in the current frontier is stored as
the semiring's zero, so the stored vector is non-zero only on the frontier, and
push and pull steps give equal results. Each payload beat is masked with the
frontier and the zero of the ``SEMIRING`` in force when the beat is taken, so
``SEMIRING`` must be written and the frontier loaded before the vector. A
frontier loaded after the vector does not mask it again.

A frontier load replaces the current frontier (bitmap, queue and count) with
the listed vertices. A load of 0 vertices leaves an empty frontier, and a load
of more than 1,024 sets the queue overflow, as a step's results do. After reset
the current frontier is empty.

A restart ends the discard state only when it is taken as a whole one-beat
packet, with ``edge_tlast`` high on its beat and on the beat taken directly
before it. The first beat taken after a release never counts. Owed fetch data
carries ``edge_tlast`` low and the rest of an interrupted packet has it high
on its last beat only, so nothing that drains after a reset can end the
discard state or be applied. The controller therefore sends the restart
packet twice after the drain. With nothing drained the first only closes a
packet and the second ends the discard state. Where the last drained beat
had ``edge_tlast`` high, the first ends it and the second has no effect.

A header with an unknown opcode, and a register write to an unknown address,
are ignored. A restart packet outside the discard state has no effect. Between
steps a beat whose record 0 is not a configuration header is dropped.

The engine does not check that a frontier list is ascending and distinct. The
next bitmap is written one 64-vertex word at a time from a run of listed
vertices in that word, so a list out of order or with repeats leaves the
bitmap, the queue and the count disagreeing.

Registers
---------

The registers are written by packets on the edge stream, on ``clk``, and
cannot be read back. Every one returns to its reset value on a reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``SEMIRING``
     - 2
     - 0
     - semiring code
   * - 0x01
     - ``MASK``
     - 1
     - 0
     - output masking with the visited set
   * - 0x02
     - ``DIRECTION``
     - 2
     - 0
     - 0 automatic, 1 pull, 2 push, 3 streamed pull; push with an overflowed
       queue fetches only its first 1,024 vertices
   * - 0x03
     - ``THRESHOLD``
     - 14
     - 0
     - automatic choice takes push while the frontier count is at most this
       and at most 1,024, so with the reset value an empty frontier is pushed
   * - 0x04
     - ``EDGE_BASE``
     - 30
     - 0
     - beat address (byte address / 64) of the tile's edge array
   * - 0x05
     - ``EDGE_BEATS``
     - 24
     - 0
     - beats in the tile's edge array
   * - 0x06
     - ``ROWPTR_BASE``
     - 30
     - 0
     - beat address of the row-pointer array; vertex ``v`` is record ``v mod 8`` of beat ``v / 8``
   * - 0x07
     - ``FETCH_ID``
     - 4
     - 0
     - ``fetch_arid`` of every request
   * - 0x08
     - ``VISITED_CLEAR``
     - 0
     - none
     - a write clears every visited bit before the next step starts

Registers are written only between steps, because no configuration header is
decoded while a step runs (see Requests that meet). A write acts from the
next start packet. The direction of a step is chosen when its start packet
is applied, from ``DIRECTION``, ``THRESHOLD`` and the count of the current
frontier.

Steps
-----

A step runs configure, stream or fetch, barrier, sweep and frontier swap.

- Pull: the engine requests the whole edge array, ``EDGE_BEATS`` beats from
  ``EDGE_BASE``, in bursts of at most 64 beats that never cross a 4 KiB
  boundary, with at most 16 requests outstanding.
- Push: for each vertex of the current queue, the engine requests the beat that
  holds its row pointer, then the beats that hold its edge list. Of a row-pointer
  beat only the record of the requested vertex is used, and of an edge-list beat
  only edge records whose source is the requested vertex, so an edge list that
  shares a beat with another is applied once. The record at position ``v mod 8``
  is taken as the row pointer of ``v`` whatever its kind and vertex fields. An
  edge list is requested in bursts that stop at every 4 KiB boundary, and a
  vertex of degree 0 gets no edge request. The queue holds the previous step's
  results with each partition's in ascending order and the partitions
  interleaved freely, so the order of the push requests is free.
- Streamed pull: the engine issues no request and the controller streams the
  tile, ending it with a step-end record. Every edge record of the beat that
  carries the step end is applied, and no beat is taken after it until the
  swap has finished.
- In pull and push steps, every beat on the edge stream is a response, and the
  responses come in request order with ``arlen + 1`` beats each. The engine
  ends the stream phase itself, once every requested beat has arrived. Step-end
  records are ignored in those steps.
- The barrier waits until every accepted edge record has been written to its
  accumulator or dropped. ``edge_tready`` stays low from the end of the stream
  phase until the frontier swap has finished, so a waiting packet is applied
  only after the step's results are complete.
- The sweep emits the step's results, then the step summary beat with
  ``result_tlast``. The results also form the next frontier, which becomes
  current at the swap.

Reset
-----

``rst_n`` resets every functional register. The reset reaches the units
through a two-register synchroniser and a copy register in each unit, so
every unit takes its reset values on the third rising edge of ``clk`` after
the first one that samples the pin low, and all units leave reset on the
same edge. The pin itself gates ``edge_tready``, ``result_tvalid`` and
``fetch_arvalid`` low in every cycle in which ``rst_n`` is low, from the
first, so each is already low within its port budget at the first
edge that samples ``rst_n`` low. The three stay low until the reset has
reached the units, so a pulse of one cycle completes no handshake after
``rst_n`` has risen again. After the release the partitions clear their
accumulators and visited bits (128 cycles), and the ingress then holds
``edge_tready`` high and takes and discards every beat until a restart
packet ends this discard state. The controller sends the restart packets
only once all fetch data owed from before the reset, and any interrupted
packet, have drained (see Configuration packets).

At power-up the registers hold unknown values until the reset has reached
them, so ``rst_n`` must then stay low for at least eight ``clk`` cycles. A
later reset may be as short as one cycle, except after a scan test (see Test
mode).

A reset in mid-traffic abandons whatever is under way:

- A step stops where it is. Result beats already taken stay taken, and no
  summary beat follows for that step.
- An edge beat accepted before the reset, whose records are still in the
  gather, on the spine or in an update queue, is lost, and so is a
  configuration packet or load that was under way. The controller sends it
  again after the restart.
- Responses owed for requests issued before the reset still arrive and are
  taken and discarded with every other beat until the restart packet.
- Every register returns to its reset value, the visited bits are cleared,
  the current frontier is empty, the step number restarts at 0 and each
  partition's 16 result credits are home.

In the first cycle in which ``rst_n`` is low, a unit can still count a
handshake that the pin withheld, so ``result_tlast`` and ``fetch_arid`` can
change until the reset reaches the units. No transfer of a withheld
handshake completes at the ports.

Each port behaves as below, for a reset of any length. Edge 1 is the first
rising edge of ``clk`` that samples ``rst_n`` high, and S is the edge on
which a step's start packet is taken. S+5 and S+151 hold for every step
whose start packet finds no visited clear under way and no beat of an
earlier step waiting on the result port. After a visited clear the step
waits until the clear has finished (an empty pull's summary then came on
S+214 to S+216 in simulation). In test mode the synchroniser and the units move only on
their group's pulses. The edges are then counted in top group pulses in
capture frames, where the pulses are aligned, and the table does not apply
in shift frames, where the scan registers shift scan data.

.. list-table::
   :header-rows: 1

   * - port
     - while ``rst_n`` is low
     - first use after release
   * - ``edge_tready``
     - low from the first cycle; a beat on offer is not taken, and the
       controller may keep or withdraw it
     - high in the cycle that ends with edge 135, so the first beat is taken
       on edge 135, and high while beats are discarded. With nothing
       drained the restarts are taken on edges 135 and 136, and the next
       beat is decoded as a packet, at the earliest on edge 137.
   * - ``result_tvalid``
     - low from the first cycle, even while ``result_tready`` is low; the
       beat on offer is dropped
     - at the end of the first step's sweep. For a pull step with
       ``EDGE_BEATS`` of 0 the summary beat is first valid in the cycle that
       ends with edge S+151.
   * - ``result_tdata``, ``result_tlast``
     - ``result_tlast`` can change until the reset reaches the units and is 0
       from then. Neither has a meaning while ``result_tvalid`` is low.
     - with ``result_tvalid``
   * - ``fetch_arvalid``
     - low from the first cycle; a request on offer is withdrawn without a
       handshake
     - valid in the cycle that ends with edge S+5 of a pull or push step
       that has a request to make. The earliest is edge 144, with the
       restarts on edges 135 and 136, ``DIRECTION`` (pull) and
       ``EDGE_BEATS`` written on edges 137 and 138 and the start packet on
       139, because at their reset values an automatic step pushes the
       empty frontier and ``EDGE_BEATS`` is 0.
   * - ``fetch_araddr``, ``fetch_arlen``, ``fetch_arid``
     - ``fetch_arid`` can change until the reset reaches the units and is 0
       from then. None has a meaning while ``fetch_arvalid`` is low.
     - with ``fetch_arvalid``
   * - ``edge_tvalid``, ``result_tready``, ``fetch_arready``
     - ignored
     - may be driven at any time, and act from the cycles above
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``scan_frame``
     - not affected, because the registers on the ungated ``clk`` take no
       reset and ``scan_out`` stays low outside shift
     - not affected

Requests that meet
------------------

Where two requests meet on one address or resource, the engine gives the
outcome below. Where the table says the order is free, a testbench must
accept any order.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - records of one beat with one source word (``src[12:2]``)
     - one read of the source bank, whose word is returned to every lane
       that asked for it; a beat whose records need several words of one
       bank takes one cycle a word, and ``edge_tready`` can fall meanwhile
   * - two edge records of one beat with one destination
     - both are applied, and the accumulator holds the semiring sum of both;
       a partition takes at most two updates a cycle and its bank applies
       one a cycle, forwarding each write to the next update of the same
       word, so the two arrive in one cycle or several cycles apart; the
       order is free, because every sum (saturating ones included) is
       associative and commutative with zero as identity; both count in the
       summary's edge records applied
   * - two edge records of different beats of a step with one destination
     - as for one beat
   * - one edge record sent twice
     - applied twice, and counted twice in the summary's edge records applied
   * - two queued vertices whose row pointers share a beat, or whose edge
       lists share a beat, in a push step
     - each vertex has requests of its own, so the shared beat is fetched
       once for each; of a row-pointer beat only the requested vertex's
       record is read, and of an edge-list beat only edge records whose
       source is the requested vertex are applied
   * - a configuration packet behind a running step
     - ``edge_tready`` is low in the cycle after a start packet is taken and
       from the end of the stream phase until the frontier swap has
       finished, so a waiting packet is applied after the step's results,
       its summary beat and the swap, even while ``result_tready`` holds the
       sweep; the first beat taken after the swap is decoded as a packet.
       The summary enters the result beat registers before the swap, so it
       and at most one result beat before it can still be waiting for
       ``result_tready`` when the packet is taken, and both leave before
       any beat of a later step
   * - a packet sent during the stream phase of a pull or push step
     - taken as a fetch response: its edge records count as the response's
       records and its header is not applied; the controller must not send
       one. It sends the next packet after the last of the ``EDGE_BEATS``
       responses of a pull step, and after the summary beat of a push step,
       whose end only the engine knows
   * - a packet sent during the stream phase of a streamed step
     - its beat is decoded as records, so the header is not applied and any
       edge records in the beat are; a step-end record in the beat ends the
       stream
   * - a start packet after a ``VISITED_CLEAR`` write
     - the step waits until every partition has finished the clear, and its
       results are masked with the cleared bits
   * - a vector load before a frontier load
     - the vector keeps the mask of the frontier that was current when it was
       loaded
   * - one vertex as a source and as a destination of a step
     - its source value is the vector loaded before the start, and its result
       goes to the accumulators and the next frontier, which becomes current
       only at the swap, so a step never reads its own results
   * - push and pull on one vertex
     - a step runs in one direction, chosen when its start packet is
       applied, so push and pull never meet within a step; a frontier fetched
       by push or streamed by pull gives the same results, because the
       stored vector is zero off the frontier, and only the summary's
       direction bit differs
   * - more than 1,024 results in a step
     - the next bitmap and count hold every result. The next queue holds an
       ascending prefix of each partition's results, 1,024 in all, which
       need not be the first 1,024 result records of the stream, and the
       split among the partitions is free. The summary's queue overflow is
       set, automatic direction then picks pull, and a forced push fetches
       the first 1,024 queued vertices
   * - results of several partitions in one beat
     - each partition's results leave in ascending vertex order; the
       interleaving of partitions and the slot of a result are free, and the
       summary beat follows every result of its step
   * - a reset in mid-traffic
     - the step, packet and fetches under way are abandoned, and each port
       behaves as the table in Reset gives

Test mode
---------

``test_mode`` is static in functional operation. Counting the first rising
edge of ``clk`` that samples it high as edge 1, the phase is ``n mod 5`` in
the cycle that follows edge ``2+n``. Every group takes every ``clk`` edge up to
edge 2, and frame ``m`` (from 0) then gives these edges:

.. list-table::
   :header-rows: 1

   * - item
     - edges
   * - ``scan_frame``
     - ``m mod 2`` in the cycles that follow edges ``2+5m`` to ``6+5m``, so it
       inverts on edge ``2+5m`` for ``m`` of 1 or more
   * - top group pulse in shift
     - ``2+5m``, for ``m`` of 1 or more
   * - ``u_part<k>`` pulse in shift
     - ``3+k+5m``, for ``m`` of 1 or more
   * - capture pulses, all groups
     - ``2+5m`` and ``3+5m``
   * - ``scan_en`` sampled
     - ``6+5m``, with the pulse of ``u_part3``

When the sampled ``scan_en`` differs from the value held, the five edges that
follow (``7+5m`` to ``11+5m``) carry no pulse in any group.

``scan_frame`` is launched on the same ``clk`` edge as ``scan_out`` and holds
its value for five cycles, so the tester samples both the same way. It also
inverts at the start of a frame whose pulses are withheld.

When ``test_mode`` falls, counting the first rising edge of ``clk`` that
samples it low as edge 1, the groups keep the test-mode sequence up to
edge 2. The scan enable register and ``scan_frame`` clear on edge 3. While
that register still reads 1 outside test mode every root gate stays closed,
so after a shift edge 3 carries no pulse in any group, and every group takes
every edge from edge 4 on (from edge 3 when the register held 0). Leaving
test mode with ``scan_en`` high therefore shifts no group outside its slot,
and the groups never shift together. At power-up the register may start at
1, and the same rule holds every gate closed until it has cleared.

A scan shift leaves every register holding shifted data. In test mode a
reset acts only on an edge that carries a top group pulse, so after a scan
test ``rst_n`` must be low on at least one edge from the fourth that samples
``test_mode`` low. An earlier reset can be lost, and functional use then
starts from scan data. Until that reset the outputs, ``fetch_arvalid`` and
``result_tvalid`` among them, may take any value.

Partition ports
---------------

``spmv_partition`` owns destinations ``2048p`` to ``2048p+2047`` of copy
``u_part<p>``, and its ports carry the low 11 bits of a destination. Every
functional port is registered inside the partition, and again on the top side.
Vectors of two lanes hold lane 0 in the low bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - the partition's group clock, ``clk`` itself in functional mode
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     -
     - synchronous reset, active low, from the partition link's copy of the
       top's synchronised reset
   * - ``upd_valid``
     - in
     - 2
     - ``clk``
     -
     - an update on each lane
   * - ``upd_dst``
     - in
     - 22
     - ``clk``
     -
     - destination (11 bits a lane)
   * - ``upd_value``
     - in
     - 32
     - ``clk``
     -
     - source value (16 bits a lane)
   * - ``upd_weight``
     - in
     - 16
     - ``clk``
     -
     - edge weight (8 bits a lane)
   * - ``ctl_semiring``
     - in
     - 2
     - ``clk``
     -
     - semiring code, stable while updates or a sweep are in flight
   * - ``ctl_mask``
     - in
     - 1
     - ``clk``
     -
     - output masking
   * - ``ctl_visited_clear``
     - in
     - 1
     - ``clk``
     -
     - one-cycle pulse: clear every visited bit (64 cycles)
   * - ``ctl_sweep_start``
     - in
     - 1
     - ``clk``
     -
     - one-cycle pulse: sweep every accumulator word
   * - ``ctl_ready``
     - out
     - 1
     - ``clk``
     - 0
     - high once the clear after reset (128 cycles) and any visited clear
       have finished
   * - ``ctl_sweep_done``
     - out
     - 1
     - ``clk``
     - 0
     - one-cycle pulse after the sweep's last result has left ``res_``
   * - ``ctl_retired``
     - out
     - 3
     - ``clk``
     - 0
     - updates written to an accumulator in the previous cycle (0 to 4)
   * - ``res_valid``
     - out
     - 2
     - ``clk``
     - 0
     - a result on each lane
   * - ``res_vertex``
     - out
     - 22
     - ``clk``
     - not reset
     - destination of each result (11 bits a lane)
   * - ``res_value``
     - out
     - 32
     - ``clk``
     - not reset
     - plain result value (16 bits a lane)
   * - ``res_credit``
     - in
     - 2
     - ``clk``
     -
     - returned result credits, one a bit; the partition holds 16 after reset
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - the top's synchronised ``test_mode``
   * - ``scan_en``
     - in
     - 1
     - ungated ``clk`` at the top
     -
     - the top's scan enable register
   * - ``scan_in``
     - in
     - 8
     - group clock of ``u_part<p+1>``, or ``scan_in`` of the top for ``u_part3``
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``, through a lockup latch
     - not reset
     - scan chain outputs

The top keeps these rules at the partition ports, and an assertion in the
partition checks each of them in every bench run. The assertions arm once
the partition's ``rst_n`` has been low on two edges in a row and disarm at a
shift pulse, so after a scan test they hold again only from a reset of at
least two cycles.

- No update is in a bank's pipeline while the sweep reads that bank. The top
  starts a sweep only after its barrier count has reached zero.
- ``ctl_sweep_start`` never comes while a sweep runs, nor in the cycle of a
  ``ctl_visited_clear`` pulse.
- ``ctl_visited_clear`` never comes while the sweep issues or drains.
- ``res_credit`` never returns more than the 16 credits that the partition
  holds.
- An update queue never holds more than ``UPDATE_QUEUE_DEPTH`` entries. The
  top sends an update only when its copy of the queue's occupancy shows room.
