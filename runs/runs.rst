Runs
====

Each row is one run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV, 30 ps setup uncertainty, scan flops and clock gates in, and ideal
clocks until a tree is built. Cell area excludes the six SRAMs. The record of a
run is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the RTL
     - Stage reached
     - clk WNS / TNS (ps)
     - axi_clk WNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells / area (um2)
   * - `first_synthesis`_ (TAPS 16, then 12)
     - working tree before 43ca724, then ab0a8da
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 148,692 / 17,198 at TAPS 16; 98,250 / 11,596 at TAPS 12
   * - `placement_taps16`_
     - working tree between c2ed22c and ab0a8da
     - detailed placement
     - -4.6 / -5.2
     - +455.3
     - not timed
     - 0 congested gcells
     - not run
     - 116,511 / 14,097
   * - `placement_taps12`_
     - ab0a8da
     - detailed placement
     - -2.2 / -2.8
     - +377.2
     - not timed
     - 0 congested gcells
     - not run
     - 102,364 / 12,397
   * - `placement_bands`_
     - ab0a8da
     - detailed placement
     - 0.0 / 0.0
     - +398.2
     - not timed
     - 0 congested gcells
     - not run
     - 100,497 / 12,249
   * - `cts_route_trial`_
     - ab0a8da
     - global route; detailed routing stopped
     - -47.1 / -7,874 (global route)
     - +275.6
     - +15.0 SS, +1.7 FF
     - 0
     - 34,081 after iteration 0
     - 107,969 / 12,978
   * - `block_route`_
     - ab0a8da
     - detailed route stopped after iteration 1, final database and GDS
     - -2.1 / -4.0 (OpenRCX); -21.0 / -157.7 at global route
     - +356.0 (global route)
     - +6.3 SS, -2.7 FF (OpenRCX)
     - 0
     - 4,575 after iteration 1
     - 106,534 / 12,872
   * - `block_eco`_
     - ab0a8da
     - ECO repair and global route; second detailed route stopped at 60% of its first pass
     - repaired with 5 ps of margin on the extracted route (not reported after)
     - not timed
     - 326 hold buffers with 12 ps of margin
     - not counted by the stage (old report format)
     - 3,537 at 60% of iteration 0
     - 905 tie cells, 11 port buffers, 1,247 cells changed
   * - `top_layout`_ (``tpa_dual``, provisional and final views)
     - ab0a8da
     - final database and GDS on the final views, detailed route stopped after iteration 5
     - -273.5 / -860.8 (OpenRCX at finish); -455.8 at global route
     - in clk figures
     - -22.9 SS, -80.3 FF (OpenRCX at finish)
     - 35 gcells at the sample ports (first route), 0 after repair
     - 17 after iteration 5
     - 4,583 (top's own)
   * - `top_clock_rework`_ (``tpa_dual``, trial exp1)
     - ab0a8da
     - final database on the views of 2d52515, detailed route to iteration 3
     - +25.5 (OpenRCX)
     - in clk figures
     - +21.1 SS, -0.2 FF (OpenRCX)
     - 0 after repair
     - 0 after iteration 3
     - n/a
   * - `block_single_route`_
     - ab0a8da
     - rebuilt from synthesis; two routing passes, ECO with two more, final database, GDS and views
     - +9.7 / 0.0 (OpenRCX and signoff)
     - +404.2 (OpenRCX)
     - +15.6 SS, +9.6 FF (OpenRCX); +9.6 in signoff
     - 0
     - 4,000 after the ECO's route (2,933 in signoff's count)
     - 107,369 / 12,847
   * - `top_final`_ (``tpa_dual``)
     - ab0a8da
     - final database and GDS on the views of block_single_route, routed clean, balanced on the route
     - +17.2 (OpenRCX); +30.4 in signoff
     - in clk figures
     - +20.8 SS, 0.0 FF (OpenRCX); -4.9 at FF in signoff
     - 0 after repair
     - 0
     - 4,213 (top's own)
   * - `block_closure`_
     - ab0a8da
     - rebuilt from synthesis; routed to the end, ECO routed to the end, final database, GDS and views
     - +5.4 / 0.0 (OpenRCX and signoff)
     - +329.0 (OpenRCX)
     - +13.2 SS, +3.6 FF (OpenRCX); +11.7 in signoff
     - 0
     - 0 (route and ECO); signoff routing, DRC and LVS clean
     - 109,745 / 12,957
   * - `top_closure`_ (``tpa_dual``)
     - ab0a8da
     - final database and GDS on the views of block_closure, routed clean, balanced on the route
     - +15.6 (OpenRCX)
     - in clk figures
     - +32.7 SS, +11.1 FF (OpenRCX)
     - 0 after repair
     - 0
     - 4,533 (top's own)
   * - `error_unit_loop`_ (unit trial)
     - ab0a8da
     - trial placement and repair
     - loop 953 ps of about 955
     - n/a
     - not timed
     - n/a
     - n/a
     - 19,929 (error unit alone)
   * - `function_checks`_
     - b15369d
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `mutants`_
     - ab0a8da
     - RTL mutants with patience 1, 10 and 100
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `flat_timing`_ (both levels)
     - ab0a8da
     - flat timing of block_closure and top_closure on the joined SPEF
     - setup +5.4 at SS
     - in clk figures
     - +24.6 SS, +10.6 FF in func and shift
     - n/a
     - n/a
     - n/a
   * - `drc_and_slew`_ (top trial)
     - ab0a8da
     - top route of top_closure, slew sizing on the extraction and reroute (9e63d94)
     - setup +12.5 (views)
     - n/a
     - +13.6
     - n/a
     - 0 router violations; slew 0 pins over, worst 302.8 ps
     - n/a
   * - `clean_signoff`_ (both levels)
     - ab0a8da
     - make signoff from an empty build folder at 759a532, both levels to GDS and signoff
     - block +5.4 / 0; top +10.4
     - +329.0 (block, OpenRCX)
     - block +11.7 FF; top +14.3 FF
     - 0
     - DRC and LVS pass at both levels; block OPEN (mutants), top OPEN (levels)
     - 109,745 block cells, 12,957 um2

   * - `view_derates`_ (block views)
     - ab0a8da
     - block views written again with the derated check margins, ecedd8f
     - margins +13.2 to +28.7 at SS, +8.3 to +16.7 at FF (setup)
     - n/a
     - margins +13.6 to +24.0 at SS, +8.5 to +14.5 at FF
     - n/a
     - n/a
     - n/a
   * - `top_axi_routes`_ (``tpa_dual``)
     - ab0a8da
     - top global route at eight overflow rounds, layout and signoff, ecedd8f
     - +15.0
     - n/a
     - +12.8 FF, +38.9 SS
     - 24 gcells at sample-port pins, overflow check passed after the repair
     - DRC and LVS pass; OPEN (levels)
     - 4,425 top cells, 587.09 um2; wire 40,683 um

   * - `survivor12_search`_ (model)
     - ab0a8da
     - search of the model for a passing solve 1 that overflows, 337,057 sectors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - `view_setup_hold`_ (block views)
     - ab0a8da
     - setup and hold views on the block's global-route database, judged on a stand-in top, b4d46d7
     - views optimistic by up to 3.5 at the inputs (SS), 1 ps allowed; with the clock pin's lag (7cf5098) worst -0.3, none over 1 ps
     - n/a
     - hold views pessimistic at every net of the stand-in
     - n/a
     - n/a
     - n/a
   * - `top_axi_reserved`_ (``tpa_dual``, early views)
     - ab0a8da
     - top to the finish stage on early block views, AXI bus routed again alone, b4d46d7
     - +69.6 at the finish
     - n/a
     - +12.5 SS, +13.8 FF
     - 0 congested gcells after the bus's route; the stage's check bypassed for a repair net that the early views give
     - 0 router violations; 111 of 111 bus nets on reserved tracks; worst slew 285.3 ps (estimates)
     - 4,408 top cells, 586.2 um2
   * - `release_1_0`_ (both levels, summary)
     - ab0a8da
     - release 1.0 at 759a532 and the build at ecedd8f: verdicts, figures and what was open
     - block +5.4 / 0; top +10.4, +15.0 at ecedd8f
     - +329.0 (block, OpenRCX)
     - block +11.7 FF; top +14.3 FF, +12.8 FF at ecedd8f
     - 0
     - block OPEN (mutants), top OPEN (levels)
     - 109,745 block cells
   * - `release_1_1`_ (release 1.1 at 7233197)
     - ab0a8da
     - make signoff from an empty build folder, in four runs at 65007e6, 057a26e, 78313a2 and 7233197: both levels to GDS, signoff with --record, the own checks; --release at both levels; make handoff
     - block +5.4 / 0; top +35.2 (signoff)
     - +329.0 (block, ECO)
     - block +11.7, top +11.0 (signoff); flat +11.0 FF
     - 0 congested gcells (block); top 36 at sample-port pins, 0 after repair
     - block OPEN (mutants), top OPEN (levels); --release FAIL on those; make signoff fails on the view comparison (15 nets, up to +1.24 ps of hold at SS)
     - 109,745 block cells, 12,957 um2; top 596.9 um2, 39,781 um of wire
   * - `clock_tree_power`_ (release 1.1's power and hold buffers; clock tree trials)
     - ab0a8da
     - clock tree stage trials on release 1.1's placement; the chosen tree through its detailed route
     - -0.8 / -0.8 (clock tree), -19.9 / -140.9 (global route)
     - +326.1 (clock tree), +307.0 (global route)
     - +13.2 SS, +3.7 FF (clock tree); +10.0 SS, +7.8 FF (global route)
     - 0 congested gcells
     - 0 after the detailed route (7 passes)
     - 108,226 / 12,832.6 (global route)
   * - `release_1_2`_ (release 1.2 at d0ab006)
     - ab0a8da
     - make signoff from an empty build folder, in four runs at 618ef4f, b90ae9b, 1383a05 and d0ab006 (the ECO stage again in each): both levels to GDS, signoff with --record, the own checks; --release at both levels
     - block +2.6 / 0; top +15.3 (signoff)
     - +362.7 (block, ECO)
     - block +11.7 FF, +12.2 SS (signoff); top +12.3; flat +11.7 FF
     - 0 congested gcells (block)
     - block: 1 router violation after the ECO (M2 spacing at u_bank3), signoff routing and clocks (port skew 53.6 ps) FAIL, mutants OPEN; --release FAIL on mutants, routing and clocks; top OPEN (levels, read through a pending row removed after the build), --release FAIL (levels)
     - 108,516 block cells, 12,756 um2

   * - `chain_ends_sram_margin`_ (9a1ccfe)
     - ab0a8da
     - make signoff from an empty build folder, every stage once: both levels to GDS, signoff, the own checks
     - block +3.7 / 0; top +32.0 (signoff)
     - +366.1 (block, ECO)
     - block +11.9 FF, +13.7 SS (signoff); top +4.7 FF
     - 0 congested gcells (block)
     - block: 0 router violations after the route and the ECO; signoff OPEN on mutants alone, clocks pass (port skew 41.6 ps), routing pass; top OPEN (levels)
     - 108,482 block cells (ECO), 12,754 um2 (signoff); top 593.9 um2, 39,815 um of wire

.. _first_synthesis: first_synthesis.rst
.. _placement_taps16: placement_taps16.rst
.. _placement_taps12: placement_taps12.rst
.. _placement_bands: placement_bands.rst
.. _cts_route_trial: cts_route_trial.rst
.. _block_route: block_route.rst
.. _block_eco: block_eco.rst
.. _top_layout: top_layout.rst
.. _top_clock_rework: top_clock_rework.rst
.. _block_single_route: block_single_route.rst
.. _top_final: top_final.rst
.. _block_closure: block_closure.rst
.. _top_closure: top_closure.rst
.. _mutants: mutants.rst
.. _flat_timing: flat_timing.rst
.. _error_unit_loop: error_unit_loop.rst
.. _function_checks: function_checks.rst
.. _drc_and_slew: drc_and_slew.rst
.. _clean_signoff: clean_signoff.rst
.. _view_derates: view_derates.rst
.. _top_axi_routes: top_axi_routes.rst
.. _survivor12_search: survivor12_search.rst
.. _view_setup_hold: view_setup_hold.rst
.. _top_axi_reserved: top_axi_reserved.rst
.. _release_1_0: release_1_0.rst
.. _release_1_1: release_1_1.rst
.. _clock_tree_power: clock_tree_power.rst
.. _release_1_2: release_1_2.rst
.. _chain_ends_sram_margin: chain_ends_sram_margin.rst
