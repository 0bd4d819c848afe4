Clock tree and routing trial
============================

A first trial of the stages after placement, on the 12-tap detailed placement
of ``placement_taps12.rst`` (before the band seed), with the stage scripts
committed with this record (``make -C flow cts global_route detail_route``).
It was run to learn what the first full pass must fix, not to close.

Clock tree
----------

The SRAM clock pins are taken off ``clk`` before the tree is built and hung on
the nearest register leaf net after it, with clock wires estimated on M5 and
BUFx12 LVT buffers. The first tree missed hold on every clk/axi_clk crossing
by about 220 ps (``u_sequencer/cfg_q[0]``, -217.4 ps), because the AXI tree
had a mean insertion delay of 109 ps against 337 ps on clk. The script now
adds buffers at the axi_clk root until the two means agree (9 BUFx4, 325
against 337 ps).

.. list-table::
   :header-rows: 1

   * - Sinks at SS
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - clk registers (7,331)
     - 323.6
     - 359.5
     - 396.4
     - 72.8
   * - axi_clk registers (82)
     - 345.4
     - 346.9
     - 348.3
     - 2.9
   * - SRAMs (6)
     - 371.7
     - 383.5
     - 389.1
     - 17.4

.. list-table:: Timing at SS with 5% OCV (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS at SS
     - Hold WNS at FF
   * - after the tree, before repair
     - -80.8 / -9,851
     - -67.6
     - -49.0
   * - after setup and hold repair
     - -7.3 / -12.8
     - +20.0
     - +3.4
   * - global route
     - -47.1 / -7,874
     - +15.0
     - +1.7

Hold repair added 3,950 buffers (107,969 cells, 57.5% utilization, 1.1%
SLVT). Global route had no overflow and 23% usage.

Detailed routing
----------------

Iteration 0 ended after 58 minutes with 34,081 violations, most on M2
(12.0k end-of-line keep-out, 2.6k shorts) and 8.3k on M3, at 30 GB. The run
was stopped in iteration 1. Wire length is 148k um on M2 and 189k um on M3
against 24k um on M6 and 0.8k um on M7, so the global route's layer
adjustment must move wires up before detailed routing is tried again.

Diagnosis
---------

The tree builder treats the 160 clock gates as macro sinks and builds them a
tree of their own that splits from the register tree at the port, so no
common path is credited on clk. In the worst path the launch arrives at
372 ps and the gated capture at 312 ps, which makes most of the -47 ps. The
gated registers' latency must be balanced with the rest.

Not checked
-----------

No routed database, no GDS from a routed design, no fast-corner clock report,
no sign-off run and no port-skew check.
