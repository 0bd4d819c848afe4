Top power stacks and clock wires
================================

The top's own rail-to-M5 stacks were as wide as the M5 strap, and their M4
pads gave 14,973 M4.W.3 and 1,020 M4.S.1 markers in `top_final`_. A trial
with the block's single-cut stacks cut those, but made ``u_channel1``'s
``clk`` pin 213 ps later, and that change was held back.

Why the clock pin was late
--------------------------

Both databases of that trial were kept, so the clock path was traced in each.
From the ``clk`` port the path is the same up to ``u_channel1_clk_driver``,
which stands at the port on the south edge and drives a 157 um wire across
``u_channel0`` to a repeater in the channel. That one wire made the
difference::

   (strap-wide stacks)  u_channel1_clk_driver/Y   59.8 ps   wire1087/A   76.9 ps
   (single-cut stacks)  u_channel1_clk_driver/Y   60.0 ps   wire1087/A  269.9 ps

Its extracted wire was 2.2 kOhm and 13.4 fF with the old stacks and 7.1 kOhm
and 59.3 fF with the new ones. The global route had sent it west along M4 at
the foot of ``u_channel0``, up M5 through the west margin and back east along
the channel, about 400 um, instead of straight up a reserved M7 track over
the instance. ``clk_register_driver_out``, the register tree's root wire on
the same path, took the same detour, and the top's registers came out 185 ps
later as well. Nothing in the stacks blocks the straight path: the M7
column over the instance held only these two clock wires and one other net.
The stacks only changed the capacity of M4 and M5 in the top's rows, and
with it which route the global router's rip-up passes settled on, since the
clock layers then began at M4.

Fixes
-----

- The top's clock layers are M6 and M7 (flow/tpa_dual/settings.tcl), so that
  a clock wire can no longer run on the thin lower layers through the margins.
- M7 keeps its full capacity in the top's global route. Over an instance each
  gcell has only two or three reserved M7 tracks, and with a quarter held
  back the register tree's root wire still went round ``u_channel0``, on M6
  and M7 (registers 43 ps later than the balance wanted).
- With M7 free, the global router took sample-port nets up to M7 over
  ``u_channel0`` and down again at the pin, through the instance's
  obstructions, and the detailed router left 14 shorts there after five
  passes. M7 is now taken away over a 2 um strip along each instance's west
  and east edges, where those pins stand.

The trials ran on the block's views of the previous build, through global
route or to the end of the detailed-route stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``u_channel1/clk``, routed, before the balance (ps)
     - ``clk`` registers' mean against the wanted (ps)
     - Router violations after five passes
   * - Single-cut stacks, clock layers M4 to M7
     - 321.0
     - 625.3 against 557.8
     - 0
   * - Clock layers M6 and M7, a quarter of M7 held back
     - 108.2
     - 511.8 against 466.5
     - 0
   * - M7 at full capacity
     - 117.3
     - 447.4 against 473.5
     - 14 shorts at ``u_channel0``'s sample pins
   * - M7 at full capacity, off the side-edge strips
     - 117.2
     - 444.7 against 473.5
     - 0, and none after the routed balance

The balance in the detailed-route stage adds delay only, so a tree that
arrives early, as in the last two trials, is brought to the target, and one
that arrives late is not.

Slew on the AXI bus is now repaired with a 20% margin on the global route,
and hold with 20 ps, against 12 ps that left ``scan_in[17]`` 4.9 ps short on
sign-off's parasitics. The block buffers each output with a BUFx8 at the
port, which drives the bus from the ``u_channel0`` end.

Final top
---------

The top was rebuilt with the flow of 64a6429 on the views of
`block_closure`_ (``make -C flow/tpa_dual layout``, ten routing threads). The
detailed router left no violation after five passes, and none after the
routed balance, which added one delay buffer ahead of
``u_channel1_clk_driver`` and two ahead of each register tree's driver::

   tpa_dual: routed u_channel1 clk 121.9 ps, axi_clk 141.3 ps
   tpa_dual: routed clk register mean 434.0 ps, wanted 478.8 ps
   tpa_dual: detail_route violations after the balance 0
   tpa_dual: finish setup_slow_wns_ps 15.6
   tpa_dual: finish hold_fast_wns_ps 11.1

The clock report on the parasitics of the top's ``signoff`` run::

   clock_report: slow u_channel0 clk 151.5 ps, axi_clk 162.7 ps, skew 11.2 ps (limit 25)
   clock_report: slow u_channel1 clk 146.8 ps, axi_clk 141.3 ps, skew -5.4 ps (limit 25)
   clock_report: fast u_channel0 clk 82.4 ps, axi_clk 90.3 ps, skew 7.9 ps (limit 25)
   clock_report: fast u_channel1 clk 94.7 ps, axi_clk 86.3 ps, skew -8.4 ps (limit 25)

The ``signoff`` run (``--record``, twelve cores) found the routing, LVS,
parasitics and slack clean, so the pending rows for the two open nets, the
VSS short and the ``scan_in[17]`` hold path are removed. Nine AXI input pins
of ``u_channel0`` stay over the slew limit, worst 370.6 ps at ``place505/Y``,
a BUFx3 that the placement stage put on ``channel0_s_axi_wdata[28]`` and that
drives about 165 um of M7 over ``u_channel1``. The global route's 20% margin
did not cover the extracted load of those wires, and the top repairs nothing
on its extracted route. Sizing those input buffers for the span, or a slew
repair on the extraction in the detailed-route stage, is the next step.

The DRC deck found none of the 14,973 M4.W.3 and 1,020 M4.S.1 markers of
the top's old stacks. It found 2,285 M4.W.3 markers inside ``u_channel0``
near its west edge, the first at (12.36, 78.72) um, over the block's bank
SRAMs, in windows that the block's own sampled DRC did not cover. Their cause
is not traced yet. The run's verdict::

   SIGNOFF FAIL tpa_dual (not signed off): 21 passed; failed: routing, lvs, parasitics, slack; open: drc, electrical, levels

routing, LVS, parasitics and slack failed only on the stale rows, and levels
is open because the block's verdict is OPEN on its mutants.

Flat timing across both levels (scripts/flat_timing.sh, the joined SPEF of
both signoff runs) passes in all four sessions::

   flat_timing: RESULT func SS hold WNS 24.6 ps TNS 0.0 ps
   flat_timing: RESULT func FF hold WNS 10.6 ps TNS 0.0 ps
   flat_timing: RESULT scan_shift SS hold WNS 24.6 ps TNS 0.0 ps
   flat_timing: RESULT scan_shift FF hold WNS 10.6 ps TNS 0.0 ps
   FLAT TIMING PASS

The routed top, with ``u_channel0`` south and ``u_channel1`` north:

.. image:: top_closure.png

.. _top_final: top_final.rst
.. _block_closure: block_closure.rst
