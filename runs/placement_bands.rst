Placement seeded by unit bands
==============================

The 12-tap placement (`placement_taps12.rst`) put the error unit north of the
lag array, where the specification's floorplan has it east, so the data flow
from the lag array into the error unit ran north. This run seeds global
placement with the west-to-east order and then lets every cell move freely.
Netlist of commit ab0a8da; ``flow/scripts/place.tcl`` and
``flow/settings.tcl`` as committed with this record.

.. image:: placement_bands.png
   :width: 480

Lag array orange, error unit magenta, solver blue, buffer cluster yellow.

Method
------

OpenROAD 26Q2 has no placement guide, and its placers treat every region as a
hard fence, whatever the region's type: group cells stay in, all other cells
stay out, and buffers made by timing-driven placement and repair join no
group. Fences were therefore used only for a seed. Each of the error unit and
the solver gets a full-height band west of the stores, as wide as its cell
area needs at 50% density, and the lag array takes the rest of the core east
of the buffer cluster. A short placement without timing stops at 70%
overflow, the regions are deleted (the script stops if any is left), and the
usual timing-driven placement continues from that seed. Repair and
legalization never see a region. The bands came out as::

   tpa: u_solver band 161.838 to 186.354 um for 1780.3 um2 of cells
   tpa: u_error_unit band 100.764 to 161.838 um for 4442.0 um2 of cells
   tpa: u_lag_array centre at x 69.4 um
   tpa: u_error_unit centre at x 137.5 um
   tpa: u_solver centre at x 170.4 um

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - clk WNS / TNS (ps), before
     - clk WNS / TNS (ps), after
     - axi_clk WNS (ps), after
     - Utilization, after
     - Time (s), after
   * - global placement
     - -209.8 / -3,423
     - -191.4 / -3,079
     - +398.4
     - 54.4%
     - 1,606
   * - repair
     - +0.8 / 0
     - +1.2 / 0
     - +398.4
     - 55.0%
     - 296
   * - detailed placement
     - -2.2 / -2.8
     - 0.0 / 0.0
     - +398.2
     - 55.0%
     - 44

The worst path is now inside the FMA (``u_solver/u_fma/a_q[23]`` to
``s1_addend[68]``, slack 0.0 ps) and the sequencer's pass select no longer
limits. No gcell is congested, SLVT is 0.6% of cells, and
``scripts/check_floorplan.tcl`` passes on the detailed database.

A second run that started the timing-driven placement at the seed's density
penalty gave sharper bands but worse timing (-225.5 ps after global placement,
axi_clk +362 ps) and was not kept.

Not checked
-----------

The solver wraps under the error unit in the south-east corner, and the lag
cells do not lie in order of lag. No clock tree, hold, fast corner or routing
was run on this placement.
