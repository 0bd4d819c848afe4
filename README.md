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
and registers in [doc/interface.rst](doc/interface.rst), the integration notes
for the top level in [doc/integration.rst](doc/integration.rst), the review of
the plan in [doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/runs.rst](runs/runs.rst).

## Status

The RTL is frozen at ab0a8da. **Neither level is signed off.**

Both levels were rebuilt from an empty build folder with the flow of fea8743
(block) and 363b096 (top). The block is routed once, on a power grid whose
via stacks are one cut wide on the M3 track grid, with tie cells and port
buffers put in before routing. Its detailed route stops after two passes,
and an ECO stage repairs hold on the extracted route and routes two more
passes ([block_single_route](runs/block_single_route.rst)). Its `signoff`
run meets setup and hold at every corner and mode, and fails on the
unfinished route: 4,000 router violations (2,933 in signoff's count), 162
DRC markers in the sampled windows and 184 LVS shorts. Two slew pins 2.7 ps
over the limit and two scan outputs without a buffer stay open as well.

The top `tpa_dual` is routed clean on the block's views, and its clock pins
are balanced on the extracted route to within 10 ps at each instance
([top_final](runs/top_final.rst)). Its `signoff` run fails on two nets that
the routed balance left open, on one hold path of 4.9 ps at FF from
`scan_in[17]`, on slew at seven pins of the AXI bus over `u_channel1`, and
on DRC at the M4 pads of the top's own power stacks (16,105 markers in the
sampled windows). Its `parasitics` and `clocks` checks fail only for the two
open nets and a pending row that its clocks no longer need. Flat timing
across both levels meets setup and misses hold by up to 38.6 ps. Every miss
of both levels is listed in signoff/pending.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Coefficients bit-exact against the model | every word | every bench run passes at both levels | signoff bench, ab0a8da (RTL) |
| Adaptation cycles without stalls, TAPS 12 (as built) | at most 24,000 | 13,346 | signoff bench (workload) and `make throughput`, ab0a8da (RTL) |
| Adaptation cycles without stalls, TAPS 16 | at most 24,000 | 15,526 | `make throughput` (workload, cases from the model at TAPS 16), ab0a8da (RTL), d82d0a2 |
| Adaptation cycles without stalls, TAPS 18 | at most 24,000 | 16,854 | `make throughput` (workload, cases from the model at TAPS 18), ab0a8da (RTL), d82d0a2 |
| Setup at SS, 1.0 GHz, after routing | met | +9.7 ps | signoff slack, [block_single_route](runs/block_single_route.rst), fea8743 |
| Hold at SS and FF after routing | met | +9.6 ps | signoff slack, [block_single_route](runs/block_single_route.rst), fea8743 |
| AXI clock at SS | met | +404.2 ps (OpenRCX) | [block_single_route](runs/block_single_route.rst), fea8743 |
| Routing | no violation | 4,000 router violations after the ECO's route, 2,933 in signoff's count (300 shorts) | signoff routing, [block_single_route](runs/block_single_route.rst), fea8743 |
| Global route | no overflow | 0 congested gcells | [block_single_route](runs/block_single_route.rst), fea8743 |
| Cells | planned about 50,000 | 98,244 at synthesis, TAPS 12 (planned size corrected); 107,369 routed | [first_synthesis](runs/first_synthesis.rst), [block_single_route](runs/block_single_route.rst) |
| Outline | aspect 1:1 to 1.5:1 at 53% | 196.992 x 145.530 um core, 1.354, 52.7% at the floorplan, 56.7% routed | scripts/outline_report.tcl on the final database, fea8743 |
| SLVT share | at most 28% | 1.37% (1,426 of 104,018 cells) | scripts/slvt_share.tcl on the final database, fea8743 |
| Clock skew at the registers | no limit set; signoff clocks passes | 103.4 ps at SS (290.9 to 394.3 ps), 55.6 ps at FF, signoff's parasitics | scripts/clock_report.tcl on the final database, fea8743 |
| Pin edges, reserved M7 tracks, chains | as specified | pass | scripts/check_floorplan.tcl in CI on a clean checkout of a42ffa5 |
| Scan shift through every chain | every chain flushes | pass on the final netlist (7 x 1,046 and 1 x 79 flops) | scripts/scan_flush.sh, fea8743 |
| Coverage | 90% lines and branches | 98.5% and 97.5% | signoff coverage, ab0a8da |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 85% (17 of 20); the five survivors change no port, and their proofs stop at a fixed CPU limit (pending row `tool:`) | [mutants](runs/mutants.rst) |
| Static IR drop | 1.0% per rail in the block, 2.0% in the top, 3% summed | block 0.77% (VDD) and 0.66% (VSS); top 0.25% and 1.92%; summed 1.02% and 2.58% | signoff ir at both levels, scripts/ir_drop_sum.py, fea8743 and 363b096 |
| DRC, LVS | clean | fail: 162 DRC markers on M4 to V5 in 63 sampled windows, 184 LVS shorts, from the unfinished route | signoff drc and lvs, fea8743 |
| Antennas | clean | not applicable: the kit has no antenna rules | signoff antenna |
| Top `tpa_dual`: setup and hold after routing | met | setup +30.4 ps; hold -4.9 ps at FF, `scan_in[17]` into the top's chain 17 | signoff slack on the top, [top_final](runs/top_final.rst), 363b096 |
| Top routing | no violation | 0 router violations; 2 nets of the routed balance open | signoff routing on the top, [top_final](runs/top_final.rst), 363b096 |
| Top clock pins, skew between an instance's `clk` and `axi_clk` | at most 25 ps | 9.4 and -7.7 ps at SS, 6.9 and -2.1 ps at FF | scripts/clock_report.tcl with `DESIGN=tpa_dual` and signoff's parasitics, 363b096 |
| Flat timing across both levels | met | setup met (+9.7 ps at SS); hold -22.4 ps (func, SS), -29.7 ps (func, FF), -38.6 ps (shift, SS), -28.2 ps (shift, FF) | scripts/flat_timing.sh on signoff's netlists and parasitics, [top_final](runs/top_final.rst) |

