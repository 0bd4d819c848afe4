Release 1.1 build
=================

Release 1.1 is the design at 7233197, built by ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder and the
locked limits beside it (signoff's lock check: ``PASS lock 2 of 2 items``),
followed by ``signoff run --release`` at both levels and ``make handoff``.
Every step has run; the build did not run in one piece (below).

Verdicts:

- ``make signoff`` fails on one step, the view comparison
  (``view_arcs.sh``): the hold views at SS are optimistic by up to 1.24 ps,
  against a tolerance of 1 ps, on 15 nets into ``u_channel1``
  (`The view comparison`_). Every other step passes.
- The block ``tpa``: SIGNOFF OPEN with 27 checks passed, open on the mutants
  check alone (25 of 30). Under ``--release``: SIGNOFF FAIL, 28 passed,
  failed on the mutants check alone.
- The top ``tpa_dual``: SIGNOFF OPEN with 27 checks passed, open on its
  levels check alone, which follows the block's verdict. Under ``--release``:
  SIGNOFF FAIL, 28 passed, record among them, failed on the levels check
  alone.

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
   * - 4
     - 7233197
     - 14:08 to 15:59
     - every layout step found its stamps current and did nothing; then
       ``signoff`` at both levels with ``--record`` and the own checks
       (6,640 s)

After run 4, ``signoff run signoff/tpa_dual.toml --release`` ran from 15:31
to 16:16 UTC (2,655 s), once run 4 had written the top's figures to
runs/signoff.csv, and ``make handoff`` from 16:20 to 16:21 (89 s). The
block's ``--release`` run had run in run 3 (`The block's own sign-off`_).
7233197 differs from 78313a2 in records and the layout picture alone.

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
   * - ECO (run 2, repair and a route of 20 iterations to 0)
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
   * - signoff (``--record``, run 4)
     - 1,880 (14:08 to 14:40)
     - 907
   * - signoff ``--release`` (run 3, beside the top's layout)
     - 2,661
     - n/a

.. list-table::
   :header-rows: 1

   * - Step after the layouts
     - Seconds, this build
     - Seconds, release 1.0 (`clean_signoff`_)
   * - the top's signoff (``--record``, run 4)
     - 2,224 (14:40 to 15:17)
     - 1,288
   * - own checks (run 4): SLVT share, outline, clock at both levels and
       corners, summed IR, scan flush, four-state reset check, flat timing,
       view comparison
     - 2,529 (15:17 to 15:59), of it flat timing 1,381 and the view
       comparison 695
     - about 200, without flat timing, the scan flush and the four-state
       check, which ran outside it
   * - the top's ``signoff run --release``
     - 2,655
     - n/a
   * - ``make handoff`` (both sign-off runs current, top SDCs written)
     - 89
     - n/a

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

   iteration   0      1      2      3   4   5   6   7 to 21   23
   violations  1,517  1,067  1,053  25  5   4   4   2         0

Iterations 12 to 14 and 22 were skipped by the router (``DRT-0200``), so
twenty iterations ran, twelve of them at two violations.

`block_closure`_ gives 1,517, 1,067, 1,053, 4, 4, 2 and 0 for the ECO route
of its run (recorded at 698ae5e): the first three passes are equal, and the later ones
are not. That log is no longer on this machine, and neither is the ECO log of
release 1.0's clean run, which `clean_signoff`_ says routed at the same
counts without listing them. The times point to two different routes rather
than to a change in the router's result:

- `block_closure`_ gives its ECO route six passes and 28 minutes. Here the
  first two passes alone took 43 and 44 minutes, and the first four 127 of
  the route's 146 minutes (``DRT-0267`` lines of ``logs/eco.log``). At the
  ratio of the detailed route on the two machines (9,407 s against 3,597 s,
  2.6), those two passes come to 33 minutes on release 1.0's machine, more
  than that whole route.
- Release 1.0's clean run took 3,320 s for the ECO stage. This build took
  9,806 s, 8,752 s of it in the route; at the same ratio the stage comes
  to about 3,770 s. That fits a route of this length, with its long tail of passes at
  two violations, and not one of 28 minutes.

So the figures of `block_closure`_ most likely come from its own ECO run,
before 2c06eca cut the M4 pads of the SRAM supply vias, and not from release
1.0's. This was not proved: neither log is kept, and the ECO was not run a
second time here, which would take about 2 h 45 min of twelve threads and
35 GB. The stage's figures after the route are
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

Sign-off of both levels
-----------------------

Run 4 ran ``signoff`` at both levels with ``--record``. The block::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 379 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: tool: ...]
   PASS  slack        36 of 36 items passed, 718 s
   PASS  drc          3 of 3 items passed, 975 s
   PASS  routing      6 of 6 items passed, 1870 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=12957 wire_length_um=4.9214e+05 power_mw=58.608 period_ns=1
            setup_slack_ns=0.005432 hold_slack_ns=0.011661 ...
   SIGNOFF OPEN tpa (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top::

   PASS  electrical   13 of 13 items passed, 75 s
   PASS  slack        30 of 30 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 720 s
   PASS  lvs          7 of 7 items passed, 1450 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail tpa: build/signoff/tpa/report.json says OPEN [open: the block's own run is SIGNOFF OPEN, ...]
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tpa_dual (not signed off): 27 passed; open: levels; not applicable: frozen, antenna, rebuilt, goals, faults, record

``--record`` left every row of the block in runs/signoff.csv as release 1.0
wrote it, and changed five of the top's:

.. list-table::
   :header-rows: 1

   * - Figure of ``tpa_dual``
     - Release 1.0
     - Release 1.1
   * - cell area
     - 605.48 um2
     - 596.93 um2
   * - wire length
     - 48,776 um
     - 39,781 um
   * - setup slack at SS
     - +10.4 ps
     - +35.2 ps
   * - hold slack
     - +14.3 ps
     - +11.0 ps
   * - power
     - 118.81 mW
     - 118.79 mW

The top's ``signoff run --release`` then read the renewed record::

   PASS  slack        30 of 30 items passed, 83 s
   PASS  drc          3 of 3 items passed, 2646 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail tpa: build/signoff/tpa/report.json says OPEN [open: the block's own run is SIGNOFF OPEN, ...]
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL tpa_dual (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, goals, faults

Both ``--release`` runs fail on one item each, which is the block's mutants
row: open in an ordinary run, a failure under ``--release``, and at the top
through its levels check.

The top's slew and clock pins
-----------------------------

signoff's slew reports of the top (``timing/*/max_slew.rpt``) give the worst
pin at ``_4153_/A2``: 246.6 ps at SS, 241.1 ps at FF and 234.5 ps at TT,
against the limit of 320 ps, in both modes. At ecedd8f the worst was
310.5 ps, and in release 1.0 299.7 ps (`top_axi_routes`_).

``scripts/clock_report.tcl`` on the top with signoff's parasitics (run 4's
own checks)::

   clock_report: slow u_channel0 clk 151.7 ps, axi_clk 161.4 ps, skew 9.7 ps (limit 25)
   clock_report: slow u_channel1 clk 133.0 ps, axi_clk 131.1 ps, skew -2.0 ps (limit 25)
   clock_report: fast u_channel0 clk 82.4 ps, axi_clk 89.4 ps, skew 7.0 ps (limit 25)
   clock_report: fast u_channel1 clk 83.1 ps, axi_clk 78.3 ps, skew -4.8 ps (limit 25)

Own checks
----------

Run 4 ran every own check after the two sign-off runs. All passed except the
view comparison:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (``scripts/slvt_share.tcl``)
     - PASS: 1,565 of 106,394 cells, 1.47% (limit 28%)
   * - outline (``scripts/outline_report.tcl``)
     - PASS: die 200.448 x 148.770 um, core aspect 1.354, 53.2% at the
       floorplan, 57.4% routed
   * - clock at both levels and corners (``scripts/clock_report.tcl``)
     - block register skew 84.5 ps at SS and 57.5 ps at FF (about 50 ps
       aimed for, not met, as in release 1.0); the top's pins above
   * - summed IR drop (``scripts/ir_drop_sum.py``)
     - PASS: VDD 0.768% + 0.247% = 1.016%, VSS 0.660% + 1.924% = 2.584%
       (limit 3%)
   * - scan flush (``scripts/scan_flush.sh``)
     - PASS: 8 chains of the final netlist, 0 mismatches
   * - four-state reset check (``scripts/xcheck_reset.sh``)
     - PASS: 0 unknown samples of the control outputs after reset
   * - flat timing (``scripts/flat_timing.sh``)
     - PASS: func setup +5.4 / +249.3 ps and hold +24.6 / +11.0 ps at SS / FF;
       scan_shift setup +4,253.3 / +4,576.4 ps and hold +24.6 / +11.0 ps; 0
       unannotated nets and 0 unconstrained endpoints in every mode and corner
   * - view comparison (``scripts/view_arcs.sh``)
     - FAIL at SS, on 15 nets (below); PASS at FF

The view comparison
-------------------

``scripts/view_arcs.sh`` times the routed top three times at each corner:
flat, on the block's setup views and on its hold views, and sets the slack
through each net at an instance's edge side by side. Views minus flat, in ps,
a positive figure optimistic; the first column is release 1.0's top on its
single models (`view_setup_hold`_):

.. list-table::
   :header-rows: 1

   * - Corner, check, side
     - Release 1.0, single models, median / worst
     - Release 1.1, setup and hold views, median / worst / nets over 1 ps
   * - SS setup, inputs
     - +25.6 / +353.5
     - +0.0 / +0.3 / 0 of 191
   * - SS setup, outputs
     - +6.8 / +8.6
     - -23.9 / -21.7 / 0 of 146
   * - SS hold, inputs
     - +1.1 / +25.1
     - -0.6 / +1.2 / 15 of 187
   * - SS hold, outputs
     - +8.6 / +25.0
     - -20.5 / -17.4 / 0 of 146
   * - FF setup, inputs
     - +15.7 / +225.5
     - +0.0 / +0.1 / 0 of 191
   * - FF setup, outputs
     - +2.9 / +4.5
     - -13.8 / -12.5 / 0 of 146
   * - FF hold, inputs
     - +0.4 / +13.4
     - -2.2 / +0.5 / 0 of 187
   * - FF hold, outputs
     - +4.4 / +11.5
     - -12.1 / -10.6 / 0 of 146

The check fails at SS on 15 inputs of ``u_channel1``, by 1.03 to 1.24 ps:
``s_axi_araddr[0, 1, 2, 4, 5, 7, 10, 12]``, ``s_axi_awaddr[3, 4, 5, 6, 7,
9]`` and ``coef_ready``. The slack through such a net is that of the worst
path through the top's driver of the net, and for these nets that path stays
in the top. A session on each side, with the same constraints, shows it for
``s_axi_araddr[7]``:

- Into the block, the hold path from the top's register ``_4558_`` through
  the inverter ``_2346_`` has +128.18 ps on the hold view and +127.43 ps
  flat: optimistic by 0.75 ps, within the tolerance.
- The worst hold path through ``_2346_``'s other load, ``_3645_``, runs
  back into ``_4558_`` itself, inside the top. The inverter sees 1.46 fF on
  the view and 1.32 fF flat, and switches in 15.87 ps against 15.03 ps.
  That path is 1.0 ps later on the view, and so is its hold slack.

The view gives each input the capacitance of its whole net in the block
(0.662 fF at ``s_axi_araddr[7]``: a BUFx2 pin, 0.380 to 0.520 fF, and its
wire). Flat timing reads that wire with its resistance, which hides part of
it from the driver. The larger load flatters the hold slack of every path
that the top's driver of the net drives, inside the top too. The
stand-in top of `view_setup_hold`_ had no such path, so this was not seen
before.

A second cause lies in the comparison itself (`After the release`_).

The hand-off
------------

``make handoff`` kept both sign-off runs of run 4, since they had read the
current files, wrote the top's stand-alone SDCs (each read alone: 52 and 54
slacks within 0.0000 ps of the database session's) and collected 24 files and
the manifest into build/handoff. Its manifest names 7233197 with one changed
file, runs/signoff.csv as ``--record`` had renewed it, and both verdicts
OPEN. Sizes in bytes:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - File
     - Bytes
   * - tpa.gds
     - 181,808,274
     - tpa_dual.gds
     - 216,026,860
   * - tpa.lef
     - 112,759
     - tpa_dual.v
     - 463,147
   * - tpa.v
     - 28,530,015
     - tpa_dual_SS.spef, _TT, _FF (each)
     - 12,364,745
   * - tpa_SS.spef, _TT, _FF (each)
     - 165,447,404
     - tpa_dual_func.sdc
     - 165,039
   * - tpa_slow_setup.lib / tpa_slow_hold.lib
     - 313,843 / 313,937
     - tpa_dual_scan_shift.sdc
     - 165,041
   * - tpa_typical_setup.lib / tpa_typical_hold.lib
     - 312,994 / 313,057
     - tpa_ir.json / tpa_dual_ir.json
     - 760 / 740
   * - tpa_fast_setup.lib / tpa_fast_hold.lib
     - 311,631 / 311,679
     - ir_drop_sum.txt
     - 688
   * - tpa_func.sdc / tpa_scan_shift.sdc
     - 92,986 / 91,796
     - manifest.txt / manifest.json
     - 5,154 / 7,782

The three SPEFs of each level are one file, since signoff uses one set of RC
rules for the slow and the fast corner.

After the release
-----------------

a7be41b changes two things, from what the sessions above showed. Neither
has run in a build: the views of the release were written again outside make, from
its own figures, and the comparison ran on its routed top, which was not
built again on them.

- The hold view gives each data input the least capacitance of the pins on
  its net, without the wire; the setup view keeps the whole net.
  ``flow/scripts/clock_pin_load.tcl`` reads that capacitance from the routed
  block (79 of the 80 loaded inputs 0.38 fF at SS, against a median of
  0.70 fF before), and ``flow/scripts/derate_liberty.py`` writes it into the
  hold view, failing when the figures and the model's inputs do not match.
  It failed so on its first run, on the supply pins and the 35 unread inputs,
  which the model gives no load; those keep the model's figure of 0.
- ``scripts/view_arcs.tcl`` takes the slack of the worst path through each
  net, as a path report gives it, in place of the pin's ``slack_min`` and
  ``slack_max`` properties. At ``_3345_/A1``, the top's load of the driver
  of ``u_channel1/s_axi_awaddr[4]``, the release's hold view gives
  ``slack_min_rise`` 116.24 ps, while the rising path through that pin
  reports 170.28 ps with 54.05 ps of clock reconvergence credit: the
  property is the path without its credit. On the new hold view the same
  pin's property came out at 138.15 ps, the falling path with its credit,
  although every path through that driver had moved later by 1.9 ps and
  its slack had fallen. With the properties, the new hold views gave
  +23.0 ps at that net and failed at SS on 6 nets; the figure followed
  which transition kept its credit, not the views.

``scripts/view_arcs.sh`` of a7be41b on the routed top of the release
(``VIEW_ARCS_BUILD`` apart, three runs side by side, 16:30 to 17:05 UTC), views
minus flat, median / worst / nets over 1 ps:

.. list-table::
   :header-rows: 1

   * - Corner, check, side
     - Release views
     - Hold views with the pins' capacitance
     - One underated model a corner (``--single``)
   * - SS setup, inputs
     - +0.0 / +0.3 / 0
     - +0.0 / +0.3 / 0
     - +25.6 / +329.3 / 154
   * - SS setup, outputs
     - -23.9 / -21.7 / 0
     - -23.9 / -21.7 / 0
     - +6.7 / +8.6 / 146
   * - SS hold, inputs
     - +0.0 / +1.2 / 2
     - -1.6 / +0.0 / 0
     - +13.7 / +25.0 / 141
   * - SS hold, outputs
     - -20.5 / -17.4 / 0
     - -20.5 / -17.4 / 0
     - +8.5 / +19.3 / 146
   * - FF setup, inputs
     - +0.0 / +0.1 / 0
     - +0.0 / +0.1 / 0
     - +15.5 / +197.3 / 155
   * - FF setup, outputs
     - -13.8 / -12.5 / 0
     - -13.8 / -12.5 / 0
     - +2.9 / +4.4 / 146
   * - FF hold, inputs
     - +0.0 / +0.5 / 0
     - -0.9 / +0.0 / 0
     - +9.8 / +14.7 / 128
   * - FF hold, outputs
     - -12.1 / -10.6 / 0
     - -12.1 / -10.6 / 0
     - +4.4 / +11.0 / 146
   * - Verdict
     - FAIL at SS (``coef_ready`` +1.2 ps, ``s_axi_araddr[8]`` +1.1 ps)
     - PASS
     - FAIL at both corners, as it must

So, on paths, the release's views are optimistic on hold at SS on two inputs
of ``u_channel1`` by up to 1.2 ps, through their capacitance, and the hold
views of a7be41b are not optimistic on any net. The third run used
``write_timing_model``'s underated models of the release, which are not
release 1.0's files but are built the same way, and the comparison fails on
them at both corners. The setup views are unchanged, byte for byte.

Open: the next ``make signoff`` writes these views, builds the top on them
and runs the comparison within the build. A smaller load on the hold view
may change the top's hold repair.

.. _clean_signoff: clean_signoff.rst
.. _block_closure: block_closure.rst
.. _view_setup_hold: view_setup_hold.rst
.. _top_axi_routes: top_axi_routes.rst
.. _top_axi_reserved: top_axi_reserved.rst
