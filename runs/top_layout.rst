Dual top layout on provisional views
====================================

The first pass of ``tpa_dual`` through global route, with the stage scripts of
commit 52e0453, run on provisional views of the block so that the top could
start before the block was routed::

   make -C flow/tpa_dual VIEW_DIR=$PWD/build/tpa_dual/provisional VARIANT=provisional global_route

The provisional views were written by ``make -C flow/tpa_dual early_views``
from the block's detailed placement (``build/flow/base/5_detail.odb``) with a
plain clock tree, one corner a session. Their insertion delays are 324.8 ps on
``clk`` and 67.8 ps on ``axi_clk``, because that tree has no ``axi_clk``
balance. Every timing figure below rests on these views and is an estimate of
the final top.

Floorplan and placement
-----------------------

The die came out at 220.800 um x 333.180 um, with ``u_channel0`` at
(10.176, 10.272) and ``u_channel1`` at (10.176, 174.192), both R0::

   tpa_dual: 600 flops swapped for scan flops, 6 synchronizer flops kept
   tpa_dual: 2100 routing blockages over the instances
   tpa_dual: 35 VDD bumps, 455 feed points
   tpa_dual: 24 VSS bumps, 300 feed points
   tpa_dual: 222 pins on the north edge from 16.572 to 127.548 um
   tpa_dual: chain 16 on clk, 168 flops
   tpa_dual: chain 17 on axi_clk, 432 flops

Clock tree
----------

The balance against the views added 30 BUFx4 delay buffers::

   tpa_dual: instance pins to 268.5 ps
   tpa_dual: u_channel0/clk clock arrival 263.8 ps
   tpa_dual: u_channel1/axi_clk clock arrival 278.7 ps
   tpa_dual: clk register mean arrival 585.0 ps, wanted 593.2 ps
   tpa_dual: axi_clk register mean arrival 348.1 ps, wanted 336.2 ps

Global route and the reserved tracks
------------------------------------

The global router blocks the whole outline of a hard macro on every layer
where its LEF has an obstruction. The block's LEF has M7 obstructions over its
own M7 shapes, so the router would close M7 over both instances and leave the
AXI bus of ``u_channel0`` no way north. The stage therefore marks the ``tpa``
master as a core cell while the router builds its grid, so that it reads each
obstruction shape as a blockage, and marks it as a block again after. The
floorplan's blockages keep the router off M1 to M6 over the instances and off
the two M7 tracks between each pair of reserved tracks. Each M7 strip reaches a
quarter of a wire width past the centres of the two tracks it closes, which
keeps it a full spacing away from the reserved tracks, so that the router still
counts them free.

With that, the route had no overflow, and M7 carries the crossing bus::

   [INFO GRT-0003] Macros: 0
   [INFO GRT-0004] Blockages: 7082
   M7              593820         28762            4.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 52002 um

