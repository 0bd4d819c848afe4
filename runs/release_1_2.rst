Release 1.2 build
=================

Release 1.2 is the design at d0ab006: the RTL of release 1.1, the clock tree
of 39fbbc4 (each clock gate's registers in strips of at most 24 with one
BUFx6f, no dummy loads) and the ECO of 618ef4f to d0ab006. It was built by
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build
folder and the locked limits beside it, then ``signoff run --release`` at both
levels. The build did not run in one piece: its ECO stage stopped three
times, and the clone was pulled to the commit that fixed each stop (`How it
was run`_).

Verdicts:

- The block ``tpa``: SIGNOFF FAIL with 25 checks passed, failed on routing
  (one M2 spacing violation between the net ``host_data[22]`` and SRAM
  ``u_buffer/u_bank3``) and clocks (the clock skew of the port registers,
  53.6 ps against at most 50 ps), and open on the mutants check (25 of 30),
  as in release 1.1. Under ``--release``: SIGNOFF FAIL with 26 passed (the record check among
  them, 16 of 16 figures), failed on mutants, routing and clocks.
- The top ``tpa_dual``: SIGNOFF OPEN with 27 checks passed, among them slack
  (setup +15.3 ps, hold +12.3 ps), DRC, LVS, routing and electrical (worst
  slew 252.5 ps), and open on its levels check alone. That check read the
  block's FAIL as open through the pending row ``tpa_dual:levels``, which was
  written when the block was open on its mutants check alone. It no longer
  holds for this block, and it was removed from signoff/pending after the
  build, so the top's levels check now fails with the block. Under
  ``--release``: SIGNOFF FAIL with 28 passed, the record check among them
  (15 of 15), failed on the levels check alone.
- ``make signoff`` fails on one step, the block's ``signoff``; every other
  step passed, among them the view comparison, flat timing, the scan flush
  and the four-state reset check (`Own checks`_).

How it was run
--------------

The clone was made at 618ef4f with an empty build folder. ``make signoff
SIGNOFF_FLAGS=--record`` ran in it four times, each run going on from the
stages that the last had stamped. Only the ECO stage ran more than once,
because only its script changed:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time (UTC)
     - What it did
   * - 1
     - 618ef4f
     - 00:49 to 02:19
     - the block from synthesis to its detailed route; the ECO's route
       stopped in its third pass (DRT-1231)
   * - 2
     - b90ae9b
     - 02:33 to 02:55
     - the ECO again, with the cells swapped to another threshold voltage
       left routed; stopped at the same pin
   * - 3
     - 1383a05
     - 02:55 to 03:21
     - the ECO again, with a free site beside each new cell; stopped at the
       same pin
   * - 4
     - d0ab006
     - 03:22 to 06:01
     - the ECO with its route in a session of its own and a second route
       after the stop, then every later step

Each ECO stop is described below. A first start at 52210c9 was stopped
after two minutes of synthesis, when the fix of the ECO's setup repair had
been committed, and its clone removed; no stage of it was kept.

