The AXI bus of u_channel0 on the reserved M7 tracks
===================================================

The AXI bus and interrupt of ``u_channel0`` run from the register slices in
the north margin of ``tpa_dual`` to the instance's north-edge pins, across
``u_channel1``. After `top_axi_routes`_ capped the global router at eight
overflow rounds, 19 of the 71 north-bound inputs of ``u_channel0`` still went
round ``u_channel1`` through the west channel, up to 227.9 um, and the top's
worst slew was 310.5 ps against the 320 ps limit. This run finds why the
router leaves the reserved tracks, routes every net of the bus across the
instance on them, and adds a check of the routed bus to the top's flow.

Cause
-----

The global route's own grid (``dbGCellGrid`` of the routed database) shows M7
over ``u_channel1`` as the router sees it. A gcell is 0.57 um wide and holds 9
M7 tracks, 6 of them blocked, so an empty gcell there reads ``9.0/6.0``, its
blockage counted as use::

   over u1 axi span M7 gcells 51255 cap 456450.0 use 341445.0 over 0
      cap/use: 9.0/7.0 25245 9.0/6.0 19380 8.0/7.0 4590 9.0/8.0 1785 8.0/8.0 255

FastRoute prices a gcell edge by its use plus its blocked tracks, against the
full capacity of the vertical layers, about 30 tracks a gcell here. An empty
edge over the instance, with 3 of 30 tracks open, therefore costs as much as a
nearly full one, and an edge in the west channel costs about one. The pattern
routes stay inside each net's box, widened by up to 20 gcells, but every
overflow round maze-routes the nets that it rips up with a cost that rises
from round to round, and the channel wins for the pins near the die's west
edge. On the same ``4_cts.odb`` the count of nets of the bus routed round
``u_channel1`` rises with the rounds:

.. list-table::
   :header-rows: 1

   * - Overflow rounds
     - 0
     - 3
     - 8
   * - Nets round ``u_channel1`` (guides)
     - 5
     - 9
     - 19

At eight rounds they are exactly the 19 nets of `top_axi_routes`_:
``s_axi_araddr[0]`` to ``[12]``, ``s_axi_arvalid`` and ``s_axi_awaddr[0]`` to
``[7]``. Their pins lie 7 to 31 um from the instance's west edge, so the
channel adds only 9 to 38% to their length.

The placement's ``repair_design`` takes three more nets round. It splits each
output of the bus over ``u_channel1``, where there is no row, and legalizing
moves most of those repeaters down into the channel between the instances,
but the three nearest the west end into the west channel beside
``u_channel1``::

   check_axi_routes: FAIL u_channel0/irq goes round through place586 at (8.7, 216.3) um
   check_axi_routes: FAIL u_channel0/s_axi_arready goes round through place585 at (8.7, 214.4) um
   check_axi_routes: FAIL u_channel0/s_axi_awready goes round through place584 at (8.7, 214.7) um

No single net of these three crosses, so the counts of `top_axi_routes`_ left
them out.

Fix
---

- ``place.tcl`` puts every repeater of the bus that stands over or beside
  ``u_channel1`` after the repair into the top row of the channel between the
  instances, above its pin, before legalizing.
- ``global_route.tcl`` holds the nets of the bus that cross (``setDoNotTouch``)
  through the stage's repairs, and at the end routes them again, alone
  (``grt::add_net_to_route``), with M3, M5 and M7 closed by region adjustments
  in the strips beside ``u_channel1`` from the die's edges to 2 um inside the
  instance. Every other net keeps its guides. The stage stops if the bus leaves
  a congested gcell. Its timing figures are taken before this route, on the
  longer first routes.
- ``detail_route.tcl`` builds the grid of its incremental route, which reroutes
  the nets of every driver that it sizes up against slew, with the instances'
  master as a core cell and the same strips closed, as the global route does.
  As a block the master would close the whole outline.
- ``check_axi_routes.tcl`` runs as the make target ``axi_routes``, which the
  finish stage needs. It reads ``6_detail_route.odb`` and writes
  ``reports/axi_routes.txt`` with each net's length by layer, its M7 length over
  ``u_channel1``, the Manhattan distance of its pins and the ratio of the two.
  It fails when a net of the bus has a wire or via over ``u_channel1`` that is
  not on a reserved M7 track, when a net with pins on both sides of the
  instance has no reserved track across it, when a chain from a pin of the bus
  has no net across the instance (it crosses through a buffer beside it), when
  a net has no wire, and when it cannot read the database, the instances or the
  track grid, or finds no net of the bus. With ``AXI_ROUTES_SOURCE=guides`` it
  judges the global route's guides instead, to the nearest gcell.

Runs
----