.. list-table:: Timing at SS with 5% OCV, provisional views (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS at SS
     - Hold WNS at FF
     - Cells, area (um2)
   * - floorplan
     - +45.3
     - +2.6
     - not timed
     - 2,567, 386.9
   * - placement
     - -63.6
     - -299.9
     - not timed
     - 3,153, 445.2
   * - tree built, before repair
     - -4.8
     - -94.6
     - -69.8
     - 3,307, 471.9
   * - after CTS repair
     - -3.1
     - +19.7
     - +10.7
     - 5,032, 597.6
   * - global route, before repair
     - +41.9
     - -20.7
     - -32.8
     - 5,032, 597.6
   * - global route, after repair (329 hold buffers)
     - +11.4
     - +16.1
     - +10.1
     - 5,366, 623.1

The hold misses at placement come from the ideal latency that the top's
registers carry before the tree, which the instance pins do not see. The
stages took 25 s, 89 s, 95 s and 336 s on two threads.

Detailed route
--------------

The detailed route was run on the provisional global route, on two threads,
under a watchdog that would stop it if the machine's available memory fell
below 6 GB, beside the block's own detailed route. It was stopped by hand
after 15.7 minutes, because the first pass would have needed far longer than
the hour allowed::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:11:19, memory = 3968.98 (MB).

The process held 4.4 GB when it was stopped, and its memory grew by about
210 MB a minute from the start of routing. The top has only 5,708 nets and
52 mm of global route, yet the router takes every tile of the die in turn, and
the instances cover 81% of it. To find what sets the time, three copies of the
global route were routed in the same way, each without part of the power grid.

.. list-table:: First routing pass on two threads, to 10% of the die
   :header-rows: 1

   * - Database
     - Time to 10%
     - Memory at 10%, as the router reports it
   * - Full grid
     - 11:19
     - 3,969 MB
   * - Without the V8 arrays (474,000 cuts)
     - not reached, stopped 613 s into the session
     - not reached (3,245 MB held at 613 s, against 3,236 MB with the full grid)
   * - Without the V1 arrays of the rails (2,339 arrays)
     - 9:27
     - 2,739 MB
   * - Without any power grid
     - 7:35
     - 2,145 MB

The M8 to M9 arrays cost nothing, since the router stops at M7. The rails'
V1 arrays cost about a sixth of the time and 1.2 GB. Two thirds of the time
remain with no grid at all, and that part follows the die's area. Memory
grows at 130 to 210 MB a minute in every case. At these rates the first pass
alone would take about 110 minutes on two threads and end near 25 GB, which
does not fit beside the block's route.

No change was made to the flow for this. The grid is the block's own, and a
sparser V1 array would gain a sixth at most. The stage now takes its thread
count from ``ROUTE_THREADS`` (two by default), and the top is routed on four
threads once the block's route has ended.

First run on the final views
----------------------------

Once the block's views were written, ``ROUTE_THREADS=4 make -C flow/tpa_dual
layout`` was started on them. The views give 319.5 ps of insertion delay on
``clk`` and 311.7 ps on ``axi_clk``.

The first attempt stopped in the clock-tree stage with setup at -333.1 ps on
the reset bound. The reset ports had been launched from the mean register
arrival (``at_mean_arrival``), as in the block, and at the top that arrival
is about 600 ps, which counted into the 500 ps bound. Both SDCs now launch
``rst_n`` and ``axi_aresetn`` from their clocks without a reference pin, and
setup after the tree went to +76.3 ps.

The second attempt stopped in the same stage, in hold repair::

   [INFO RSZ-0046] Found 631 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1692 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Hold after the tree was -98.2 ps at SS and -85.0 ps at FF (TNS -14,523 and
-16,015 ps), against -94.6 and -69.8 ps (TNS -5,372 and -7,986 ps) on the
provisional views. The worst paths run from the AXI input ports of
``u_ch0_w_slice`` into flops that see ``axi_clk`` at 688 ps, while the port
budget counts from the register at the mean arrival, 563.5 ps. The
``axi_clk`` tree now has to reach about 590 ps instead of 340 ps, and its
registers span 167 um in y, from the channel between the instances to the
north edge. The spread of that tree is the next thing to mend, so that the
port registers stand close to the mean. No database after the clock tree was
written on the final views.

Hold repair after the tree
--------------------------

The port registers' input budgets hang on a reference register at the mean
arrival, about 600 ps down the tree, and OpenSTA credits no common path
between that register and the capturing one. The 5% derates on 600 ps of
clock path then cost each input about 60 ps of hold, on top of the tree's
own spread (``axi_clk`` registers from 584 to 688 ps at SS). The worst path
after the tree, with placement parasitics::

   Startpoint: ch0_s_axi_wdata[29] (input port clocked by axi_clk)
   Endpoint: _4340_ (rising edge-triggered flip-flop clocked by axi_clk)
                   20.3    0.2  603.2 ^ _4307_/CLK (SDFHx1_ASAP7_75t_L)
                           0.0  603.2 v input external delay
                   23.5    0.4  688.6 ^ _4340_/CLK (SDFHx1_ASAP7_75t_L)
                                -41.4   slack (VIOLATED)

Hold repair with BUFx2 needed over 1,692 buffers and stopped at the default
budget (RSZ-0060). The stage now frees the kit's HB delay cells for hold
repair only and lifts the buffer budget (``-max_buffer_percent 100``). It
then added 300 and 53 buffers in its two rounds::

   tpa_dual: cts hold_slow_wns_ps 33.3
   tpa_dual: cts hold_fast_wns_ps 10.2
   tpa_dual: cts setup_slow_wns_ps 47.9

A trial with ``-balance_levels`` and ``-distance_between_buffers 60`` on the
tree builder left the ``axi_clk`` spread where it was (317 to 414 ps before
the balance), so neither was kept.

Global route on the final views
-------------------------------

The block's final abstract covers its whole outline on M1 to M6. The first
global route left 35 gcells over capacity, all at the instances' west edges
where the sample port's pins enter (three or four nets in a gcell with no
horizontal capacity left by the blockages)::

   violation type: Horizontal congestion
        srcs: net:channel0_smp_sample\[19\] net:channel0_smp_sample\[22\] net:channel0_smp_sample\[27\]
        comment: capacity:0 usage:3 overflow:3
        bbox = (9.6900, 87.2100) - (10.2600, 87.7800) on Layer -

