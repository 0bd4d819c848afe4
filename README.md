# Parana-TPA

Parana-TPA adapts the equalizer, the partial-response target and the noise
predictors of one read channel in a dual-actuator hard-disk controller. It
captures a calibration sector of 8,192 sample and decision pairs into four
SRAM banks, correlates it in a lag array, solves the equalizer and target in
FP32 by Cholesky, runs the sector again through the new equalizer to collect
the error covariance in eight bins, and solves a two-tap noise predictor and a
noise scale for each bin. The results leave on a valid/ready coefficient port,
and the host controls the block over AXI4-Lite. The block is a hard macro in
ASAP7 for 1.0 GHz at the slow corner, and the top `tpa_dual` places it twice.

![Routed block](runs/block_route.png)

The block is built with 12 equalizer taps (`rtl/tpa_pkg.sv`). The
specification is in [doc/specification.rst](doc/specification.rst), the ports
and registers in [doc/interface.rst](doc/interface.rst), the review of the
plan in [doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/runs.rst](runs/runs.rst).

## Status

The RTL is frozen at ab0a8da. The block has been taken through the clock
trees, global route and two iterations of detailed routing to a final
database and GDS, with 4,575 routing violations left, and the whole
`signoff` run has been made on it (SIGNOFF FAIL: routing, drc, lvs, slack and
electrical fail, mutants open, all listed in signoff/pending). The top
`tpa_dual` has been placed and routed globally on provisional views of the
block, and its clock-tree stage stopped in hold repair on the final views,
so its sign-off run (SIGNOFF FAIL) could judge only its sources: lock,
design, size, bench, coverage and mutants pass.
**Neither level is signed off.** The block's figures come from commit 2d52515
(flow scripts of 0ae8c60, detailed route stopped after iteration 1 with
`DETAIL_ROUTE_END_ITER=1`) and its sign-off run of that database.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Coefficients bit-exact against the model | every word | 11 block runs and 2 dual runs pass | signoff bench, ab0a8da (RTL) |
| Adaptation cycles without stalls | at most 24,000 | 13,346 | signoff bench (workload), ab0a8da |
| Setup at SS, 1.0 GHz, after routing | met | -2.1 ps, 2 endpoints (signoff slack and OpenRCX agree) | signoff slack, [block_route](runs/block_route.rst), 2d52515 |
| Hold at SS and FF after routing | met | +6.3 ps (SS), -2.7 ps (FF, 9 endpoints) | signoff slack, [block_route](runs/block_route.rst), 2d52515 |
| AXI clock at SS | met | +356.0 ps at global route | [block_route](runs/block_route.rst) |
| Routing | no violation | 4,575 after detailed-route iteration 1 | [block_route](runs/block_route.rst) |
| Global route | no overflow | 0 congested gcells | [block_route](runs/block_route.rst) |
| Cells | planned about 50,000 | 98,244 at synthesis, TAPS 12 (planned size corrected); 106,534 after repair | [first_synthesis](runs/first_synthesis.rst), [block_route](runs/block_route.rst) |
| Outline | aspect 1:1 to 1.5:1 at 53% | 196.992 x 145.530 um core, 1.354, 52.7% at the floorplan, 56.8% routed | scripts/outline_report.tcl on the final database, 2d52515 |
| SLVT share | at most 28% | 1.51% (1,554 of 103,183 cells) | scripts/slvt_share.tcl on the final database, 2d52515 |
| Clock skew at the registers | no limit set; signoff clocks passes | 105.0 ps at SS (288.0 to 393.0 ps), 57.0 ps at FF, signoff's parasitics | scripts/clock_report.tcl on the final database, 2d52515 |
| Pin edges, reserved M7 tracks, chains | as specified | pass (194 ports, 1,044 tracks, 8 chains) | scripts/check_floorplan.tcl on the placed database |
| Scan shift through every chain | every chain flushes | pass on the final netlist (7 x 1,046 and 1 x 79 flops) | [scan_and_flat_timing](runs/scan_and_flat_timing.rst), 2d52515 |
| Coverage | 90% lines and branches | 98.5% and 97.5% | signoff coverage, ab0a8da |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 85% (17 of 20) | [function_checks](runs/function_checks.rst) |
| Static IR drop | 1.0% per rail in the block, 3% summed | 0.77% in the block; the top not measured | signoff ir, 2d52515 |
| Routing, DRC, LVS | clean | fail: 329 shorts, 21,252 M2 minimum-area misses and 22,147 V1 enclosures from the unfinished route | signoff routing, drc, lvs, 2d52515 |
| Antennas | clean | not applicable: the kit has no antenna rules | signoff antenna |
| Flat timing across both levels | met | not run: the top is not routed | |

