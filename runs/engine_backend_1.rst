Top back end, first pass
========================

Run: ``make backend-engine`` stage by stage on the top's synthesised netlist
with the partition's final views (runs/partition_route_1.rst), eight threads.

Scan and placement
------------------

The first placement stopped in the flow's constraint check with 88
unconstrained scan inputs. All of them followed ``u_egress/offered``
registers, whose five clock gates had an enable that ABC had reduced to a
constant 1. OpenSTA passes no clock edge through a gate whose enable is held
high, so those registers launched nothing. Synthesis now bypasses such gates
and feeds their registers from the gate's clock (155 gates left of 160).

The top-level scan shift simulation of that first placement then stalled in
every run: ``frame_withheld`` and ``scan_frame`` in ``clock_control`` had been
swapped to scan flops and stitched into chain 6, although they run on the
ungated clock during shift. Both now stay out of the chains, with the other
six unscanned registers, and each ``scan_out`` goes through an AND gate with
the internal scan enable, so that it is low outside shift. The second pass:

.. code-block:: text

   SCAN swapped 9112 flops, kept 8 unscanned, test enable on 150 clock gates
   chain 0 in u_part0/scan_out[0] out scan_out[0] flops 1139 inverted 1 lockup scan_lockup_0
   (all eight chains 1,139 flops at the top, 3,235 to 3,240 with the partitions)

Global placement diverged near its end and fell back to its best snapshot
(overflow 0.19), as the early placement had. Detailed placement moved cells
0.3 um on average and 124.5 um at most.

.. code-block:: text

   GPL-0019 Utilization: 48.691 %
   worst slack max -276.6      (ideal clocks, flow SDC)
   tns max -83119.1

The worst paths are the eight lockup latches to ``scan_out``, which the
flow's SDC times at the core clock (the latch opens half a period in, and
the ports sit on the bottom edge). Inside the design, the distributor's
arbitration into its lane buffers misses by up to 126 ps on 1,304 endpoints:
26 levels of mostly RVT logic that had +23 ps at synthesis without wires.