## Open items

- The block's route is not clean. Two passes leave about 3,400 violations,
  most of them M2 end-of-line keep-outs, and the ECO's reroute adds some
  back. A route run to the end on the single-cut grid has not been tried.
  The stacks' M4 pads still stand 6 nm off the M4 track grid.
- The block's router and the ECO's router pass over the whole block however
  few nets changed, about 20 minutes a pass on twelve threads.
- The top's routed balance put its delay buffers in before the incremental
  global route started, so two new nets got no guide and stayed open. The
  flow now starts the incremental route first. A four-thread trial with that
  fix routed every net, but the top's final database has not been rebuilt
  with it.
- The top's own power stacks are as wide as the strap, and their M4 pads
  break M4.W.3 by the thousand in the top's DRC. The block's single-cut stacks
  in the top cut those markers by 85% in a trial, but made `u_channel1`'s
  `clk` pin 213 ps later, for a cause not yet traced
  ([top_final](runs/top_final.rst)). The markers left lie inside the block
  beside the stores' M4 supply pins, where the block's own sampled DRC did
  not look.
- Flat timing misses hold by 22 to 39 ps where the top's sign-off on the
  block's views passes: between the block's `s_axi_rdata` registers and the
  top's AXI slices, and on the clk-to-axi_clk paths inside an instance. Its
  counts of drivers without parasitics are mostly the tree builder's dummy
  loads, whose outputs drive no net, and nets that cross an instance's edge,
  where each level's SPEF covers its own side.
- The block buffers its inputs at the ports but not its outputs, and the
  last flops of chains 5 and 7 drive their scan outputs and logic together.
- The clock gates' branches are balanced only where they arrive early, which
  sets a register skew of about 103 ps at SS.
- One mutant short of the 85% bar over all modules: the five survivors cannot
  be reached by any legal input (signoff/pending gives each reason).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the model's tests, the store map check at TAPS 12, 18 and
20, `signoff run --only lock,design,bench,mutants,coverage` on the block and
`--only lock,design,bench,mutants` on the top, the four-state reset check in
Icarus, the planned-size check on the synthesized netlist, the block's flow
through global placement with its checks, and `signoff run --early` at both
levels.

`.ci/run` calls `make -k -j 8 --output-sync=target`, so the steps run side by
side and each prints its output in one piece when it ends. The block's
synthesis, floorplan and placement form the longest chain and start first. The
signoff runs beside them are started with `nice`, so that the chain keeps its
cores, and each writes a folder of its own under `build/signoff/`.

CI floorplans and places the block in `build/flow/ci`, apart from the sign-off
stages in `build/flow/base`, from the same synthesized netlist. Its placement,
`flow/scripts/place_ci.tcl`, runs the flow's own placement script with the
timing-driven passes taken out. Those passes buffer and resize the netlist and
time it again, and no CI check depends on them. The CI database therefore has
neither the repair buffers nor the placed slack of the flow, and the figures in
`build/flow/ci/figures.txt` are not the flow's. The constraint, macro and
supply checks, the floorplan and scan check and the early sign-off read it as
they read the flow's placement before. You get the timing-driven placement
from `make place` and `make signoff`. A clean checkout took 611 s on six cores
of a loaded machine, against 2,513 s before, at 1cd3095.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | all testbench runs outside signoff, with their times |
| `make units` | the unit benches of the solver, datapath, control and AXI |
| `make cases` | regenerates the test sectors in tests/cases from the model |
| `make synth`, `floorplan`, `place`, `repair`, `detail` | the block's flow stages, each rerun when its inputs' content changes |
| `make -C flow cts global_route detail_route eco finish` | the block's stages after placement, to the final database and GDS |
| `make -C flow views` | the hand-off views: LEF with the reserved M7 tracks open, Liberty at SS, TT and FF, SPEF, netlist, GDS and constraints |
| `make -C flow/tpa_dual layout` | the top's layout on the block's views |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at both levels and the own checks (hours) |
| `make own-checks` | the SLVT share, outline, clock and summed IR checks on what is built |
| `make throughput` | the workload's adaptation cycles at TAPS 12, 16 and 18 against the 24,000-cycle bound |
| `make handoff` | every hand-off view of both levels in build/handoff, with a manifest |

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
| doc/ | specification, interface, integration notes and design review |
| runs/ | the runs table, run records and the layout picture |
