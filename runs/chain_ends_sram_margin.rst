Chain ends and the ECO's SRAM margin
====================================

This build took the design from an empty build folder through ``make
signoff`` with two flow steps added in 9a1ccfe:

- once the clock tree is built, each scan chain ends on a register that no
  clock gate clocks and that arrives within 10 ps of its clock's mean
  (``flow/scripts/scan_ends.tcl``, sourced by ``flow/scripts/cts.tcl``);
- while the ECO legalizes its new and resized cells, a placement blockage
  that reaches 1 um beyond each SRAM keeps them off the SRAMs' sides
  (``flow/scripts/eco.tcl``).

The RTL, the constraints and every other stage are those of release 1.2
(d0ab006 and the documents after it, up to 297ada3).

Verdicts:

- The block ``tpa``: SIGNOFF OPEN with 28 checks passed, open on the mutants
  check alone (25 of 30, the pending ``tool:`` row). Clocks passes: the
  port registers' skew is 41.6 ps at SS against at most 50 ps, and 0 of 124
  port registers are over. Routing passes with 0 violations.
- The top ``tpa_dual``: SIGNOFF OPEN with 28 checks passed, open on its
  levels check alone, which reads the block's OPEN.
- ``make signoff``: every step passed (`The top and the own checks`_).

How it was run
--------------

The machine had fifteen cores and 47 GB, and its build folder was empty.
The block's stages through detailed placement ran with ``make -C flow
detail`` from 22:01 UTC on the checkout of 297ada3, whose inputs to those
stages are the same as 9a1ccfe's. ``make signoff`` ran from 22:34:30 UTC on
the working tree that was committed as 9a1ccfe at 22:36; the flow files were
already those of the commit, and only the wording of the specification
changed after the start. ``make signoff`` found the stages through detailed
placement stamped and started at the clock tree. No stage ran twice.

