Placement at 12 taps
====================

``make -C flow detail`` on the 12-tap netlist of commit ab0a8da (98,250 cells
after synthesis), with the flow scripts of commit 7a2e0dd. Timing is at SS
with OCV, uncertainty, scan flops and clock gates in, ideal clocks and
placement parasitics.

.. image:: placement_taps12.png
   :width: 480

Cells are coloured by unit: the lag array (orange) below the error unit
(magenta), the solver (blue) beside the stores at the east edge, and the
buffer cluster (yellow) in the channel between the bank columns.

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
     - -161.1 / -94,381
     - +602.8
     - 101,595
     - 54.9%
     - 0%
     - 36
   * - global placement, chains stitched
     - -209.8 / -3,423
     - +378.2
     - 101,761
     - 54.9%
     - 0%
     - 1,710
   * - repair
     - +0.8 / 0
     - +378.2
     - 102,364
     - 55.5%
     - 0.7%
     - 363
   * - detailed placement
     - -2.2 / -2.8
     - +377.2
     - 102,364
     - 55.5%
     - 0.7%
     - 48

The core is 196.992 x 145.530 um (die 200.448 x 148.770 um, aspect 1.354)
with 52.7% utilization of the synthesized cells. A trial global route found no
congested gcell. ``scripts/check_floorplan.tcl`` passes on the detailed
database: channel 14.060 um, corridor 10.368 um, 194 ports on their edges,
1,044 reserved M7 tracks, seven clk chains of 1,046 flops and one axi_clk
chain of 79.

Worst path after detailed placement::

   Startpoint: u_sequencer/pass_sel$_SDFFE_PP0P_
   Endpoint: u_lag_array/g_cell[5].u_cell/u_early_multiplier/low_q[13]$_DFF_P_
     16   10.8   37.8   50.6  322.1 v u_lag_array/g_cell[5].u_cell/place11230/Y (BUFx3_ASAP7_75t_L)
                             948.0   data arrival time
                              -2.2   slack (VIOLATED)

Diagnosis
---------

The clk target (WNS no worse than -50 ps) is met with 47.8 ps to spare and
axi_clk is met. The two worst paths are the same kinds as at 16 taps. The
sequencer's pass select reaches every lag cell's multiplier through three
buffer levels (322 ps before the first gate), and the FMA's stage-1 mantissa
product with its carry-propagate add is at -0.6 ps. A local copy of the pass
select in each lag cell, and a carry-save stage-1 product in the FMA, would
give the clock tree some margin; neither change is made yet.

The picture also shows that placement put the error unit north of the lag
array, where the specification's floorplan has it east. No region constrains
the units, so the data flow from the lag array into the error unit runs north
and not east. This is an open floorplan item for the first full pass.

Not checked
-----------

No clock tree, hold, fast corner, routing or IR drop. Global placement takes
29 minutes, most of it in the timing-driven resizing passes.
