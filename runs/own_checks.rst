Own target checks
=================

The targets that ``signoff`` does not measure are held by four scripts, which
``make own-checks`` runs on what is built and ``make signoff`` runs after both
sign-off runs. Each script prints what it read and the figure, and exits
non-zero on a miss or when its input is missing or lacks the section it reads.
A miss that is accepted for a while goes into signoff/pending under the key in
the last column.

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Target
     - Input
     - Pending key
   * - ``slvt-share``
     - scripts/slvt_share.tcl
     - SLVT at most 28% of standard cells
     - final.odb of the block
     - ``slvt_share``
   * - ``outline``
     - scripts/outline_report.tcl
     - starting utilization 53% within one point, aspect ratio of die and
       core 1.0 to 1.5
     - 2_floorplan.odb and final.odb of the block
     - ``starting_utilization``, ``aspect_ratio``
   * - ``clock-block-slow``, ``clock-block-fast``, ``clock-top-slow``,
       ``clock-top-fast``
     - scripts/clock_report.tcl
     - every clock reaches registers, and at the top ``clk`` and ``axi_clk``
       arrive at each instance's pins at most 25 ps apart
     - final.odb of each level, signoff's SPEF where it exists, and the
       block's timing views at the top
     - ``clock_tree``, ``clock_pin_skew``
   * - ``ir-drop-sum``
     - scripts/ir_drop_sum.py
     - static IR drop of block plus top at most 3% on each rail
     - report.json of both sign-off runs
     - ``ir_drop_sum``

The SLVT share counts every instance except macros and the physical-only
classes ``CORE_SPACER`` (fillers and decaps), ``CORE_WELLTAP`` and ``ENDCAP``.
Tie cells count. The starting utilization follows *Parana-TPA specification*,
section Floorplan: cells and macros of the synthesized netlist over the core
area. It is measured on the floorplan database with every scan flop counted at
the area of the plain flop that it replaced, and taps left out. The final
utilization uses the same rule on the final database without the scan
correction and is only reported. The adaptation cycles have no script of their
own, because ``signoff`` judges ``bench_adapt_cycles`` against 24,000 in its
goals check.

Figures on the current databases
--------------------------------

No final database and no ``ir`` check exist yet, so ``make own-checks`` fails
at every step, with ``no database to read`` or ``has no ir check``. The block's figures below come from
``build/flow/base/5_detail.odb`` (``make slvt-share outline
BLOCK_ODB=build/flow/base/5_detail.odb``) and from the clock tree database of
the 12-tap trial in *Clock tree and routing trial*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Database
   * - SLVT share
     - 28%
     - 0.66% (642 of 97,146 cells)
     - 5_detail.odb
   * - Starting utilization
     - 53% within one point
     - 52.7% (11,596.3 um2 cells, 3,511.2 um2 macros)
     - 2_floorplan.odb
   * - Die, aspect ratio
     - 1.0 to 1.5
     - 200.448 x 148.770 um, 1.347
     - 5_detail.odb
   * - Core, aspect ratio
     - 1.0 to 1.5
     - 196.992 x 145.530 um, 1.354
     - 5_detail.odb
   * - Utilization after detailed placement
     - reported
     - 54.6% (12,151.5 um2 cells)
     - 5_detail.odb

.. list-table:: Clock insertion of the 12-tap trial tree, parasitics estimated from placement (ps)
   :header-rows: 1

   * - Sinks
     - Corner
     - Min
     - Mean
     - Max
     - Skew
   * - clk registers (7,325)
     - SS
     - 323.6
     - 359.5
     - 396.4
     - 72.8
   * - axi_clk registers (82)
     - SS
     - 345.4
     - 346.9
     - 348.3
     - 2.9
   * - clk SRAMs (6)
     - SS
     - 371.7
     - 383.5
     - 389.1
     - 17.4
   * - clk registers (7,325)
     - FF
     - 182.9
     - 204.9
     - 237.4
     - 54.5
   * - axi_clk registers (82)
     - FF
     - 196.1
     - 197.2
     - 198.5
     - 2.3
   * - clk SRAMs (6)
     - FF
     - 212.6
     - 223.7
     - 229.7
     - 17.1

Change to the clock report
--------------------------

The clock report now also reads the top (``DESIGN=tpa_dual``, with the block's
Liberty view in ``BLOCK_LIB``) and compares the arrival of ``clk`` and
``axi_clk`` at each instance's pins. A timing model of the block counts as a
register of both clocks in ``all_registers``, so the first run on a top listed
``u_channel0/axi_clk`` among the ``clk`` registers. Macro pins are now left out
of the register lists and reported on their own. On the block this removes the
six SRAM clock pins from the ``clk`` registers.

.. list-table::
   :header-rows: 1

   * - clk registers at SS, 12-tap trial
     - Before
     - After
   * - Pins
     - 7,331
     - 7,325
   * - Min, mean, max (ps)
     - 323.6, 359.5, 396.4
     - 323.6, 359.5, 396.4

Failures on bad inputs
----------------------

The bad inputs are in tests/cases/own_checks. ``bad_outline.tcl`` writes a
300 x 100 um block with two SLVT inverters, one LVT inverter and a tap.
``skewed_top.tcl`` links the synthesized top with the block's abstract, puts
every instance at one point and hangs ``u_channel1/axi_clk`` behind eight
BUFx2 cells. ``no_axi_clk.tcl`` disconnects the ``axi_clk`` port of a block
database from its tree. The JSON files copy the layout of signoff's report
with a drop over the limit and with a drop that was not measured. The three
databases are written into build/own_checks by::

   $ openroad -no_init -exit tests/cases/own_checks/bad_outline.tcl
   $ BLOCK_LEF=build/tpa_dual/provisional/tpa.lef openroad -no_init -exit tests/cases/own_checks/skewed_top.tcl
   $ ODB=build/flow_t12/base/6_cts.odb openroad -no_init -exit tests/cases/own_checks/no_axi_clk.tcl

