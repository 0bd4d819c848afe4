Trial placement at 16 taps
==========================

The first pass of the flow (``make -C flow detail``) ran on the 16-tap netlist
of 112,241 cells, before TAPS was set to 12, to find the long paths while the
RTL is still cheap to change. Timing is at SS with OCV, uncertainty, scan flops
and clock gates in, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk WNS / TNS (ps)
     - axi_clk WNS (ps)
     - Cells
     - Utilization
     - SLVT
     - Time (s)
   * - floorplan
     - -284.8 / -309,466
     - +630.1
     - 115,870
     - 55.0%
     - 0%
     - 29
   * - global placement, chains stitched
     - -193.1 / -3,771
     - +457.9
     - 115,829
     - 54.9%
     - 0%
     - 2,146
   * - repair
     - 0.0 / 0
     - +457.9
     - 116,511
     - 55.5%
     - 0.6%
     - 336
   * - detailed placement
     - -4.6 / -5.2
     - +455.3
     - 116,511
     - 55.5%
     - 0.6%
     - 48

The core was 207.36 x 153.09 um (aspect 1.354) and a trial global route found
no congested gcell.

Worst path after detailed placement::

   Startpoint: u_solver/u_fma/s1_sub$_DFF_P_
   Endpoint: u_solver/u_fma/s2_sum[65]$_DFF_P_
    45   42.5  112.9   73.3  205.4 ^ u_solver/u_fma/place15151/Y (BUFx5_ASAP7_75t_L)
                             945.0   data arrival time
                              -4.6   slack (VIOLATED)

Diagnosis
---------

The FMA's subtract flag fans out through three buffers into a 25-level carry
chain. The second path, the mantissa product with its carry-propagate add in
one stage (about 28 levels), was the worst at global placement (-193 ps) and
closed to -0.6 ps only by sizing and SLVT swaps. The third is the lag cell's
accumulate stage, driven by the pass select flop that reaches every cell. The
placed figure is within the -50 ps target on clk and met on axi_clk, but
without margin for the clock tree's skew.

Fix that followed
-----------------

TAPS was set to 12 and the flow rerun on that netlist (see the runs table).
Keeping the FMA's stage-1 product in carry-save form, and a local copy of the
pass select in each lag cell, are the RTL changes these paths call for. They
are not made yet.

Not checked
-----------

No clock tree, hold, fast corner or routing in this run. Global placement took
36 minutes because timing-driven placement resizes in two passes.
