Clock tree and power
====================

Release 1.1 spent 27% of the cells' power in its clock tree, and three
quarters of the tree's buffers sat below the clock gates, in H-trees that the
tree builder gave every gate's net. This record gives release 1.1's power
breakdown and the causes of its ECO's hold buffers, the trials that led to the
flow buffering the gated registers itself (the clock tree stage of
`The chosen tree`_), and two trials that were not taken up: power recovery by
sizing, and an ECO route that frees the neighbours of the changed cells. None
of the new figures below comes from a final database. The release build that
measures them has not run yet.

Release 1.1's power
-------------------

``scripts/power_breakdown.tcl`` reads signoff's power table of the block
(``power/instances.tsv``, TT with the workload's activity) and the final
database, classes every instance, and checks its sums against the eight power
figures of signoff's ``report.json`` (all within 0.001%). The table is in
`power_breakdown_r11.txt <power_breakdown_r11.txt>`_. The cells' power, the
total less the SRAMs' Liberty power and the specification's fixed estimate,
is 25.66 mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
     - Share of the cells' power
   * - clock buffers above the gates (register tree)
     - 267
     - 2.994
     - 11.7%
   * - clock buffers below the gates
     - 772
     - 3.312
     - 12.9%
   * - clock delay and balance buffers
     - 86
     - 0.327
     - 1.3%
   * - dummy loads of the tree builder
     - 592
     - 0.263
     - 1.0%
   * - clock gates
     - 160
     - 0.161
     - 0.6%
   * - registers
     - 7,407
     - 7.196
     - 28.0%
   * - hold buffers (3,884 at the clock tree, 463 at global route, 456 at the ECO)
     - 4,803
     - 0.187
     - 0.7%
   * - repair buffers
     - 5,250
     - 1.589
     - 6.2%
   * - logic
     - 87,057
     - 9.629
     - 37.5%

By signoff's groups the cells' power is 7.06 mW clock, 7.20 mW sequential
and 11.40 mW combinational. By unit, with the SRAMs: the lag array 12.94 mW,
buffer and capture 12.42 mW (11.31 mW of it the four buffer SRAMs), the solver
with its two stores 10.24 mW, the error unit 5.82 mW, the sequencer,
coefficient port, AXI and reset synchronizers 0.47 mW together, and 0.71 mW
in clock buffers shared by several units.

Signoff's activity is one average over the whole workload, so no split by
phase (capture, passes, solves) can be read from it; none was made.

Release 1.1's ECO hold buffers
------------------------------

``scripts/hold_buffers.tcl`` finds the ECO's 456 hold buffers (the database's
new ``hold`` cells, checked against the ECO log's count), follows each one to
the endpoints it serves, and times the routed database before the ECO as the
ECO does, with both corners, ``scan_en`` free and the crossing uncertainty of
66 and 48 ps. It finds the repair's 372 failing endpoints, all of them served
by a new buffer. An endpoint's cause is skew when its slack with equal launch
and capture latencies (slack plus capture latency plus CRPR less launch
latency) reaches the repair's 12 ps margin. The table is in
`hold_buffers_r11.txt <hold_buffers_r11.txt>`_:

.. list-table::
   :header-rows: 1

   * - Endpoint class (of each buffer's worst endpoint)
     - Buffers
     - Cause
   * - scan input, in shift
     - 332
     - skew for 329; 3 serve endpoints that passed before the repair
   * - crossing between ``clk`` and ``axi_clk``
     - 90
     - skew (the ``axi_clk`` registers of ``u_axi`` are clocked 28 to 39 ps late)
   * - SRAM input
     - 17
     - skew of 41 to 56 ps against the SRAMs' 50 ps hold time
   * - register from register
     - 17
     - skew

448 of the buffers serve an endpoint that failed at FF. No buffer was made by
a fixed requirement alone, so each class would shrink with the skew seen by
its paths, the scan links first.

Clock tree trials
-----------------

Each trial ran the clock tree stage (``flow/scripts/cts.tcl`` with the change
named) on release 1.1's detailed placement, four threads, and was judged by
the stage's own figures, by ``scripts/clock_report.tcl`` on the placement's
parasitics, by the clock group of ``report_power`` at SS with the default
activity, and by the count of hold buffers of the stage's own repair. Register
spread is the range of the registers' arrival after the flow's balance.

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers (ps)
     - Skew, clock_report (ps)
     - Clock power at SS (mW)
     - Hold buffers
     - Setup WNS (ps)
     - Cell area (um2)
   * - release 1.1's stage, run again
     - 358.3 to 429.7
     - 74.5
     - 6.55
     - 3,884
     - -7.8
     - 12,981.7
   * - BUFx4 leaves and BUFx8 branches
     - 372.2 to 423.2
     - 64.0
     - 6.71
     - 4,155
     - -8.4
     - 13,024.5
   * - gated nets skipped by the builder, buffered after it
     - free registers delayed to 435 ps by the builder's latency balance; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - gated strips of 24 with BUFx6f, buffered before the builder
     - 331.1 to 407.5
     - 78.3
     - 4.50
     - 3,899
     - -1.0
     - 12,812.9
   * - the same without dummy loads (chosen)
     - 328.9 to 404.5
     - 77.6
     - 4.26
     - 3,916
     - -0.8
     - 12,798.5
   * - strips of 64, buffers sized by count (BUFx4 to BUFx12)
     - 329.5 to 435.9
     - stopped
     - n/a
     - n/a
     - n/a
     - n/a
   * - strips of 40, sized
     - 326.8 to 458.8
     - stopped
     - n/a
     - n/a
     - n/a
     - n/a
   * - strips of 24 and a BUFx8 at the gate of every gate with two or more strips
     - 330.3 to 399.8
     - 68.3
     - 4.73
     - 4,529
     - +0.3
     - 12,881.4
   * - strips of 32
     - 327.2 to 444.4
     - stopped
     - n/a
     - n/a
     - n/a
     - n/a
   * - strips of 24, late drivers pulled up to 90 um instead of 40
     - 328.9 to 408.0
     - n/a
     - n/a
     - 5,144
     - -0.6
     - 12,888.1

The tree builder's own trees below the gates were a BUFx12 root and two or
four BUFx12 branches for every gate, with dummy loads, also for gates of nine
to fourteen registers::

   clkbuf_0_u_error_unit/g_bin[0].u_bin/count_clk BUFx12 drives 2
     clkbuf_1_1__f_... BUFx12 drives 8 (8 sinks)
     clkbuf_1_0__f_... BUFx12 drives 7 (6 sinks and clkload560, INVx1 SLVT)

Buffering the gates' registers in strips cuts the clock power at SS by 35%
and the clock buffers from 1,060 BUFx12 to 266 BUFx12 and 328 BUFx6f. The
skew stays at about 78 ps. The latest registers lie behind the gates that
drive the most strips, such as ``u_error_unit/u_input_gate`` (103 registers,
5 strips, 135 ps from the gate's clock pin to its registers, against 72 to
90 ps for gates of one or two strips). The gate is an ICGx1, which the flow
cannot size, because the testbench models only that cell. Larger strips and
buffers, or a buffer at the gate, moved that tail by no more than 7 ps and
cost power or hold buffers. Buffers in the gates' strips must be built before
the tree builder runs: built after it, they leave the builder balancing the
free registers against gates that still drive all their registers directly,
and it delays the free registers by about 70 ps.

The chosen tree
---------------

The clock tree stage now buffers each gate's registers in strips of at most
24 with one LVT BUFx6f each, before the tree builder runs, keeps the builder
off those nets, and builds without dummy loads. The committed script was run
on the same placement and gave the chosen trial's figures exactly, 3,916 hold buffers and
77.6 ps of skew.

.. image:: clock_tree_r11.png

.. image:: clock_tree_strips.png

The clock nets at the clock tree stage, drawn by
``flow/scripts/picture_clock.tcl`` from release 1.1's ``6_cts.odb`` (above)
and from the committed script's (below): green where the tree builder made
the net, yellow where the flow buffered a gate's registers, as flight lines
over the placement.

The chosen trial went on through the committed global route stage: no
congested gcell, setup -19.9 ps (TNS -140.9 ps) against release 1.1's
-19.3 ps (-94.7 ps), hold +10.0 ps at SS and +7.8 ps at FF, 404 hold buffers
in that stage against 463, 108,226 cells and 12,832.6 um2 against 109,287 and
13,021.3 um2. Its detailed route on twelve threads ended at 0 violations after
seven passes, with fewer violations after every pass than release 1.1's
(``scripts/route_passes.py``)::

   pass              0       1      2    3   4   5   6
   this tree         19,838  1,684  679  7   1   1   0
   release 1.1       22,369  2,029  1,030 33 3   3   0

It took 3,253 s against release 1.1's 8,998 s, but the machine ran other jobs
during both, so the times do not compare. The route's own extraction gave
setup +2.8 ps at SS and hold -3.4 ps at SS and +1.1 ps at FF, against +5.4,
-1.1 and -5.8 ps in release 1.1.

The ECO stage of 39fbbc4 then stopped in its setup repair, which found one
endpoint under its 5 ps margin, where release 1.1's found none::

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_solver/u_fma/_06998_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'u_solver/u_fma/_07044_/Y' and net 'u_solver/u_fma/_00814_' at grid
     (177555, 23085): found route to 1 pins, expected 3
   Error: eco.tcl, 47 RSZ-0074

The repair's rebuffering builds each net's tree from its global route, and on
the routed database that route no longer reaches every pin of the net. The
release build of 39fbbc4 will stop there too, since its stages are those of
this trial. The same repair with ``-skip_buffering`` stopped at the same error
on the same net, so a move other than rebuffering also builds the net from
its global route.

The cause lay in the session, not in the route. ``repair_timing`` on a routed
database takes its parasitics source as the detailed route, and then builds
a net's tree from the global router's routes. A session that reads the
routed database holds none until the router reads the guides saved in it,
and ``eco.tcl`` never asked it to: every net but those rerouted in the
session had an empty route, so only the loads in the driver's own gcell were
found. The detailed route stage reads the guides with ``grt::have_routes``
before it starts, as the kit's own scripts do for a routed database;
618ef4f makes the ECO do the same before its repairs, and fails if the
database holds no guides. With it the release 1.2 build's ECO ran its setup
repair to the end (`release_1_2 <release_1_2.rst>`_).

Power recovery
--------------

``repair_timing -recover_power 100 -setup_margin 5`` on release 1.1's global
route resized 812 instances in 815 s and left the combinational power at SS
unchanged to three digits (0.140 W with the default activity), while the
total negative setup slack went from -94.7 to -2,627 ps. It was not taken up.

An ECO route of the changed nets alone
--------------------------------------

The ECO frees the wires of the nets it changed, and the detailed router
routes only those, but its first pass visits every tile of the block. On
release 1.1's routed block, twelve threads, the first pass reached 20% in
7 min 56 s with no net freed at all, against 9 min 0 s in release 1.1's ECO
with 950 nets freed. Freeing also the signal nets of every cell beside, above
or below a changed cell (2,980 more nets, to let the router's first passes
move the old vias that crowd the new cells) left 6,522 violations at 80% of
the first pass against 1,263 in release 1.1's ECO, with the same time, so it
was stopped and not taken up. The later passes visit only tiles with a
violation, so the route's length follows the violations that the first pass
leaves, and with that the count of cells the ECO changes.

The router's passes of release 1.1, written by ``scripts/route_passes.py``,
are in `route_passes_r11.txt <route_passes_r11.txt>`_.

Clock gate clones
-----------------

A third trial went after the gated tail itself. Every ICGx1 that drives more
than two strip buffers was cloned before the tree builder ran: the strips were
split into runs of at most two along the gate's box, and each run got an
ICGx1 of its own at its centroid, on the original's CLK, ENA and SE nets. The
clones are ICGx1, the cell that the gate-level models cover, named
``<gate>/u_cell_clone_<k>`` (the change to ``flow/scripts/cts.tcl`` is
`cts_gate_clones.diff <cts_gate_clones.diff>`_). Both runs were made at four threads on a copy of
the release 1.2 build's ``5_detail.odb`` (618ef4f); the unchanged stage
reproduced the release's ``6_cts.odb`` figure for figure. Skew is
``scripts/clock_report.tcl`` on the placement's parasitics, clock power
``report_power`` at SS with the default activity:

.. list-table::
   :header-rows: 1

   * - Figure
     - Unchanged stage
     - 35 clones
   * - clk register skew at SS
     - 77.6 ps (326.7 to 404.3)
     - 66.8 ps (326.2 to 393.0)
   * - clk register skew at FF
     - 54.5 ps
     - 55.4 ps
   * - mean insertion delay SS / FF
     - 349.6 / 195.9 ps
     - 344.5 / 193.6 ps
   * - clock power at SS
     - 4.258 mW
     - 4.378 mW
   * - ICGx1 / BUFx12 / BUFx2 delay buffers
     - 160 / 266 / 83
     - 195 / 275 / 96
   * - hold buffers of the stage
     - 3,916
     - 3,869
   * - setup at the stage's end
     - -0.8 ps
     - -0.8 ps
   * - cell area
     - 12,798.5 um2
     - 12,807.7 um2

On this placement no gate drives more than five strips. The one with five,
``u_error_unit/u_input_gate`` (103 registers), took 81.6 ps from CLK to GCLK
and clocked its registers up to 404.3 ps; split in three, its gates take 21
to 42 ps and its registers arrive at 333 to 351 ps. The gated tail is gone,
and what sets the skew at both corners is then a free leaf,
``clkbuf_leaf_2_clk_regs``, with seven ``u_capture/cap_wr_data`` registers
and the clock pin of ``u_buffer/u_bank0``. The tree builder hung it on a
branch 152 um to the east, and the net repair put a BUFx6f midway, so its
registers arrive at 391 to 393 ps at SS. The balance pass cannot move it:
its input net has one other pin, and the drivers above lie 72 and 152 um
away, beyond the 40 um reach. The same leaf is the latest group at FF in
both runs, which is why FF did not move.

With that leaf hung by hand on the nearest branch (59.5 um away), in a
session that wrote nothing and ran no balance or repair, the clones give
51.5 ps at SS and 46.7 ps at FF, and the unchanged stage 80.7 and 45.8 ps.
So the aim comes within reach with both changes, but neither is in the
flow. The clones were not routed, signed off, simulated at gate level or
checked for equivalence, and they are placed with ``dbInst_create``, which
the ``ICG*`` dont_use setting does not stop.

Not run
-------

The figures of this record are estimates from the clock tree and route
stages' own parasitics, with the default activity for power. The chosen tree
went through the ECO, signoff and the own checks in the release 1.2 build,
whose figures are in `release_1_2 <release_1_2.rst>`_. The clock gate clones
were not routed or signed off.