Run from the project's root, each command below exits with status 1::

   $ ODB=build/own_checks/bad_outline.odb openroad -no_init -exit scripts/slvt_share.tcl
   slvt_share: left out class CORE_WELLTAP, 1 instances
   slvt_share: 2 of 3 standard cells are SLVT, 66.67% (limit 28.0%)
   Error: slvt_share.tcl, 43 slvt_share: FAIL 66.67% is over 28.0%

   $ FLOORPLAN_ODB=build/own_checks/bad_outline.odb ODB=build/own_checks/bad_outline.odb \
       openroad -no_init -exit scripts/outline_report.tcl
   outline_report: starting utilization 0.0% (target 53.0% within 1.0)
   outline_report: FAIL starting utilization 0.0%
   outline_report: die 300.000 x 100.000 um, aspect 3.000
   outline_report: core 296.544 x 96.760 um, aspect 3.065
   outline_report: FAIL die aspect ratio 3.000 is outside 1.0 to 1.5
   outline_report: FAIL core aspect ratio 3.065 is outside 1.0 to 1.5
   Error: outline_report.tcl, 104 outline_report: 3 failures

   $ ODB=build/own_checks/no_axi_clk.odb CORNER=slow openroad -no_init -exit scripts/clock_report.tcl
   clock_report: slow clk registers 7325 pins, insertion min 323.6 mean 359.5 max 396.4 ps, skew 72.8 ps
   clock_report: FAIL axi_clk reaches no register
   Error: clock_report.tcl, 148 clock_report: 1 clock faults

   $ DESIGN=tpa_dual BLOCK_LIB=build/tpa_dual/provisional/tpa_slow.lib \
       ODB=build/own_checks/skewed_top.odb CORNER=slow openroad -no_init -exit scripts/clock_report.tcl
   clock_report: slow u_channel0 clk 325.5 ps, axi_clk 574.6 ps, skew 249.1 ps (limit 25)
   clock_report: FAIL u_channel0 clk to axi_clk skew 249.1 ps
   clock_report: slow u_channel1 clk 325.5 ps, axi_clk 974.7 ps, skew 649.3 ps (limit 25)
   clock_report: FAIL u_channel1 clk to axi_clk skew 649.3 ps
   Error: clock_report.tcl, 148 clock_report: 2 clock faults

   $ DESIGN=tpa_dual ODB=build/own_checks/skewed_top.odb CORNER=slow openroad -no_init -exit scripts/clock_report.tcl
   Error: clock_report.tcl, 30 clock_report: no SS timing view of tpa (BLOCK_LIB=)

   $ python3 scripts/ir_drop_sum.py tests/cases/own_checks/ir_block.json tests/cases/own_checks/ir_top_over.json
   ir_drop_sum: VDD block 0.820% + top 2.400% = 3.220% (limit 3.0%) over
   ir_drop_sum: VSS block 0.610% + top 1.100% = 1.710% (limit 3.0%) ok
   ir_drop_sum: FAIL 1 of 2 rails over 3.0%

   $ python3 scripts/ir_drop_sum.py tests/cases/own_checks/ir_block.json tests/cases/own_checks/ir_top_unmeasured.json
   ir_drop_sum: FAIL tests/cases/own_checks/ir_top_unmeasured.json gives no drop for VDD: VDD is not in one piece; see the check grid

   $ python3 scripts/ir_drop_sum.py
   ir_drop_sum: reading build/signoff/tpa/report.json (block)
   ir_drop_sum: FAIL build/signoff/tpa/report.json has no ir check (run verdict FAIL)

The crafted top has no clock tree, so both channels miss. Only the eight
buffers separate ``u_channel1`` from ``u_channel0`` (400 ps at SS).

Figures on the routed top
-------------------------

The clock report and the IR sum then ran on the routed top (flow of commit
febbeeb) and on both levels' sign-off runs. The clock report read the top's
final database with the SPEF of its finish stage and the block's views of each
corner. It fails both corners, each on one channel::

   clock_report: slow u_channel0 clk 276.6 ps, axi_clk 289.6 ps, skew 13.0 ps (limit 25)
   clock_report: slow u_channel1 clk 252.5 ps, axi_clk 210.5 ps, skew -42.1 ps (limit 25)
   clock_report: FAIL u_channel1 clk to axi_clk skew -42.1 ps
   clock_report: fast u_channel0 clk 156.6 ps, axi_clk 181.6 ps, skew 25.1 ps (limit 25)
   clock_report: FAIL u_channel0 clk to axi_clk skew 25.1 ps

``make ir-drop-sum`` read the block's run of ``block_route.rst`` and the top's
run of ``top_layout.rst``, and passes::

   ir_drop_sum: VDD block 0.765% + top 0.247% = 1.012% (limit 3.0%) ok
   ir_drop_sum: VSS block 0.658% + top 1.920% = 2.579% (limit 3.0%) ok
   ir_drop_sum: PASS

Not checked
-----------

- The SLVT share, outline and block clock figures above are from detailed
  placement and from the 12-tap trial tree. The block's final database has its
  own figures in the README, from the same scripts.
- ``make own-checks`` hands the clock report signoff's SPEF when it exists,
  but signoff keeps none after its run, so the report would fall back to
  estimated parasitics. The top's clock report above was therefore run by hand
  with ``SPEF=build/tpa_dual/base/final.spef``.
- ``make signoff`` has not been run. Its steps were read with ``make -n`` only.
