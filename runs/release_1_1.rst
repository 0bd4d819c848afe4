Release 1.1 build
=================

Release 1.1 is built by one ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone with an empty build folder and the locked limits beside it
(``signoff lock``: ``LOCK PASS``, 0 of 2 locked files missing or changed),
followed by ``signoff run --release`` at both levels and ``make handoff``.
This record holds the part of that build that has run.

How it was run
--------------

The clone was made at 65007e6 with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record`` was run in it three times, each time
going on from the stages that the last had stamped. No stage was run twice,
and each was run from the files of the commit named here for it:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time (UTC)
     - Stages
   * - 1
     - 65007e6
     - 02:10 to 07:47
     - the block from synthesis to its detailed route; stopped in the ECO
       stage's route, which was therefore run again in full
   * - 2
     - 057a26e
     - 08:05 to 11:39
     - the block's ECO, finish, GDS and views; stopped as the top's layout
       began, and the top's build folder removed
   * - 3
     - 78313a2
     - 11:39 to 13:30 and on
     - the top from its synthesis to GDS; then the block's signoff step,
       stopped before it ended

So the build was not one run in one piece, as the release asks: the clone was
pulled between the runs. The stamps of the block's stages hold the checksums
of every input, and no input of the block's layout stages changed between
65007e6 and 78313a2: 7cf5098 changes only the scripts of the Liberty views
(``flow/scripts/clock_pin_load.tcl``, ``write_liberty.tcl``,
``derate_liberty.py``, ``flow/views.mk``), which run 2 ran from the start,
and 7d8de5f only the top's ``global_route.tcl``, which run 3 ran from the
start. The second run was stopped at the top because a trial of the top's
flow of 057a26e, on views from the block's global-route database, stopped at
its global route's overflow check on one net of the scan-enable tree
(`top_axi_reserved`_); 7d8de5f raised the stage's overflow rounds to 30 and
was pulled before the top was built.

Beside the runs, on this machine's fifteen cores, ran single-thread sessions
of the view scripts and one ``.ci/run`` at ``nice -n 15`` during the block's
detailed route (run 1), the top's trial to its global route during the ECO
(run 2, two threads, and four threads for ten minutes of its detailed route),
and ``signoff run signoff/tpa.toml --release`` beside the top's layout (run
3). The machine ran every stage 1.3 to 3.0 times slower than the machine of
release 1.0 (table below).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage of the block
     - Seconds, this build
     - Seconds, release 1.0 (`clean_signoff`_)
   * - synthesis (ORFS)
     - 457
     - about 250
   * - floorplan
     - 25
     - 15
   * - placement
     - 1,407
     - 1,077
   * - repair
     - 274
     - 166
   * - detailed placement
     - 38
     - 23
   * - clock tree
     - 1,160
     - 646
   * - global route
     - 1,585
     - 855
   * - detailed route (12 threads, 7 passes to 0)
     - 9,407
     - 3,597
   * - ECO (run 1, stopped in the third pass of its route)
     - 5,800
     - n/a
   * - ECO (run 2, repair and 22 route passes to 0)
     - 9,806
     - 3,320
   * - finish
     - 211
     - 144
   * - GDS and views (LEF, SPEF, setup and hold views at SS, FF and TT with
       the clock pin load, stand-alone SDCs with their checks)
     - 2,840 (10:52 to 11:39); LEF 104, SPEF 72, each corner's tables about
       520 and its clock pin load about 135
     - the stream, then 42, 33 and 67, 64, 62 (one view a corner, no clock pin
       load, SDCs copied)

Figures against release 1.0
---------------------------

Every line of the block's ``figures.txt`` from the floorplan to the global
route, 82 figures with the runtimes left out, is equal to that of the
development build of 3d3969b, whose block stages have the same inputs, and
the router and the route's timing came out as in `block_closure`_, the route
of release 1.0::

   pass        0       1      2      3   4   5   6
   violations  22,369  2,029  1,030  33  3   3   0

   detail_route setup_slow_wns_ps 5.4
   detail_route hold_slow_wns_ps -1.1
   detail_route hold_fast_wns_ps -5.8

The ECO stage started from the same state and made the same repair as in
`block_closure`_::

   tpa: eco starts from 0 routing violations and 2 failing checks
   [INFO RSZ-0046] Found 372 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 456 hold buffers.
   tpa: eco changed 458 cells on 950 nets

