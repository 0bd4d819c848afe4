Top on the rebuilt block, clock pins balanced on the route
==========================================================

``make -C flow/tpa_dual layout`` took the top from its floorplan to GDS on the
views of the rebuilt block (`block_single_route`_), with the reworked clock
trees and channel pins of `top_clock_rework`_. The router ran on eight threads.
The first run used the flow of fea8743. Its detailed-route stage was run again
from the same global route with the flow of 363b096, which frees the wires of
the nets that the routed balance cuts, and the figures below are from that
run.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Figures
   * - Clock trees
     - 65 s
     - block insertion delay from the slow view 320.8 ps (clk) and 312.3 ps
       (axi_clk); 22 delay buffers; setup +0.9 ps, hold +36.7 ps (SS) and
       +12.1 ps (FF)
   * - Global route
     - 326 s
     - 35 congested gcells at the instances' sample ports in the first route,
       none after repair; setup +8.5 ps, hold +36.8 ps (SS) and +10.0 ps (FF)
   * - Detailed route
     - 24.6 min
     - 1,571, 127, 63, 14, 3 and 0 violations after iterations 0 to 5
       (15 minutes, 8.4 GB), then the balance on the extracted route and a
       second route, 0 violations
   * - Finish (OpenRCX)
     - 70 s
     - setup +17.2 ps, hold +20.8 ps (SS) and 0.0 ps (FF), 4,213 cells

The balance on the extracted route found the pins of ``u_channel1`` 42.5 ps
apart and the top's ``clk`` registers 37 ps early::

   tpa_dual: a delay buffer adds 26.6 ps
   tpa_dual: routed u_channel0 clk 153.6 ps, axi_clk 160.2 ps
   tpa_dual: routed u_channel1 clk 107.7 ps, axi_clk 150.2 ps
   tpa_dual: routed clk register mean 440.0 ps, wanted 477.1 ps
   tpa_dual: routed axi_clk register mean 477.3 ps, wanted 468.5 ps
   tpa_dual: 2 delay buffers ahead of u_channel1_clk_driver
   tpa_dual: 1 delay buffers ahead of clk_register_driver

``scripts/clock_report.tcl`` on the final database with signoff's parasitics
(``make clock-top-slow clock-top-fast``) then gives:

.. list-table::
   :header-rows: 1

   * - Pin skew, clk to axi_clk (ps)
     - SS
     - FF
   * - ``u_channel0``
     - 9.4
     - 6.9
   * - ``u_channel1``
     - -7.7
     - -2.1

against 59.2 ps at ``u_channel1`` on the route of trial exp1 before the stage
balanced on the route. The top's ``clk`` registers arrive at 472.3 to 508.9 ps
at SS and its ``axi_clk`` registers at 443.8 to 566.2 ps.

Two open nets
-------------

Both runs left the nets from the second delay buffer to ``u_channel1``'s pin
driver and from the third to ``clk``'s register driver without a wire or a
guide. signoff reported them as opens and as nets without parasitics::

   fail opens: 2 of 4577 signal nets open: clock_delay_route_2_out (clock_delay_route_2/Y
     on M1 at 109.655 3.816 um does not reach u_channel1_clk_driver/A), clock_delay_route_3_out
     (clock_delay_route_3/Y on M1 at 110.519 3.204 um does not reach clk_register_driver/A)

The stage put the buffers in before it started the incremental global route.
The global router reroutes only the nets that change after it starts, so the
new nets got no guide, and the detailed router left them out. Freeing the old
wires in the second run changed nothing there. The flow now starts the
incremental route before the buffers go in (trial below).

Flat timing
-----------

``scripts/flat_timing.sh`` read both levels' netlists and parasitics as
signoff wrote them in its runs on the block and on this top (SS and FF SPEFs
of each level, the block's read once for each instance)::

   mode corner check WNS(ps) TNS(ps)
   func SS setup 9.7 0.0
   func SS hold -22.4 -84.8
   func FF setup 281.9 0.0
   func FF hold -29.7 -2301.8
   scan_shift SS setup 4200.0 0.0
   scan_shift SS hold -38.6 -153.6
   scan_shift FF setup 4519.6 0.0
   scan_shift FF hold -28.2 -2174.5
   FLAT TIMING FAIL: 4 of 4 sessions

Setup is met. Hold misses in two groups:

- From ``u_channel1``'s ``s_axi_rdata`` registers into the top's AXI slices
  at FF (-22.9 ps on ``s_axi_rdata[16]``). The top's sign-off times the same
  paths on the block's Liberty view and passes them.
- Between ``clk`` and ``axi_clk`` registers inside an instance, such as
  ``u_channel0/u_sequencer/done_evt`` to ``u_axi/status_done`` (-22.4 ps at
  SS). The block alone passes them with its inter-clock uncertainty of 33 ps
  for hold, and the flat path sees the ``axi_clk`` leaf 121 ps after the
  ``clk`` leaf.

Each session also fails its own count of drivers without full parasitics:
373 in the top and 807 in each instance. Of the 1,532 drivers listed, 1,205
are the tree builder's dummy loads (``clkload*``), whose outputs drive no net,
2 are the open nets above, and most of the rest drive nets that cross an
instance's edge, where each level's SPEF covers its own side only. Each
session took 2 to 2.5 minutes and 2.7 GB.

Sign-off
--------

``signoff run signoff/tpa_dual.toml --record -j 14`` on this database is
listed in `runs.rst`_ with its failing items, and each has a row in
signoff/pending.

.. _block_single_route: block_single_route.rst
.. _top_clock_rework: top_clock_rework.rst
.. _runs.rst: runs.rst

Trial with the fix and the block's power stacks
-----------------------------------------------

A trial (``VARIANT=grid``, router on four threads, so not the committed
result) took the top from its floorplan with two changes: the incremental
global route started before the balance's buffers, and the top's own rails
joined to M5 by the block's single-cut stacks on the M3 track grid. A run of
``signoff`` on it (``--only parasitics,routing,lvs,drc,slack,clocks``) found
every net with parasitics, no routing violation or open, and a clean LVS
trace, the short beside the clk port gone too, so the first change mends the
two open nets::

   FAIL  parasitics   3 of 4 items passed, 52 s
           fail pending/*: nothing fails under the pending row tpa_dual:parasitics: remove the row
   FAIL  routing      6 of 7 items passed, 537 s
           fail pending/*: nothing fails under the pending row tpa_dual:routing: remove the row
   FAIL  lvs          7 of 8 items passed, 735 s
           fail pending/*: nothing fails under the pending row tpa_dual:lvs: remove the row

The second change took the DRC markers in the sampled windows from 16,105 to
2,444, and M4.W.3 from 14,973 to 2,261. Those left lie inside ``u_channel0``
near its east edge, round (208.8, 94) um, beside the stores' M4 supply pins
where the block's SRAM grid lands on them. Their cause there has not been
traced, and the block's own run sampled none of them.

The second change also altered the global route. ``u_channel1``'s ``clk`` pin then
arrived at 321.0 ps at SS against 107.7 ps on the committed grid, and the
balance on the route added eight delay buffers. Hold at FF ended at -33.3 ps
(OpenRCX) and signoff's hold at SS at -32.5 ps, 22 endpoints. The cause of the
late pin has not been traced, so the top keeps its strap-wide stacks and the
DRC markers at their M4 pads (tpa_dual:drc).

The routed top, both instances in the same orientation, with the AXI bus of
``u_channel0`` running north over ``u_channel1`` on the reserved M7 tracks:

.. image:: top_final.png