## Open items

- Detailed routing was stopped after iteration 1 with 4,575 violations, so
  the final database and GDS are not clean, and signoff's routing, drc and lvs
  fail on them. Each iteration takes about 50
  minutes on twelve threads, and the counts fell from 28,358 to 4,575, so the
  next run routes to the end. The ECO stage then repairs the last setup and
  hold misses (-2.1 ps setup at SS, -2.7 ps hold at FF).
- The clock gates' branches are balanced only where they arrive early. The
  late multiplier of lag cell 6 arrives 60 ps after the ungated registers,
  which sets a register skew of 104 ps.
- The top has been placed, clock-balanced and routed globally on provisional
  views of the block (setup +11.4 ps, hold +16.1 ps at SS and +10.1 ps at FF),
  but not detailed-routed. Its sign-off run, the flat timing across both
  levels and the IR drop summed over both levels are not done.
- The flow inserts no port buffers, so 11 inputs meet logic directly
  (signoff electrical), and 849 pins exceed the slew limit on nets that are
  not yet diagnosed.
- Nine M2 shapes of the database are missing from the GDS streamed from the
  DEF.
- One mutant short of the 85% bar over all modules: the five survivors cannot
  be reached by any legal input (signoff/pending gives each reason).
- CI takes about 45 minutes against the aim of 20 minutes, mostly in
  synthesis and timing-driven global placement of 100,000 cells.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the model's tests, the store map check at TAPS 12, 18 and
20, `signoff run --only lock,design,bench,mutants` at both levels, the
four-state reset check in Icarus, the block's flow through global placement
with its checks, and `signoff run --early` at both levels.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | all testbench runs outside signoff, with their times |
| `make units` | the unit benches of the solver, datapath, control and AXI |
| `make cases` | regenerates the test sectors in tests/cases from the model |
| `make synth`, `floorplan`, `place`, `repair`, `detail` | the block's flow stages, each rerun when its inputs' content changes |
| `make -C flow cts global_route detail_route eco eco_route finish` | the block's stages after placement, to the final database and GDS |
| `make -C flow views` | the hand-off views: LEF with the reserved M7 tracks open, Liberty at SS, TT and FF, SPEF, netlist, GDS and constraints |
| `make -C flow/tpa_dual layout` | the top's layout on the block's views |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at both levels and the own checks (hours) |
| `make own-checks` | the SLVT share, outline, clock and summed IR checks on what is built |

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys
(read_slang built in), the ASAP7 platform, Verilator 5, Icarus Verilog 13,
Python 3 and GNU make. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of `tpa`, its units and wrappers, and `tpa_dual` |
| tb/ | testbenches of both levels, the four-state check and the SRAM and clock-gate models |
| model/ | the bit-exact reference model, its tests and the sector generator |
| tests/ | generated test sectors and expected results (cases/), unit benches (unit/) |
| flow/ | synthesis settings, constraints by mode, the Tcl stages and their Makefile |
| signoff/ | the sign-off configurations, the specification's limits and the open items |
| designs/ | the design descriptions that signoff reads |
| doc/ | specification, interface and design review |
| runs/ | the runs table, run records and the layout picture |