The stage's own overflow count had read an older report format and counted
none, so it passed the first run on the provisional views unchecked (that
run's router table shows no overflow). It now counts the report's entries,
lets the detailed router take the gcells at the sample ports, since each pin
has a track of its own, and stops on any other overflow. Hiding the
abstract's M1 to M6 obstructions from the router was tried and changed
nothing, so it was not kept.

Timing on route parasitics is far worse than on the placement estimate:

.. list-table:: Top timing on the final views (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
     - Cells
   * - tree built, before repair
     - +76.3
     - -98.2
     - -85.0
     - 3,321
   * - after tree repair
     - +47.9
     - +33.3
     - +10.2
     - 4,218
   * - global route, before repair
     - -339.2
     - +1.0
     - -26.2
     - 4,218
   * - global route, after repair
     - -455.8
     - -134.2
     - -165.1
     - 4,583

The setup misses are the scan inputs of ``u_channel1``, which get half a
clock period in function mode and run about 150 um from the ports on one
buffer. The hold misses come from the ``clk`` tree. Its port stands on the
south edge at x = 110 um, and the tree's trunk crosses ``u_channel0`` to the
channel between the instances, 157 um on one BUFx4. Its leaves reach the
registers east of ``u_channel1`` round the instance's corner. The tree
builder sized all of this on the placement estimate, which runs straight
across the instances, while the routes may cross only on the reserved M7
tracks or go round. At FF the block's registers see the clock about 300 ps
after its pin, and the top's registers at up to 614 ps::

   1   66.5   34.8   26.5  194.6 ^ clock_delay_cts_22/Y (BUFx4_ASAP7_75t_L)
   1    2.6   28.0  212.4  407.0 ^ wire1152/Y (BUFx6f_ASAP7_75t_SL)
   ...
                 287.5   95.4  614.4 ^ _4683_/CLK (SDFHx1_ASAP7_75t_L)
                               -165.1   slack (VIOLATED)

Repair on route parasitics made hold worse. Its cause was not traced, but
the incremental route reroutes every net whose cells the repair or the
legalizer moved, clock nets among them. The remedy lies in the floorplan
and the tree: the clock ports next to the registers they feed, the top's
registers kept to one side of each instance, and the tree built or checked on
route parasitics. None of that is done yet, so the top was routed as it
stands, to list every miss.

Detailed route on the final views
---------------------------------

The first detailed route ran on eight threads beside the block's route. Its
counts fell fast, then stopped at 17::

   [INFO DRT-0199]   Number of violations = 5768.
   [INFO DRT-0199]   Number of violations = 141.
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 17.

The router held 6 to 8 GB, far below the 25 GB that the probe of the
provisional route had suggested. From the fourth pass on it worked over the
whole die for about eight minutes a pass without gain, so the run was stopped
and the stage now ends after iteration 5. The 17 misses are M7 spacing
misses over ``u_channel0``, on seven nets that cross it on reserved tracks
(the ``clk`` trunk to ``u_channel1`` among them), plus three on M3 at the
north edge::

   violation type: Metal Spacing
        srcs: obstruction: ... net:u_channel1_clk_driver_out
        bbox = (118.6880, 10.2720) - (118.7280, 159.0420) on Layer M7

Each box runs the instance's full height, from the edge of the floorplan's M7
blockage beside a reserved track to the wire on that track, 40 nm. The
blockage strips are 80 nm wide, and M7's spacing table asks 72 nm from a
shape wider than 32 nm, so a wire on a reserved track next to a blockage
breaks it. The AXI bus of ``u_channel0`` crosses ``u_channel1`` on the same
kind of track without a miss, and why it does was not found. Narrower
blockages, or ones that end a wide spacing from the reserved tracks, are the
next step.

Final database and GDS
----------------------

The second route, stopped after iteration 5 by the stage, ended as the first
had (``tpa_dual: detail_route violations 17``, 47 minutes on fourteen
threads). Fill, the final database and the GDS followed in 134 s and about a
minute. Timing on the extracted route at the stage's end::

   tpa_dual: finish setup_slow_wns_ps -273.5
   tpa_dual: finish hold_slow_wns_ps -22.9
   tpa_dual: finish hold_fast_wns_ps -80.3
   tpa_dual: finish u_channel0/clk clock arrival 276.6 ps
   tpa_dual: finish u_channel1/clk clock arrival 252.5 ps
   tpa_dual: finish u_channel0/axi_clk clock arrival 289.6 ps
   tpa_dual: finish u_channel1/axi_clk clock arrival 210.5 ps
   tpa_dual: finish clk register mean arrival 650.6 ps
   tpa_dual: finish axi_clk register mean arrival 588.0 ps

The clock report on the final database and its extracted SPEF
(``scripts/clock_report.tcl`` with ``DESIGN=tpa_dual``) fails the 25 ps limit
between an instance's two clock pins at both corners::

   clock_report: slow clk registers 171 pins, insertion min 658.2 mean 690.8 max 744.3 ps, skew 86.1 ps
   clock_report: slow axi_clk registers 435 pins, insertion min 552.9 mean 626.1 max 705.3 ps, skew 152.5 ps
   clock_report: slow u_channel1 clk 252.5 ps, axi_clk 210.5 ps, skew -42.1 ps (limit 25)
   clock_report: fast u_channel0 clk 156.6 ps, axi_clk 181.6 ps, skew 25.1 ps (limit 25)

Flat timing
-----------

``scripts/flat_timing.sh`` read both final netlists, the top's SPEF from its
finish stage and the block's SPEF from its views for each instance, since
signoff keeps no SPEF after its run. Both SPEFs are OpenRCX's single corner,
used at SS and at FF::

   FLAT_TOP_NETLIST=build/tpa_dual/base/final.v FLAT_BLOCK_NETLIST=build/flow/base/final.v \
   FLAT_TOP_PARASITICS=build/flat_inputs/top FLAT_BLOCK_PARASITICS=build/flat_inputs/block \
     scripts/flat_timing.sh

.. list-table:: Flat timing of the routed levels (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
     - Hold TNS
   * - func, SS
     - -2.1
     - -113.1
     - -8,622
   * - func, FF
     - +107.2
     - -129.7
     - -21,667
   * - scan_shift, SS
     - +4,033.6
     - -118.4
     - -9,309
   * - scan_shift, FF
     - +4,328.8
     - -126.7
     - -21,206

The run ended ``FLAT TIMING FAIL: 4 of 4 sessions``. Each session took 4 to 6
minutes and peaked at 2.8 GB. Beyond the slack, every session fails its own
input check: 361 drivers of the top and 833 of each instance have no full
parasitics, which was not traced, and scan shift leaves 15,722 endpoints
unconstrained. The setup miss is the block's own FMA path (-2.1 ps, as in the
block alone). The worst hold paths run from the top's input ports into its
port registers (``ch1_smp_valid`` to ``_4731_`` at -113.1 ps, ``ch1_coef_ready``
at FF). Flat, the port budgets count from the register nearest the mean of
all registers, most of them inside the instances, so these figures differ from
the top's own analysis. Inside the block, the crossing from ``adapt_cycles``
to ``s_axi_rdata`` misses hold by 50 ps at SS.

Sign-off run
------------

``signoff run signoff/tpa_dual.toml --record -j 14`` on this database took 55
minutes, most of it in the DRC deck over 157 of the die's 782 windows, and
ended::

   SIGNOFF FAIL tpa_dual (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions, record; open: routing, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, goals, faults

The 17 failed checks failed only on their pending rows, written before the
top had a layout (``nothing fails under the pending row ...: remove the
row``). Those rows are removed. A run of the 17 checks alone with the new rows
(``--only ... --out build/signoff/tpa_dual_pending``, 6 minutes) passed all
of them but antenna, which does not apply to the kit::

   SIGNOFF PARTIAL tpa_dual (not signed off): 16 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, size, frozen, routing, drc, lvs, slack, clocks, electrical, rebuilt, levels, goals, faults

The open checks stand in ``signoff/pending`` with their figures:

.. list-table:: Misses of the routed top
   :header-rows: 1

   * - Check
     - Worst figure
     - Cause
   * - slack
     - setup -260 ps at SS (scan_in[12] to u_channel1/scan_in[4]); hold -22.9 ps at SS and -80.3 ps at FF (u_channel1/coef_value into the coefficient slices, 194 endpoints at FF)
     - scan inputs over 150 um in half a period; the ``clk`` tree on route parasitics
   * - clocks
     - clock-pin slew 277 ps at TT on 168 of 606 pins (limit 60); ``clk`` port registers 50.5 ps from the mean at SS (limit 50)
     - the ``clk`` tree's leaf nets round ``u_channel1``
   * - electrical
     - 9 pins over the 320 ps slew limit, worst ``_4636_/SI`` at 836 ps
     - long scan and reset nets across the die
   * - routing
     - 3 M3 spacings between VSS and net1132 at (38.7, 324.6) um
     - router stopped after iteration 5
   * - lvs
     - one VDD-to-VSS short
     - not located
   * - drc
     - 31,662 V1 enclosures, 1,867 M3 corner spacings and others on the sampled windows
     - mostly the block's unfinished route inside both instances
   * - levels
     - the block's run is SIGNOFF FAIL
     - the block

The IR drop passes at the top (VDD 0.25%, VSS 1.92%, limit 2%), and summed
with the block's own run by ``scripts/ir_drop_sum.py`` it is 1.01% on VDD and
2.58% on VSS, within 3%. Power is 118.5 mW at TT. Every port has a buffer,
and the top's mutants pass (90% and 70%).

Not checked
-----------

The top rests on the views of the block's database of ``block_route.rst``,
whose route is unfinished, so the top must be rebuilt once the repaired block
is routed. The VDD-to-VSS short was not located, the cause of the hold
worsening in the global route's repair was not traced, and the 14 M7 spacing
violations that the router keeps were judged only by the router.

.. image:: top_route.png
   :alt: Routed top tpa_dual