The machine had fifteen cores and 47 GB, and ran the block's stages 1.4 to
2.2 times faster than the machine of release 1.1 (the detailed route 6.7
times, but release 1.1's ran beside other jobs). Beside the runs it ran a trial
of the clock tree stage on four threads (`Clock tree`_) during the block's
route, and ``.ci/run`` once during the placement.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage of the block
     - Seconds, this build
     - Seconds, release 1.1 (`release_1_1`_)
   * - synthesis (ORFS)
     - about 210
     - 457
   * - floorplan
     - 13
     - 25
   * - placement
     - 1,006
     - 1,407
   * - repair
     - 150
     - 274
   * - detailed placement
     - 23
     - 38
   * - clock tree
     - 581
     - 1,160
   * - global route
     - 708
     - 1,585
   * - detailed route (12 threads, 7 passes to 0)
     - 1,409
     - 9,407
   * - ECO, runs 1 to 3 (each stopped in its route)
     - about 13, 21 and 25 minutes
     - 5,800 (stopped by hand)
   * - ECO, run 4 (repair, two routes, extraction)
     - 2,635, of which the second route 1,033 in its iterations
     - 9,806, of which the route 8,752
   * - finish
     - 126
     - 211
   * - the block's GDS and finish in ``make signoff`` (run 4, from the ECO)
     - 2,812
     - n/a
   * - views (beside the block's signoff)
     - 1,335
     - 2,840
   * - the block's signoff (``--record``)
     - 1,493
     - 1,880

.. list-table::
   :header-rows: 1

   * - Step after the block's layout (run 4)
     - Seconds, this build
     - Seconds, release 1.1
   * - the top's layout, from synthesis to GDS (beside the block's signoff)
     - 2,323
     - about 6,700
   * - the top's signoff (``--record``)
     - 1,315
     - 2,224
   * - own checks of the block (SLVT share, outline, scan flush, four-state
       reset, clock at both corners), beside the block's signoff
     - 294
     - part of 2,529
   * - own checks after the top's signoff: clock at both corners, summed IR,
       flat timing, view comparison
     - 19, 1, 843 and 897
     - part of 2,529, of it flat timing 1,381 and the view comparison 695
   * - ``signoff run --release``, block (beside the top's layout and signoff)
     - 1,983
     - 2,661
   * - ``signoff run --release``, top
     - about 1,400 (beside the own checks)
     - 2,655

Run 4 of ``make signoff`` took 9,525 s (2 h 39 min) from the ECO to the view
comparison; the block's stages before it took about 1 h 15 min in run 1, so
the build's stages come to about 3 h 55 min on this machine when every one
runs once.

The ECO
-------

The ECO stage of 39fbbc4 stopped in its setup repair with RSZ-0074 on the
trial of this tree (`clock_tree_power`_). The cause was in the session: on a
routed database ``repair_timing`` builds a rebuffered net's tree from the
global router's routes, and a new session holds none until the router reads
the guides saved in the database. 618ef4f reads them (``grt::have_routes``)
before the repairs, as the detailed route stage does. With it the repair ran
to its end in every run::

   tpa: eco starts from 0 routing violations and 1 failing checks
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 51 instances: 0 up, 0 up match, 0 down, 51 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 274 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 251 hold buffers.

The setup repair found one endpoint under its 5 ps margin (+2.8 ps on the
extracted route) and swapped 51 cells to SLVT. Its own estimate of that
endpoint fell to -6.6 ps, because a net that a move touches is timed again
on its global route, which reads about 20 ps worse than the extraction
(`block_closure`_); the extraction after the ECO gave +2.6 ps. The database
holds 290 new hold buffers, ``hold17112`` to ``hold17402``, where the repair
reports 251; every one of the 290 was legalized as a new cell. The cause of
the difference was not found, and ``scripts/hold_buffers.tcl``, which checks
the two against each other, stops on it, so the hold buffers were not sorted
by class for this release.

The route of run 1 freed 747 nets and stopped in its third pass::

   iteration 0: 470 violations, 5 min 56 s
   iteration 1: 109 violations, 6 min 29 s
   [ERROR DRT-1231] Pin u_error_unit/g_bin\[5\].u_bin/g_stat\[1\].stat_q\[20\]$_SDFF_PP0_/SE
     does not have access point

The scan flop's SE pin has an M2 shape 1.02 um long; its preferred access
point lies at its east end, and its west end reaches 5 nm past a gcell line
(x = 148.770 um) on which the router's workers can have an edge. The router
stops when a worker holds a pin of a net that it reroutes but none of that
pin's access points, so most likely the worker west of that line holds the
pin's last 5 nm and the old wire that ends on it. The pin was unchanged and
its net was not freed; most likely the violations near two new hold buffers
in that worker drew the third pass into it. The detailed route stage had
run the same passes over the same pin without stopping. b90ae9b left the 51 swapped cells routed, since
the kit draws every threshold voltage of a cell alike (the LEF macros of the
L, SL and R libraries differ only in their implant layers, checked on all 212
cells), which freed 620 nets instead of 747; the route counted the same 470
and 109 violations and stopped at the same pin. 1383a05 kept a free site
beside each new cell; the route counted 455 and 95 and stopped at the same
pin. d0ab006 routes in a session of its own and, when the router stops so,
frees the named pin's net in the ECO's session and routes again, at most
three times. In run 4 the first route stopped at the same pin, the second,
with the SE net ``net12168`` (53 pins) freed as well, ran to its end
(`route_passes_r12 <route_passes_r12.txt>`_)::

   iteration   0    1   2   3   4 to 60
   violations  478  97  90  2   1

One violation was left, which none of the 41 later iterations cleared::

   violation type: Metal Spacing
     srcs: net:host_data\[22\] inst:u_buffer/u_bank3/u_macro
     bbox = (32.4950, 106.3260) - (32.5080, 106.3440) on Layer M2

``host_data[22]`` runs from ``u_buffer/_1723_``, south of bank 3, to a new
hold buffer ``u_axi/hold17123`` that the ECO placed 0.16 um west of the
bank's west side, and its wire ends 13 nm short of the bank's M2
obstruction. The route stage ran on, and signoff's routing check failed on
it. After the build, the ECO was given a second step: when its route ends
with violations, the nets that the report names are freed in the routed
block and routed again, at most twice. It has not run in a build. Its step on
this build's ``9_eco.odb`` (``flow/scripts/eco_route.tcl`` with
``host_data[22]`` freed, twelve threads, 06:15 to 06:36 UTC, after the
build) counted 65, 54 and 54 violations in its first passes and ended with
the same violation one row further south, at (32.495, 89.748) um: the net's
wire still runs along the bank's west side to the buffer beside it. So the
step does not clear this violation; moving the buffer off the SRAM's side
would.

The ECO's figures after its extraction, against release 1.1's::

   figure                       this build   release 1.1
   eco setup_slow_wns_ps        2.6          5.4
   eco hold_slow_wns_ps         12.2         n/a
   eco hold_fast_wns_ps         10.1         n/a
   eco axi_clk_wns_ps           362.7        329.0
   eco cells                    108516       109745
   eco cell_area_um2            12853.7      n/a

Clock tree
----------

``scripts/clock_report.tcl`` on the final database with signoff's
parasitics (own checks of run 4), against release 1.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - clk register skew at SS
     - 90.3 ps (296.9 to 387.2 ps, mean 329.6)
     - 84.5 ps (317.7 to 402.2 ps)
   * - clk register skew at FF
     - 56.8 ps (167.1 to 223.9 ps, mean 185.8)
     - 57.5 ps
   * - axi_clk register skew at SS / FF
     - 6.9 / 5.9 ps
     - n/a
   * - SRAM clock pins at SS
     - 317.2 to 369.7 ps
     - n/a
   * - port register skew at SS (signoff clocks)
     - 53.6 ps, FAIL (at most 50)
     - passed
   * - clock power (signoff, workload activity)
     - 4.799 mW
     - 7.058 mW
   * - clock buffers
     - 267 in the register tree, 328 BUFx6f strips, 92 delay and balance
       buffers, no dummy loads (687)
     - 267, 772 in the gated subtrees, 86, 592 dummy loads (1,717)

The strips halved the clock power but did not narrow the skew. The latest
registers sit on the free leaf ``clkbuf_leaf_2_clk_regs``, with seven
``u_capture/cap_wr_data`` registers and the clock pin of
``u_buffer/u_bank0`` (369.7 ps), which the tree builder hung on a branch
152 um away, and behind the clock gates that drive the most strips
(`clock_tree_power`_). The port registers include the chains' last scan
flops, and one of them, ``u_error_unit/g_bin[1].u_bin/g_stat[3].stat_q[8]``,
sits in such a gated group at 360.8 ps, against the port registers' mean of
307.2 ps, which fails signoff's port skew by 3.6 ps.

A trial on this build's placement, at four threads, cloned every ICGx1 that
drives more than two strips (35 clones) and took the skew at SS on the
placement's parasitics from 77.6 to 66.8 ps, and with the stray leaf hung by
hand on its nearest branch to 51.5 ps at SS and 46.7 ps at FF
(`clock_tree_power`_, section Clock gate clones). Neither is in the flow.

.. image:: clock_tree_release_1_2.png

The clock nets of the final database, drawn by
``flow/scripts/picture_clock.tcl``: green where the tree builder made the
net, yellow where the flow buffered the gates' registers. Release 1.1's tree
at its clock tree stage is `clock_tree_r11.png <clock_tree_r11.png>`_.

Power
-----

``scripts/power_breakdown.tcl`` on the block's sign-off
(`power_breakdown_r12 <power_breakdown_r12.txt>`_, release 1.1's in
`power_breakdown_r11 <power_breakdown_r11.txt>`_), in mW at TT with the
workload's activity:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
     - Change
   * - power
     - 56.348
     - 58.608
     - -3.9%
   * - cells (power less macro)
     - 23.398
     - 25.659
     - -8.8%
   * - internal / switching / leakage
     - 30.571 / 8.869 / 0.908
     - 32.333 / 9.359 / 0.915
     -
   * - clock / sequential / combinational
     - 4.799 / 7.194 / 11.406
     - 7.058 / 7.196 / 11.405
     -
   * - clock buffers
     - 4.503 (687 cells)
     - 6.897 (1,717 cells)
     - -34.7%
   * - clock gates
     - 0.296
     - 0.161
     -
   * - registers
     - 7.194
     - 7.196
     -
   * - hold buffers (CTS / global route / ECO)
     - 0.192 (3,916 / 404 / 290)
     - 0.187 (3,884 / 463 / 456)
     -
   * - repair buffers
     - 1.588
     - 1.589
     -
   * - logic
     - 9.626
     - 9.629
     -

The cells' power fell by 2.26 mW, 8.8%, all of it in the clock tree; the aim
was 10% (23.09 mW), missed by 0.31 mW. The clock gates drive the strip
buffers' inputs and their wires directly, so their own switching power rose
from 0.043 to 0.177 mW.

.. image:: block_release_1_2.png

The final block, drawn by ``flow/scripts/picture.tcl`` from
``build/flow/base/final.odb``.

The top's layout
----------------

Run 4 built the top from its synthesis on the block's views of this build,
from 04:31 to 05:10 UTC (2,323 s), beside the block's signoff and own
checks. Figures from the stages' own reports, with the global route's and
the finish stage's parasitics, not signoff's, against release 1.1's::

   figure                                 release 1.2   release 1.1
   global_route congested_gcells          36            36
   global_route repaired_congested_gcells 0             0
   global_route axi_nets                  111           111
   detail_route violations                0             0
   detail_route balance_buffers           5             1
   finish setup_slow_wns_ps               29.1          36.8
   finish hold_slow_wns_ps                39.4          43.2
   finish hold_fast_wns_ps                13.5          19.1
   finish cells                           4485          4531
   finish cell_area_um2                   593.3         596.9
   check_axi_routes: PASS, 111 nets cross u_channel1 on the reserved M7 tracks

Stage times of the top, in seconds: floorplan 5, placement 18, clock tree 37
and 45 for its repair, global route 93 and 135, detailed route with the slew
sizing, the balance and the reroute 2,011 (8 threads, the first route 1,323
of it), finish 75.

The view comparison
-------------------

This is the first build to write the hold views of a7be41b, build the top on
them and compare them with flat timing within ``make signoff``. Views minus
flat, in ps, median / worst / nets over 1 ps, a positive figure optimistic:

.. list-table::
   :header-rows: 1

   * - Corner, check, side
     - Release 1.2
     - Release 1.1
   * - SS setup, inputs
     - +0.0 / +0.2 / 0 of 191
     - +0.0 / +0.3 / 0
   * - SS setup, outputs
     - -22.9 / -20.3 / 0 of 146
     - -23.9 / -21.7 / 0
   * - SS hold, inputs
     - -1.4 / +0.0 / 0 of 187
     - -0.6 / +1.2 / 15
   * - SS hold, outputs
     - -19.3 / -16.2 / 0 of 146
     - -20.5 / -17.4 / 0
   * - FF setup, inputs
     - +0.0 / +0.2 / 0 of 191
     - +0.0 / +0.1 / 0
   * - FF setup, outputs
     - -13.0 / -11.6 / 0 of 146
     - -13.8 / -12.5 / 0
   * - FF hold, inputs
     - -0.9 / +0.0 / 0 of 187
     - -2.2 / +0.5 / 0
   * - FF hold, outputs
     - -11.3 / -9.9 / 0 of 146
     - -12.1 / -10.6 / 0

``VIEW ARCS PASS``: no net is optimistic by over 1 ps at either corner, so
the pending row ``view_arcs`` was closed.

Own checks
----------

Run 4 ran every own check after the two sign-off runs, each in its step of
``make signoff`` (build/signoff_times.txt):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (``scripts/slvt_share.tcl``)
     - PASS: 1,188 of 105,165 cells, 1.13% (limit 28%)
   * - outline (``scripts/outline_report.tcl``)
     - PASS: die 200.448 x 148.770 um, core aspect 1.354, 56.7% routed
   * - scan flush (``scripts/scan_flush.sh``)
     - PASS: 8 chains of the final netlist, 0 mismatches
   * - four-state reset check (``scripts/xcheck_reset.sh``)
     - PASS
   * - clock at both levels and corners (``scripts/clock_report.tcl``)
     - block register skew 90.3 ps at SS and 56.8 ps at FF (above); the
       top's pins: ``u_channel0`` 8.9 ps at SS and 6.9 ps at FF,
       ``u_channel1`` -0.0 and -3.6 ps (limit 25)
   * - summed IR drop (``scripts/ir_drop_sum.py``)
     - PASS: VDD 0.764% + 0.238% = 1.002%, VSS 0.659% + 1.850% = 2.509%
       (limit 3%)
   * - flat timing (``scripts/flat_timing.sh``)
     - PASS: func setup +2.6 / +251.6 ps and hold +12.2 / +11.7 ps at SS /
       FF; scan_shift setup +4,272.0 / +4,590.5 ps and hold +12.2 / +11.7 ps;
       0 unannotated nets and 0 unconstrained endpoints in every mode and
       corner
   * - view comparison (``scripts/view_arcs.sh``)
     - PASS at both corners: no net optimistic by over 1 ps (below)

The hand-off
------------

``make handoff`` (06:03 UTC, about 2 min) kept both sign-off runs of run 4,
since they had read the current files, and collected 24 files and the
manifest into build/handoff. Its manifest names d0ab006 with one changed
file, runs/signoff.csv as ``--record`` had renewed it, the block's verdict
FAIL and the top's OPEN, and the summed IR drop within its limit on both
rails.

Not run
-------

- The hold buffers of the ECO were not sorted by class (above).
- The ECO's second route step on the routed block has not run in a build;
  run alone on this build's ECO database it did not clear the violation.
- So whether any of the ECO's hold buffers sits on a register-to-register
  path whose need came from skew was not measured.
- The power has no split by phase of the workload, since signoff's activity
  is one average over it.

.. _release_1_1: release_1_1.rst
.. _clock_tree_power: clock_tree_power.rst
.. _block_closure: block_closure.rst