In run 1 its route counted 1,517 and 1,067 violations after its first two
passes, as in `block_closure`_, and was stopped in its third pass at 07:47
UTC, after 5,800 s of the stage. Run 2 ran the stage again in full. It made
the same repair, and its route counted, pass by pass::

   pass        0      1      2      3   4   5   6   7 to 21   22
   violations  1,517  1,067  1,053  25  5   4   4   2         0

`block_closure`_ gives 1,517, 1,067, 1,053, 4, 4, 2 and 0 for release 1.0's
ECO route: the first three passes are equal, and the later ones are not. The
release 1.0 log that would show whether that record took one line a pass, as
counted here from ``logs/eco.log``, is no longer on this machine, so the
difference was not traced further. The stage's figures after the route are
those of release 1.0 (`clean_signoff`_, `block_closure`_)::

   eco violations 0
   eco setup_slow_wns_ps 5.4
   eco axi_clk_wns_ps 329.0
   eco cells 109745

and so is every figure of the block's sign-off below.

The block's own sign-off
------------------------

``signoff run signoff/tpa.toml --release --out build/release/tpa`` ran on the
block's views beside the top's layout in run 3, from 11:48 to 12:33 UTC
(2,661 s of checks), before ``make signoff``'s own run of the block, so its
record check read runs/signoff.csv as release 1.0 had left it::

   FAIL  mutants      1 of 2 items passed, 1233 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: tool: ...]
   PASS  slack        36 of 36 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 1704 s
   PASS  lvs          7 of 7 items passed, 875 s
   PASS  routing      6 of 6 items passed, 2661 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=12957 wire_length_um=4.9214e+05 power_mw=58.608 period_ns=1
            setup_slack_ns=0.005432 hold_slack_ns=0.011661 ...
   SIGNOFF FAIL tpa (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The one failure is the mutants check, whose pending row (``tool:``) makes it
open in an ordinary run and a failure under ``--release``, as in release 1.0.
The record check passed on all 16 figures against release 1.0's, and the
slacks, +5.4 ps of setup and +11.7 ps of hold, are release 1.0's.

Some of the figures at the stages before the route::

   floorplan die_um 200.448x148.770
   floorplan cells 103671
   repair tie_cells 857
   cts cells 108806
   cts setup_slow_wns_ps -7.8
   global_route congested_gcells 0
   global_route setup_slow_wns_ps -19.3
   global_route cells 109287

The top's layout
----------------

Run 3 built the top from its synthesis on the block's final views, from
11:39 to 13:30 UTC. Figures from the stages' own reports (``figures.txt``),
with the global route's and the finish stage's parasitics, not signoff's::

   global_route congested_gcells 36          (every one at a sample-port pin)
   global_route repaired_congested_gcells 0
   global_route setup_slow_wns_ps 8.8
   global_route axi_nets 111
   global_route axi_congested_gcells 0
   detail_route violations 0                 (slew sizing resized 0 cells,
                                              1 delay buffer, 6 nets rerouted, 0 after)
   check_axi_routes: crossing 111, round 0, off_track 0, unrouted 0,
                     longest_um 190.0, total_wire_um 19246.2: PASS
   finish setup_slow_wns_ps 36.8
   finish hold_slow_wns_ps 43.2
   finish hold_fast_wns_ps 19.1
   finish cells 4531
   finish cell_area_um2 596.9
   finish u_channel0 clk / axi_clk arrival 151.7 / 161.4 ps
   finish u_channel1 clk / axi_clk arrival 133.0 / 131.1 ps

Stage times of the top, in seconds: floorplan 11, placement 40, clock tree 75
and 89 for its repair, global route 203 and 304, detailed route with the slew
sizing, the balance and the reroute 5,826 (8 threads; the reroute of six
nets took two passes over the whole die), finish 94.

.. image:: top_release_1_1.png

The routed top, drawn by ``flow/scripts/picture.tcl`` with
``PICTURE_ROUTES=1`` from ``build/tpa_dual/base/final.odb``: the bus's M7
wires run up over ``u_channel1``, the upper instance.

Not yet run
-----------

``make signoff``'s run 3 went on into the block's ``signoff`` step when the
top's GDS was written, at 13:30 UTC, and was stopped there. Not yet run on
this build: ``signoff`` at both levels with ``--record``, the own checks
(among them flat timing, the scan flush, the four-state reset check and the
view comparison on the routed block and top), ``signoff run --release`` on
the top, and ``make handoff``. Until they have run, runs/signoff.csv holds
release 1.0's figures. The next run of ``make signoff SIGNOFF_FLAGS=--record``
in the clone finds every layout stage of both levels current and runs only
those steps.

.. _clean_signoff: clean_signoff.rst
.. _block_closure: block_closure.rst
