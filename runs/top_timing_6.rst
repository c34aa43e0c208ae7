Frontier bitmap write stage
===========================

Runs: ``make synth-engine`` on commit 5a3442a and on the commit that adds
this record, each netlist timed in a scratch OpenSTA session at the slow
corner with ideal clocks and no wires, under the flow SDC, with the macros'
Liberty and the partition's slow timing view. The session is not kept. The
function checks are ``make bench`` and the CI's function run (``signoff run
signoff/spmv_engine.toml --only lock,design,bench,mutants,coverage -j 4``) on
the new commit.

Cause. After the top's clock tree the worst setup path ran from
``u_frontier/offer_read`` through the offer queue heads, the take decision
and the word select into the address of ``u_frontier/g_store[1].u_bitmap``
(runs/top_tree_2.rst, runs/top_tree_3.rst). The macro is clocked about 50 ps
ahead of the registers and has 50 ps of setup, so the whole take decision had
to reach its pins early. At synthesis the same logic reached the macro pins
in 14 cells:

.. code-block:: text

   Startpoint: u_frontier/offer_read[1][0]$_SDFF_PN0_
   Endpoint: u_frontier/g_store[0].u_bitmap/u_macro
     2   88.2  794.8 v u_frontier/_07975_/Y (AO21x1_ASAP7_75t_R)
         0.0  794.8 v u_frontier/g_store[0].u_bitmap/u_macro/wd_in[26] (fakeram7_128x64)
              125.2   slack (MET)

Fix. The frontier registers the bitmap write (enable, address, data and the
reset clear of both copies) in a stage, and the macros' write-side pins come
from the stage through the copy select alone. The take logic now ends at a
register:

.. code-block:: text

   Startpoint: u_frontier/offer_read[1][1]$_SDFF_PN0_
   Endpoint: u_frontier/stage_address[2]$_DFF_P_
         0.0  783.6 v u_frontier/stage_address[2]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)
        -9.2  960.8   library setup time
              177.2   slack (MET)

   Startpoint: u_frontier/stage_both$_DFF_P_
   Endpoint: u_frontier/g_store[1].u_bitmap/u_macro
         0.0  225.9 v u_frontier/g_store[1].u_bitmap/u_macro/addr_in[5] (fakeram7_128x64)
              694.1   slack (MET)

A write lands one cycle after it is chosen. The last word of a step lands in
the flush's fifth cycle, two cycles before the swap makes its copy current, so
the flush, the swap and the reset clear keep their cycle counts (doc/spec.rst,
"Bitmap writes and the swap"). Two assertions check that no write is chosen
in the cycle that accepts a swap and that no read comes while the stage holds
the reset clear. Each fired in the bench on a scratch copy with the design
broken for it (a write forced in every collect cycle, and the clear flag held
at 1).

.. list-table::
   :header-rows: 1

   * - figure
     - 5a3442a
     - with the stage
   * - worst arrival at a bitmap macro pin from the write side
     - 794.8 ps (``wd_in``, 14 cells)
     - 225.9 ps (``addr_in``, 4 cells)
   * - worst arrival at a bitmap macro's address
     - 787.0 ps
     - 518.4 ps (the read address)
   * - worst path into the stage
     -
     - 783.6 ps, slack 177.2 ps
   * - cells, logic cells, flops
     - 53,774, 48,256, 9,861
     - 53,855, 48,358, 9,934
   * - cell area
     - 6,817.5 um2
     - 6,838.8 um2
   * - bench cycles, workload
     - 35,674, 5,148 edges per kilocycle
     - 35,674, 5,148 edges per kilocycle

The function run on the new commit:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 662 s
     all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
     control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
     lines: 99.869 % (at least 90), 1520 of 1522 covered
     branches: 99.652 % (at least 90), 572 of 574 covered

The new stage drew one mutant (``stage_write`` stuck at 0 at a macro's
enable), which ``test=test_mode`` catches. The six survivors lie in the
distributor, step_control and the memory wrappers, none in the frontier.

Not checked here: placement, the clock tree and routing of the top with the
stage, so the path's slack in layout is not measured. The worst path into the
bitmap macros at synthesis is now the read enable, from the ingress's mode
register through the frontier's load take back into the ingress (767.7 ps at
``ce_in``, slack 152.3 ps), which the stage does not touch. The queue's write
port is not staged.