The block's final views were not built in time for a run of the top with them
(the development build was still in the block's detailed route at 23:20).
Every run below used early views of the block, which this run wrote from the
development build of 3d3969b: the abstract by ``flow/scripts/write_lef.tcl``
from the block's ``2_floorplan.odb``, and the slow and fast models by
``make -C flow/tpa_dual early_views`` from its ``5_detail.odb``. Their
figures are estimates. With these views the first global route of both
versions leaves 179 congested gcells away from the sample-port pins, all on one
placement repair net (``net1005``) routed across ``u_channel0``, so the
stage's overflow check was bypassed in a copy of ``global_route.tcl`` for these
runs only. The before run is the top's flow of 3d3969b (``early_base``), the
after run the flow with this fix (``early_fix2``).

Results
-------

The counts come from ``check_axi_routes.tcl`` with ``AXI_ROUTES_SOURCE=guides``
on each run's global route, and the slews from the slow corner with the global
route's parasitics (``estimate_parasitics -global_routing``). The before run
stopped at its first route, so its figures are those of that route, before the
stage's repairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``early_base``)
     - After (``early_fix2``)
   * - Pins of the bus on ``u_channel0``
     - 111
     - 111
   * - Crossing ``u_channel1`` on a reserved track
     - 89
     - 111
   * - Round it in one net
     - 19
     - 0
   * - Round it through a repeater beside it
     - 3
     - 0
   * - Longest net of the bus
     - 228.0 um (``s_axi_awaddr[7]``)
     - 190.9 um (``s_axi_wdata[2]``, 25.6 um of M6 in the channel)
   * - Guide length of the bus's 357 nets
     - 20,237 um
     - 19,240 um
   * - Worst slew on the bus (limit 320 ps)
     - 591.8 ps at ``u_channel0/s_axi_awaddr[7]``
     - 251.0 ps at ``u_channel0/s_axi_awaddr[13]``
   * - Worst slew of the top
     - 591.8 ps (the same pin)
     - 256.7 ps at ``_4731_/SI``
   * - Setup and hold at the stage, SS and FF
     - not reached
     - +35.9 ps, +20.2 ps (before the bus's own route)

The stage's setup and hold figures are unchanged by the fix up to the global
route: both versions read -72.2 ps of setup after placement and +26.1 ps after
the tree. The bus's own route at the end of the stage left no congested gcell::

   tpa_dual: 111 nets of the AXI bus of u_channel0 routed across u_channel1, 0 congested gcells

After the fix the inputs of the bus are driven by 66 BUFx2 and 3 INVx2 beside
their slices in the north margin, and 40 of the 42 outputs by the repeaters in
the channel's top row (39 BUFx3 and one BUFx2), the other two by the block's
own BUFx8 straight.

The check was seen to fail on bad inputs, each with status 1:

- On the before run's global route (guides), with 19 nets round and the three
  chains above, ending ``check_axi_routes: FAIL``.
- On ``4_cts.odb``, which has no wires: ``unrouted 357``, ``FAIL``.
- On a missing database: ``Error: check_axi_routes.tcl, 19 no database ...``.
- On the block's own database: ``... has no instance u_channel0``.

The committed flow of b4d46d7, which also reads the block's setup and hold
views with ``-max`` and ``-min`` (`view_setup_hold`_), was run once more on
the same early views, each given as both views of its corner, from a clean
clone (``make -C flow/tpa_dual global_route VARIANT=early``). It gave the
figures of ``early_fix2`` through the tree (setup +26.1 ps, hold +21.1 ps at
SS and +19.7 ps at FF, 4,377 cells), moved the same repeaters into the
channel, and stopped at the stage's overflow check on the 179 gcells of
``net1005``, as the early views make it do::

   tpa_dual: place586 moved from (17.7, 216.2) to the channel above u_channel0/irq
   tpa_dual: 6 of 185 congested gcells at the instances' sample ports
   Error: global_route.tcl, 70 global route left 179 congested gcells away from the sample ports

Detailed route
--------------

``early_fix2`` was then routed to the end on eight threads from its
global-route database, with the committed ``detail_route.tcl`` and
``check_axi_routes.tcl``. The router reached 0 violations in four passes
(796, 70, 23, 0), the slew sizing on the stage's extraction resized no cell,
the clock balance added four delay buffers, and 7 rerouted nets left 0
violations, in 4,063 s. The check then passed on the routed wires::

   check_axi_routes: nets 357
   check_axi_routes: crossing 111
   check_axi_routes: round 0
   check_axi_routes: off_track 0
   check_axi_routes: longest_um 191.1 net542
   check_axi_routes: total_wire_um 19239.6
   check_axi_routes: PASS, 111 nets cross u_channel1 on the reserved M7 tracks

A copy of that database with ``s_axi_araddr[0]`` rerouted round
``u_channel1`` through the west channel (a scratch script, not in the repository, that rewrites the
net's wire) failed it, with status 1::

   check_axi_routes: FAIL net498                       s_axi_araddr[0]         193.3    0.0    0.0   27.9  165.5    0.0    0.0     0.0    168.5   1.15 round

The finish stage on the routed database gave setup +69.6 ps at SS and hold
+12.5 ps at SS and +13.8 ps at FF, 4,408 cells and 586.2 um2. On the finish
stage's extraction at SS, with the test controls free, the worst slew of the
top is 285.3 ps at ``_3595_/B`` against 320 ps (310.5 ps in
`top_axi_routes`_, on the block's final views). These figures rest on early
views and are estimates.

.. image:: top_axi_reserved.png

The routed top of ``early_fix2``, drawn by ``flow/scripts/picture.tcl`` with
``PICTURE_ROUTES=1``: the bus's M7 wires run straight up over ``u_channel1``
(north) from the channel between the instances to the slices in the north
margin, and none runs down the west channel.

Overflow on the setup and hold views
------------------------------------

Before the release build reached the top, the committed flow of 057a26e was
run from a clean clone on views nearer the final ones: the setup and hold
views that `view_setup_hold`_ wrote with the clock pin's lag from the block's
global-route database, and the abstract of the early views above
(``make -C flow/tpa_dual global_route`` with ``VIEW_DIR`` set to them, in a
build folder of its own). Placement and the tree ran as before (4,443 cells
after the tree). The global route's first pass, capped at eight overflow
rounds, then left 209 congested gcells, 24 at the sample-port pins and 185 on
one net, and the stage stopped at its overflow check::

   M2  3 / 0 / 48     M4  2 / 0 / 203    (max H / max V / total overflow)
   tpa_dual: global_route congested_gcells 209
   tpa_dual: 24 of 209 congested gcells at the instances' sample ports
   Error: global_route.tcl, 70 global route left 185 congested gcells away from the sample ports

That net, ``net993``, is a part of the scan-enable tree that the placement's
repair buffered: from the port buffer's wire buffer ``wire995`` in the south
margin at (113.3, 8.9) um to three wire buffers, ``wire994`` in the gap
above ``u_channel0`` at (113.3, 160.1) um, ``wire984`` in the west channel at
(7.4, 81.0) um and ``wire981`` in the east channel at (211.7, 79.9) um. Its
Steiner tree joins the side channels by horizontal branches at about 108 um,
across ``u_channel0``, where the blockages leave no horizontal capacity on M2
to M6 (``capacity:0 usage:1`` in every one of the 185 gcells). Eight rounds of
rip-up end before the maze route takes it round the instance. The early views
had left the same kind of overflow on one repair net (``net1005``, 179
gcells), for which the check was bypassed in the runs above.

Two changes were tried on the same ``4_cts.odb``:

- Routing that net again alone, with ``grt::add_net_to_route`` and the
  router's default rounds, after the first pass: the congestion report came
  out the same, 209 gcells. That change was not kept.
- The first pass with 30 rounds: 36 congested gcells, every one at a
  sample-port pin, so the check passed, and none at all after the repair's
  incremental routes. At the end of the stage setup was +0.7 ps at SS and hold
  +44.2 ps at SS and +18.8 ps at FF on the global route's parasitics (4,522
  cells), and the bus's own route gave ``111 nets of the AXI bus of
  u_channel0 routed across u_channel1, 0 congested gcells``.

The cap of eight rounds came from `top_axi_routes`_, where the rounds past
the sixth moved the bus off the reserved tracks. Since b4d46d7 the stage
routes the bus again alone at the end, with the side channels closed, so the
first pass no longer decides where the bus runs, and the stage's cap is now
30 rounds. The committed stage (``make -C flow/tpa_dual global_route`` at
7d8de5f, on the same views) gave the same figures. Its detailed route was
started on four threads and stopped in its first pass, so that the release
build's ECO beside it kept its memory (34.9 GB of 47 GB), so no detailed-route
figure comes from these views. These are figures on views from the
global-route database, and they are estimates.

Open
----

- The first pass of the detailed route left 796 violations, where the
  release's top left 0 after its first pass. No detailed route of the before
  flow was run on these views, so what part of that count the early views give
  was not found. The router cleared them in four passes.
- Every figure here rests on early views or views from the block's global
  route. The release 1.1 build then built the top on the block's final views
  (`release_1_1`_): 0 router violations and ``check_axi_routes: PASS`` with
  111 nets across, longest 190.0 um. Its extracted worst slew and sign-off's
  figures are not yet measured.
- That the detailed-route stage's incremental route closes the instances'
  outline with the master as a block was not shown in a trial: four AXI
  drivers resized on a global-routed database kept their straight guides with
  the master as a block and as a core cell alike. The stage now builds that
  grid as the global route does either way.

.. _top_axi_routes: top_axi_routes.rst
.. _view_setup_hold: view_setup_hold.rst
.. _release_1_1: release_1_1.rst