Stage times of the block (``build/flow/base/figures.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Release 1.2
   * - floorplan
     - 16
     - 13
   * - placement
     - 1,233
     - 1,006
   * - repair
     - 172
     - 150
   * - detailed placement
     - 24
     - 23
   * - clock tree
     - 562
     - 581
   * - global route
     - 660
     - 708
   * - detailed route (12 threads, 0 violations)
     - 1,457
     - 1,409
   * - ECO (repair, one route, extraction)
     - 1,397
     - 2,635 in the last of four runs
   * - block-gds step of ``make signoff`` (clock tree to GDS)
     - 4,318
     - n/a
   * - views
     - 1,362
     - 1,335
   * - the block's signoff
     - 956
     - 1,493

Chain ends
----------

The placement and the clock tree came out as in release 1.2: the same chain
ended on ``u_error_unit/g_bin[1].u_bin/g_stat[3].stat_q[8]``, which failed
the port skew there at 53.6 ps. The clock tree stage's log
(``build/flow/base/logs/cts.log``) gives each chain's end at the stage's own
parasitics, the offset being the larger of SS and FF from the clock's mean:

.. list-table::
   :header-rows: 1

   * - Chain
     - Last flop before
     - Last flop after, taken from
     - Distance
   * - 0
     - ``u_lag_array/g_cross[3].u_correlator/total[2]``, gated, 7.9 ps
     - ``u_buffer/host_data[5]``, chain 0, 9.0 ps
     - 55.5 um
   * - 1
     - ``u_error_unit/g_bin[6].u_bin/g_stat[2].stat_q[20]``, gated, 2.8 ps
     - ``u_solver/u_fma/s3_exp[7]``, chain 5, 9.0 ps
     - 37.4 um
   * - 2
     - ``u_error_unit/g_bin[1].u_bin/g_stat[3].stat_q[8]``, gated, 23.2 ps
     - ``u_solver/build_stat_delay[0]``, chain 3, 4.1 ps
     - 50.8 um
   * - 3
     - ``u_lag_array/g_cell[10].u_cell/total[12]``, gated, 17.9 ps
     - ``u_sequencer/phase[0]``, chain 5, 7.0 ps
     - 43.1 um
   * - 4
     - ``u_solver/u_fma/a_q[1]``, free, 11.0 ps
     - ``u_solver/u_fma/a_q[4]``, chain 5, 9.3 ps
     - 1.6 um
   * - 5
     - ``u_lag_array/g_cell[8].u_cell/tap[4]``, gated, 17.5 ps
     - ``u_sequencer/elapsed[1]``, chain 5, 6.5 ps
     - 21.7 um
   * - 6
     - ``u_solver/u_fma/s1_product_low[18]``, free, 6.5 ps
     - kept
     -
   * - 7 (``axi_clk``)
     - ``u_axi/host_req``, free, 3.2 ps
     - kept
     -

The chains now hold 1,046, 1,047, 1,047, 1,046, 1,047, 1,043, 1,046 and 79
flops (chains 0 to 7). ``scripts/scan_flush.sh`` in ``make signoff`` shifted
every chain of the final netlist with 0 mismatches and found the lengths and
polarities that ``scan_chains.txt`` gives: chains 0, 3 and 6 true, the rest
inverted.

Signoff's clocks check, on its own extraction (``build/signoff/tpa``)::

   port_skew/func/SS/clk: 0.041629 ns (at most 0.05),
     u_error_unit/g_bin[6].u_bin/g_stat[3].stat_q[8]$_SDFF_PP0_/CLK at 0.3491,
     mean 0.3075; 0 of 124 port registers over
   port_skew/func/TT/clk: 0.02728 ns (at most 0.05), same register
   port_skew/func/FF/clk: 0.023067 ns (at most 0.05),
     u_capture/port_sample[27]$_DFF_P_/CLK at 0.1971, mean 0.174
   port_skew/func/SS/axi_clk: 0.0030105 ns (at most 0.1), u_axi/host_req

The register that now sets the port skew is chain 3's first flop. Its scan
input hangs on ``scan_in[3]``, which makes it a port register as well, and it
sits behind a clock gate, 41.6 ps from the mean at SS. The step ends the
chains only; it leaves the first flops where the stitch put them, so a later
layout can bring a gated first flop over the limit. This is listed as an
open item in the README.

The ECO
-------

From ``build/flow/base/logs/eco.log``::

   tpa: eco starts from 0 routing violations and 2 failing checks
   [INFO RSZ-0051] Resized 51 instances: 0 up, 0 up match, 0 down, 51 VT
   [INFO RSZ-0046] Found 249 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 190 hold buffers.
   tpa: eco 0 new cells within 1.0 um of an SRAM
   tpa: eco changed 263 cells on 566 nets and swapped 51 to another threshold voltage
   tpa: eco violations 0

The route ran once, without a stop, in four passes with 370, 88, 86 and 0
violations, so no net was freed and routed again. After the ECO: setup +3.7 ps and hold +13.6 ps at SS and
+11.0 ps at FF on the stage's extraction; 108,482 cells.

Before the build, the blockage was tried on this build's detailed placement
in a scratch session: with every cell locked except the 952 within 1 um of an
SRAM, the legalizer moved all 952 out of the blockages; with the cells within
1 um locked and the 3,480 cells 1 to 3 um away freed, none came within 1 um.
``check_placement`` passed in both once the blockages were removed.

Block figures
-------------

Signoff of the block (``build/signoff/tpa/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - This build
     - Release 1.2
   * - setup / hold (signoff slack)
     - +3.7 ps / +11.9 ps (FF), +13.7 ps at SS
     - +2.6 ps / +11.7 ps (FF), +12.2 ps at SS
   * - port register skew at SS
     - 41.6 ps, pass
     - 53.6 ps, FAIL
   * - router violations
     - 0
     - 1
   * - power / clock power
     - 56.356 / 4.796 mW
     - 56.348 / 4.799 mW
   * - cells' power (power less the macros' 32.949 mW)
     - 23.406 mW
     - 23.398 mW
   * - cell area, placed cells
     - 12,754 um2, 105,131
     - 12,756 um2, 105,165
   * - wire length
     - 489,427 um
     - 489,072 um
   * - static IR, VDD
     - 0.764%
     - 0.764%

``scripts/clock_report.tcl`` on the final database with signoff's
parasitics gives the ``clk`` registers 88.2 ps of skew at SS (297.3 to
385.5 ps, mean 329.9) and 52.4 ps at FF (168.7 to 221.1 ps); release 1.2 gave
90.3 and 56.8 ps. The pending row ``clock_skew`` stays.

.. image:: block_chain_ends.png

The final block, drawn by ``flow/scripts/picture.tcl`` from
``build/flow/base/final.odb``.

The top and the own checks
--------------------------

``make signoff`` ended at 01:32:29 UTC with every step passed (exit 0), 2 h
58 min after its start; with the stages through detailed placement (33
minutes before it) the build took about 3 h 31 min. Steps and times
(``build/signoff_times.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
     - Result
   * - block-gds (clock tree to GDS)
     - 4,318
     - passed
   * - block-views
     - 1,362
     - passed
   * - signoff-block
     - 956
     - passed (SIGNOFF OPEN: mutants)
   * - top-gds
     - 2,162
     - passed
   * - signoff-top
     - 1,316
     - passed (SIGNOFF OPEN: levels)
   * - slvt-share, outline, scan-flush, xcheck
     - 6, 4, 101, 1
     - passed
   * - clock-block-slow, clock-block-fast, clock-top-slow, clock-top-fast
     - 68, 68, 12, 9
     - passed
   * - ir-drop-sum
     - 0
     - passed
   * - flat-timing
     - 716
     - passed
   * - view-arcs
     - 805
     - passed

The top ``tpa_dual``: SIGNOFF OPEN with 28 checks passed, open on its levels
check alone, which reads the block's OPEN. Setup +32.0 ps (``ch1_coef_ready``
to ``_4690_``), hold +4.7 ps at FF (the top's own scan link ``_4719_`` to
``_4720_``), +22.9 ps at SS; worst slew 255.8 ps at SS (limit 320); 0 router
violations, 39,815 um of wire, 593.9 um2 of cells; static IR 0.238% (VDD)
and 1.850% (VSS). ``scripts/clock_report.tcl`` gives the skew between each
instance's ``clk`` and ``axi_clk`` pins as 7.7 and 2.6 ps at SS and 6.1 and
-1.3 ps at FF (limit 25).

The own checks:

- SLVT share 1.12% (1,175 of 105,131 cells; limit 28%); outline aspect 1.354,
  utilization 56.7%.
- Summed IR drop: VDD 0.764% + 0.238% = 1.002%, VSS 0.659% + 1.850% =
  2.509% (limit 3.0%).
- Flat timing across both levels (func and scan shift): setup +3.7 ps at SS,
  hold +18.8 ps at SS and +4.7 ps at FF; every loaded net annotated, no
  endpoint unconstrained.
- View comparison: no net optimistic by over 1 ps at either corner (worst
  +0.0 ps on hold, +0.2 ps on setup, at both corners).
- The scan flush and the four-state reset check passed.

``signoff run --release`` was not run on this build, and ``runs/signoff.csv``
still holds release 1.2's record; neither level could pass ``--release``
while the mutants row is open.
