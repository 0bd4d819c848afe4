Top clock trees and channel pins reworked
=========================================

The routed top of the previous pass (runs/top_layout.rst) missed setup by
273.5 ps and hold by 80.3 ps at FF on its extracted route, and the clk port
registers saw 277 ps of clock slew at TT. These trial runs find the causes and
test the fixes on the same block views (the database of 2d52515), each in a
build folder of its own (``make -C flow/tpa_dual VARIANT=expN``).

Causes
------

Three faults in the old floorplan and tree account for the misses::

   scan_in[12] -> wire308 (BUFx16f) -> u_channel1/scan_in[4]
       1    63.9 fF  wire delay 348.8 ps  slew 1051.0 ps     slack -273.5 ps
   clock_delay_cts_22 (BUFx4) -> wire1152, across u_channel0 on M7
       1    37.0 fF  wire delay 129.2 ps  slew  392.5 ps
   clkbuf_4_13__f_clk (BUFx12) -> 12 registers over 65 x 81 um
      12    35.9 fF  wire delay  92.9 ps  slew  280.8 ps

- The scan ports of u_channel1 sat on the south edge, across from pins that
  face the channel, so each ran 165 um round or over u_channel0 with no room
  for a repeater.
- The last delay buffer of the clk register tree, a BUFx4 at the port, drove
  the 150 um wire across u_channel0 to the tree's root in the channel.
- clk has too few registers (171) for the tree builder to cluster them, so its
  H-tree leaves drove the registers straight. The registers stand in rows along
  the edges, and one leaf drove 12 of them spread over 65 x 81 um.

Fixes
-----

- A port whose instance pin faces the channel goes on the nearer side edge at
  the channel's height. That moves scan_in[8] to [15] and axi_clk to the west
  edge, and scan_out[8] to [15] to the east edge.
- Each register tree has a driver of its own at its port, and the balance puts
  its delay buffers ahead of that driver.
- clk's leaves are split into groups of at most 10 registers within 30 um,
  each with its own buffer. The 16 leaves became 25 groups.
- The M7 blockages over the instances are now one per blocked track, 2 nm
  narrower than a wire. A blockage across both blocked tracks is wider than a
  wire and wants 72 nm of space from the reserved tracks (the layer's spacing
  table). Those were the 14 M7 router violations of the previous pass.

Trial exp1
----------

Run with the fixes above (commit bdd5d07), detailed route on three threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous pass
     - exp1
   * - Setup at global route (ps)
     - -455.8
     - +17.8
   * - Hold at global route, SS / FF (ps)
     - -134 / -165
     - +35.4 / +10.5
   * - Congested gcells after repair
     - 35 (sample ports)
     - 0
   * - Router violations
     - 17 after iteration 5
     - 0 after iteration 3
   * - Extracted setup at SS (ps)
     - -273.5
     - +25.5
   * - Extracted hold, SS / FF (ps)
     - -22.9 / -80.3
     - +21.1 / -0.2
   * - Worst clock-pin slew at SS (ps)
     - 277 at TT, routed
     - 28.9 at global route, 29.0 extracted

The router took 78.6 minutes on three threads and held 6.5 GB.

The instance pins moved a long way between the global route's estimate and the
extraction, so a balance made on either estimate does not hold::

   pin                  CTS (placement)   global route   extracted
   u_channel0/clk           149.1            153.2          148.4
   u_channel1/clk           151.5            133.6          111.6
   u_channel0/axi_clk       165.6            169.1          163.4
   u_channel1/axi_clk       166.4            152.5          170.8
   clk registers (mean)     463.8            459.1          415.2

u_channel1's clk and axi_clk pins end 59.2 ps apart. The paths between the two
clocks inside an instance see that skew whole, and the block allows 25 ps.

Balance on the route
--------------------

Two attempts to balance again at global route were dropped:

- Adding delay buffers round by round on the global route's estimate overshot
  (a BUFx4 added up to 36 ps there) and raised every arrival by about 50 ps in
  three rounds.
- Sizing the pins' drivers on the estimate matched each pair within 4 ps at
  global route. However, a cell swapped once parasitics are estimated stops the
  later repairs with EST-0104, and the estimate is off by up to 40 ps from the
  extraction anyway.

The detailed-route stage now balances on the extracted route instead (commit
a0fdae7). It writes the routed database, extracts it in a session of its own,
and puts BUFx4 delay buffers at the ports. The buffers go ahead of the earlier
pin's driver and of each register tree's driver. The router in the same session
then connects them, and only the short nets at the ports change. On exp1's
extraction the stage would add one buffer ahead of u_channel0's clk driver, two
ahead of u_channel1's and three ahead of clk's register driver (26.6 ps each).
The first full run of the stage is recorded in `top_final`_.

.. _top_final: top_final.rst
