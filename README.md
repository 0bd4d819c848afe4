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

The RTL is frozen at ab0a8da. **Neither level is signed off.**

The block's final database is still the one of commit 2d52515 (flow scripts
of 0ae8c60), routed in detail for two iterations with 4,575 routing
violations left, and its whole `signoff` run is SIGNOFF FAIL (routing, drc,
lvs, slack and electrical fail, mutants open). Its slew and port-buffer misses
are now diagnosed and repaired in the flow's ECO stage (a tie cell for each
constant input, a buffer at each input port), but the repaired block has not
been routed yet: its route restarts from the guides and takes hours
([block_eco](runs/block_eco.rst)).

The top `tpa_dual` has been taken on the views of that database through its clock trees,
global and detailed route (17 router violations after iteration 5) to a final
database and GDS, with the flow of commit febbeeb, and its whole `signoff`
run has been made on it. It is SIGNOFF FAIL: slack, clocks, electrical,
routing, drc and lvs stay open, and 17 checks failed only on pending rows
written before the layout existed, which pass in a run of those checks alone
once the rows are removed. Its clock tree was balanced on placement estimates
that cross the instances, so on route parasitics its registers see `clk` up to
150 ps late, and hold fails at both corners
([top_layout](runs/top_layout.rst)). Flat timing across both levels fails,
and the IR drop summed over both levels passes. Every miss of both levels is
listed in signoff/pending.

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
| Static IR drop | 1.0% per rail in the block, 3% summed | block 0.77% (VDD) and 0.66% (VSS); top 0.25% and 1.92%; summed 1.01% and 2.58% | signoff ir at both levels, scripts/ir_drop_sum.py |
| Routing, DRC, LVS | clean | fail: 329 shorts, 21,252 M2 minimum-area misses and 22,147 V1 enclosures from the unfinished route | signoff routing, drc, lvs, 2d52515 |
| Antennas | clean | not applicable: the kit has no antenna rules | signoff antenna |
| Top `tpa_dual`: setup and hold after routing | met | setup -260 ps at SS (scan inputs of `u_channel1`), hold -22.9 ps at SS and -80.3 ps at FF | signoff slack on the top, [top_layout](runs/top_layout.rst), flow of febbeeb |
| Top routing | no violation | 17 after iteration 5 (3 M3 spacings in signoff's check), one VDD-to-VSS short in LVS | signoff routing and lvs on the top, [top_layout](runs/top_layout.rst) |
| Top clock pins, skew between an instance's `clk` and `axi_clk` | at most 25 ps | -42.1 ps at SS (`u_channel1`), 25.1 ps at FF (`u_channel0`) | scripts/clock_report.tcl with `DESIGN=tpa_dual` on the top's final database and SPEF |
| Flat timing across both levels | met | fail: setup -2.1 ps (func, SS), hold -113.1 ps (SS) and -129.7 ps (FF), and drivers without parasitics in each level | scripts/flat_timing.sh, [top_layout](runs/top_layout.rst) |

## Open items

- The repaired block (tie cells, port buffers, timing repair) must be routed
  in detail to the end by `make -C flow eco_route`, in a session of its own
  because the router starts again from the guides. Then the final database,
  the views and a new sign-off run follow, and the top is rebuilt on the new
  views. Its first pass left 5,857 violations in 49 minutes on twelve
  threads, against 28,358 in the first route, and the router's M2
  end-of-line violations and its 35 GB of memory are not yet understood.
- The block's global-route and detailed-placement stages now count overflow
  from the report's entries. Their inputs changed, so the next `make` reruns
  the block from detailed placement.
- The top's `clk` tree: its port stands on the south edge, its trunk crosses
  `u_channel0` and its leaves reach the registers east of `u_channel1`. The
  tree builder sized it on estimates that cross the instances, so the top's
  registers see `clk` up to 744 ps at SS against the 594 ps it was balanced
  for. The clock ports, the register placement and the tree on route
  parasitics must be reworked.
- The top's scan inputs of `u_channel1` miss setup by up to 260 ps on about
  150 um of wire in half a clock period.
- The top's router keeps 14 M7 spacing violations between wires on reserved
  tracks over `u_channel0` and the floorplan's 80 nm M7 blockages, which want
  72 nm of space. The final database drops the blockages, and signoff's
  routing check does not see them.
- One VDD-to-VSS short in the top's LVS, not yet located.
- Flat timing reads the block's SPEF from its views and the top's from its
  finish stage, because signoff keeps no SPEF, and 361 top drivers and 833 of
  each instance have no full parasitics there.
- The clock gates' branches are balanced only where they arrive early. The
  late multiplier of lag cell 6 arrives 60 ps after the ungated registers,
  which sets a register skew of 104 ps.
- Nine M2 shapes of the block's database are missing from the GDS streamed
  from the DEF.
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
