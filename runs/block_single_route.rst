Block routed once, with single-cut power stacks
===============================================

The block was rebuilt from synthesis with the flow of commit a42ffa5 on the
RTL of ab0a8da, on a new machine with an empty build folder. Two changes set
this run apart from `block_route`_ and `block_eco`_:

- The rails' M2 to M5 via stacks are one cut wide and stand on an M3 track.
  The old stacks were as wide as the M5 strap (0.12 um) and sat 15 nm and
  3 nm off the track grid, so each blocked up to six M3 tracks at every rail,
  about 42,600 times. The router's M3 spacing misses to those pads (about 900
  of the 5,222 left by the second ECO pass) never cleared. The M5 straps now
  stand 0.096 um apart at an offset of 0.297 um, which puts both stack centres
  on M3 tracks (x = 9 nm + 36 nm k).
- Tie cells and port buffers go in at the repair stage, before routing, so the
  block is routed once. The ECO stage repairs timing on the extracted route
  and routes the changed nets in its own session.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Figures
   * - Synthesis
     - 6 min
     - 101,595 cells at the floorplan, 52.7% utilization
   * - Placement
     - 23 min
     - clk WNS -191.4 ps before repair
   * - Repair
     - 3.8 min
     - 905 tie cells, 80 port buffers, clk WNS +1.2 ps
   * - Detailed placement
     - 0.6 min
     - clk WNS +0.7 ps, 0 congested gcells, 54.8%
   * - Clock trees
     - 13 min
     - setup -1.9 ps, hold +12.6 ps (SS) and +0.2 ps (FF), 106,961 cells
   * - Global route
     - 17 min
     - 0 congested gcells; setup -50.2 ps before repair, -10.0 ps (TNS
       -81.4 ps) after; hold +20.4 ps (SS) and +9.3 ps (FF); 57.0%
   * - Detailed route, two passes, twelve threads
     - 46 min
     - 26,781 violations after iteration 0 (18.4 min), 3,396 after
       iteration 1; peak 32.8 GB

The clock report on the tree (placement parasitics, SS)::

   clock_report: slow clk registers 7325 pins, insertion min 325.0 mean 367.5 max 428.2 ps, skew 103.3 ps
   clock_report: slow axi_clk registers 82 pins, insertion min 369.3 mean 371.7 max 373.2 ps, skew 4.0 ps
   clock_report: slow clk SRAMs 6 pins, insertion min 371.0 mean 383.3 max 403.9 ps, skew 32.9 ps

Router violations
-----------------

.. list-table::
   :header-rows: 1

   * - After iteration 1
     - `block_route`_ (old grid)
     - This run
   * - All
     - 4,575
     - 3,396
   * - Iteration 0 time
     - 55 min (eight threads)
     - 18.4 min (twelve threads)

This run's 3,396 by type and layer (reports/detail_route_drc.rpt)::

   1407 Lef58EolKeepOut M2        148 Recheck M3
    297 Lef58SpacingEndOfLine M2  123 Lef58EolKeepOut M3
    274 Lef58EolKeepOut M4         80 Short M4
    239 Recheck M2                 78 Lef58CutSpacingTable V3
    174 Metal M4                   76 Metal M2
    149 Short M2                   72 Lef58SpacingEndOfLine M4

M3 spacing misses fell to 47. The M2 end-of-line keep-out misses stay the
largest class, at about the count of the old route. M4 now holds 174 spacing
misses, 118 of them to VDD or VSS. The stacks' M4 pads (84 x 24 nm) sit on
the rails, 6 nm off the M4 track grid, which the row height of 270 nm does not
let the flow avoid.

ECO on the extracted route
--------------------------

The extraction of the routed block gave setup +9.7 ps at SS, hold +15.6 ps at
SS and -2.9 ps at FF (3 endpoints, TNS -6.5 ps)::

   tpa: eco starts from 3396 routing violations and 1 failing checks
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 242 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 165 hold buffers.
   tpa: eco changed 274 cells on 586 nets

The router in the ECO's session did not take only the changed nets. It ran
track assignment over every net and passed over the whole block again, as a
new session does. Its two passes ended with 4,213 and 4,000 violations, more
than the 3,396 that the ECO started from. The stage took 45 minutes. On its
own extraction the repaired block has:

.. list-table::
   :header-rows: 1

   * - Figure
     - Detailed route
     - ECO
   * - Setup at SS (ps)
     - +9.7
     - +9.7
   * - Hold at SS (ps)
     - +15.6
     - +15.6
   * - Hold at FF (ps)
     - -2.9 (TNS -6.5)
     - +9.6
   * - Router violations
     - 3,396
     - 4,000
   * - Cells
     - 107,095
     - 107,369 (57.1%)

Finishing, the GDS and the views took 9 minutes. The LEF check found no
shape near a reserved M7 track::

   tpa: 4001020 wire and via shapes checked, 0 near a reserved track, 10 patches on M7 not checked

What this run leaves open
-------------------------

- The route is not clean. Two passes of a whole-block route leave about 3,400
  to 4,000 violations, most of them M2 end-of-line keep-outs, and a third pass
  gained little in the earlier runs. The ECO's reroute made the count worse.
  A route to the end has not been tried on this grid.
- The M4 pads of the power stacks stand off the M4 track grid.

The routed block after the ECO, with the four bank SRAMs on the west edge,
the two stores on the east edge and the units between them:

.. image:: block_route.png
