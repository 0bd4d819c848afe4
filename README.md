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

![Routed block, run block_closure (equal figures in clean_signoff)](runs/block_route.png)

The block is built with 12 equalizer taps (`rtl/tpa_pkg.sv`). The
specification is in [doc/specification.rst](doc/specification.rst), the ports
and registers in [doc/interface.rst](doc/interface.rst), the integration notes
for the top level in [doc/integration.rst](doc/integration.rst), the review of
the plan in [doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/runs.rst](runs/runs.rst).

## Status

**Release 1.1** is the design at 7233197, built from a fresh clone with an
empty build folder by `make signoff SIGNOFF_FLAGS=--record`, followed by
`signoff run --release` at both levels and `make handoff`
([release_1_1](runs/release_1_1.rst)). The RTL is frozen at ab0a8da. The
build ran in four parts, with the clone pulled between them (65007e6,
057a26e, 78313a2, then 7233197), each part going on from the stages that the
last had stamped; no stage ran twice, and on this machine the whole build
took about eleven hours. The block's figures equal release 1.0's at every
stage; only the ECO route's later iterations count differently from the
record of block_closure (open items). The figures below come from this build unless a row names another
run. Release 1.0 (759a532) and the build of ecedd8f are recorded in
[release_1_0](runs/release_1_0.rst).

Release 1.1 changes the views, the top's flow and `make signoff`, and no RTL
and no stage of the block's layout:

- The block's Liberty views are a setup view and a hold view at each corner,
  with the block's derates in their margins and the lag of the lumped clock
  pin load ([view_derates](runs/view_derates.rst),
  [view_setup_hold](runs/view_setup_hold.rst)), and `scripts/view_arcs.sh`
  sets them against flat timing with a verdict.
- The hand-off SDCs are written with every port budget resolved and read
  without the sign-off installation's `sdc.tcl`.
- The top routes every net of `u_channel0`'s AXI bus across `u_channel1` on
  the reserved M7 tracks, and a check after its detailed route stops the flow
  on a net that leaves them ([top_axi_reserved](runs/top_axi_reserved.rst)).
  Its global route allows 30 overflow rounds.
- `make signoff` runs the scan flush, the four-state reset check, flat timing
  and the view comparison with the other own checks, and fails when one fails.
- The mutants' pending row separates the command's CPU limit from each
  survivor's own argument, after a search of the model for survivor 12
  ([survivor12_search](runs/survivor12_search.rst)).

**Neither level is signed off, and `make signoff` fails on one step:**

- The view comparison fails at SS: on 15 inputs of `u_channel1` the hold
  view is optimistic by 1.03 to 1.24 ps, against a tolerance of 1 ps. The
  view gives each input its whole net's capacitance, which slows the top's
  driver of the net, and the worst hold path through that driver stays in the
  top. Every other net at SS, and every net at FF, is within the tolerance. Every other step of `make signoff` passes: both sign-off runs
  end OPEN as below, and flat timing, the scan flush, the four-state reset
  check and the SLVT, outline, clock and summed IR checks pass.
- The block `tpa` is SIGNOFF OPEN with 27 checks passed, among them routing,
  DRC, LVS, electrical, slack (setup +5.4 ps, hold +11.7 ps) and its die-area
  goal. It is open on the mutants check alone, 25 of 30 caught with 26
  needed. The five survivors change no port under any legal input. The
  proofs of four of them stop at a fixed CPU limit that `patience` does not
  raise (pending row `tool:`), and those of survivor 21 find a difference in
  frame 0 at a clock-gate cell, so no longer proof would settle it
  ([mutants](runs/mutants.rst)). `signoff run --release` gives SIGNOFF FAIL
  with 28 passed, on this check alone.
- The top `tpa_dual` is SIGNOFF OPEN with 27 checks passed, among them DRC,
  LVS, electrical (worst slew 246.6 ps) and slack (setup +35.2 ps, hold
  +11.0 ps). Its levels check is open only because the block's run is OPEN.
  `signoff run --release` gives SIGNOFF FAIL with 28 passed, record among
  them, on the levels check alone.

After the release, a7be41b gives the hold view each data input's least pin
capacitance, without the block's wire, and makes the comparison read the
worst path through each net instead of the pin's slack property, which left
out the clock reconvergence credit of some transitions. On the release's
routed top, with views written by those scripts from the release's own
figures, the comparison passes at both corners (worst +0.0 ps on hold, +0.3 ps
on setup), and it fails on the release's views at SS on two nets (up to
+1.2 ps) and on one underated model a corner at both corners
([release_1_1](runs/release_1_1.rst), section After the release). No build
has run with these scripts yet.

Since release 1.1 the clock tree stage buffers each clock gate's registers
itself, in strips of at most 24 with one BUFx6f each, before the tree builder
runs, and builds without dummy loads ([clock_tree_power](runs/clock_tree_power.rst)).
Release 1.1's breakdown put 6.90 mW of the cells' 25.66 mW in clock buffers,
3.31 mW of it in the builder's BUFx12 trees below the gates, and found every
one of its ECO's 456 hold buffers made by skew, 329 of them on scan links. On
release 1.1's placement the new stage cuts the clock power at SS with the
default activity from 6.55 to 4.26 mW and the clock buffers from 1,060 BUFx12
to 266 BUFx12 and 328 BUFx6f, and leaves the skew at about 78 ps. No release
has been built with it, so the table below still gives release 1.1's figures.
`make signoff` now runs its steps side by side where one does not read
another's output, and writes each step's times to build/signoff_times.txt.

The release 1.2 build started at 39fbbc4 in a fresh clone with an empty build
folder (`make signoff SIGNOFF_FLAGS=--record`) and was stopped, as planned,
once the block's global route was written, after 5,319 s (placement 1,631 s,
clock tree 1,105 s, global route 1,531 s). Its clock tree and global route
equal the trial's figure for figure. A trial of the same tree ran on through
the detailed route (0 violations after seven passes) into the ECO, whose setup
repair stopped with RSZ-0074 on the routed database, with and without
rebuffering ([clock_tree_power](runs/clock_tree_power.rst)). The build cannot go on at
39fbbc4, and the release will not have been built in one piece.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Coefficients bit-exact against the model | every word | every bench run passes at both levels | signoff bench, ab0a8da (RTL); again in [release_1_1](runs/release_1_1.rst), 7233197 |
| Adaptation cycles without stalls, TAPS 12 (as built) | at most 24,000 | 13,346 | signoff bench (workload) and `make throughput`, ab0a8da (RTL) |
| Adaptation cycles without stalls, TAPS 16 | at most 24,000 | 15,526 | `make throughput` (workload, cases from the model at TAPS 16), ab0a8da (RTL), d82d0a2 |
| Adaptation cycles without stalls, TAPS 18 | at most 24,000 | 16,854 | `make throughput` (workload, cases from the model at TAPS 18), ab0a8da (RTL), d82d0a2 |
| Setup at SS, 1.0 GHz, after routing | met | +5.4 ps | signoff slack, [release_1_1](runs/release_1_1.rst), 7233197 (equal in release 1.0) |
| Hold at SS and FF after routing | met | +11.7 ps (FF) | signoff slack, [release_1_1](runs/release_1_1.rst), 7233197 |
| AXI clock at SS | met | +329.0 ps (OpenRCX) | the ECO stage's report, [release_1_1](runs/release_1_1.rst), 7233197 |
| Routing | no violation | 0 router violations after the route (7 passes) and after the ECO (20 iterations); signoff routing passes | signoff routing, [release_1_1](runs/release_1_1.rst), 7233197 |
| Global route | no overflow | 0 congested gcells | the global route stage, [release_1_1](runs/release_1_1.rst), 7233197 |
| Cells | planned about 50,000 | 98,244 at synthesis, TAPS 12 (planned size corrected); 100,320 at synthesis without the pin-dense gates; 109,745 routed | [first_synthesis](runs/first_synthesis.rst), [release_1_1](runs/release_1_1.rst), 7233197 |
| Outline | aspect 1:1 to 1.5:1 at 53%, die at most 29,821 um2 | 200.448 x 148.770 um die (29,820.6 um2), core aspect 1.354, 53.2% at the floorplan, 57.4% routed | scripts/outline_report.tcl and signoff goals, [release_1_1](runs/release_1_1.rst), 7233197 |
| SLVT share | at most 28% | 1.47% (1,565 of 106,394 cells) | scripts/slvt_share.tcl on the final database, [release_1_1](runs/release_1_1.rst), 7233197 |
| Clock skew at the registers | about 50 ps aimed for; signoff clocks passes | 84.5 ps at SS (317.7 to 402.2 ps), 57.5 ps at FF, signoff's parasitics; the aim is not met | scripts/clock_report.tcl on the final database, [release_1_1](runs/release_1_1.rst), 7233197 |
| Pin edges, reserved M7 tracks, chains | as specified | pass | scripts/check_floorplan.tcl in CI on a clean checkout of a42ffa5 |
| Scan shift through every chain | every chain flushes | pass on the final netlist (8 chains, 0 mismatches) | scripts/scan_flush.sh in `make signoff`, [release_1_1](runs/release_1_1.rst), 7233197 |
| Four-state reset | no control output unknown after reset | pass | scripts/xcheck_reset.sh in `make signoff`, [release_1_1](runs/release_1_1.rst), 7233197 |
| Coverage | 90% lines and branches | 98.5% (1,464 of 1,487 lines) and 97.5% (693 of 711 branches) | signoff coverage, ab0a8da; the same in [release_1_1](runs/release_1_1.rst), 7233197 |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 85% (17 of 20); the five survivors change no port, the proofs of four stop at a fixed CPU limit (pending row `tool:`) and those of survivor 21 end in frame 0 on a clock-gate cell; no sector of 337,057 searched makes survivor 12 visible | [mutants](runs/mutants.rst), [survivor12_search](runs/survivor12_search.rst), 4a7f783; the same in [release_1_1](runs/release_1_1.rst), 7233197 |
| Static IR drop | 1.0% per rail in the block, 2.0% in the top, 3% summed | block 0.77% (VDD) and 0.66% (VSS); top 0.25% and 1.92%; summed 1.02% and 2.58% | signoff ir at both levels, scripts/ir_drop_sum.py, [release_1_1](runs/release_1_1.rst), 7233197 |
| DRC, LVS | clean | pass at both levels (no marker in the judged rules of the sampled windows, 63 of 315 in the block and 157 of 782 in the top; LVS traced clean) | signoff drc and lvs, [release_1_1](runs/release_1_1.rst), 7233197; [drc_and_slew](runs/drc_and_slew.rst) |
| Antennas | clean | not applicable: the kit has no antenna rules | signoff antenna |
| Top `tpa_dual`: setup and hold after routing | met | signoff slack passes; setup +35.2 ps, hold +11.0 ps (release 1.0: +10.4 and +14.3 ps) | signoff slack on the top, [release_1_1](runs/release_1_1.rst), 7233197 |
| Top slew | at most 320 ps | every pin within; worst 246.6 ps at SS, 241.1 ps at FF (310.5 ps at ecedd8f, 299.7 ps in release 1.0) | signoff electrical on the top, [release_1_1](runs/release_1_1.rst), 7233197 |
| Top routing | no violation | 0 router violations before and after the slew sizing, clock balance and reroute, every net routed; signoff routing and LVS pass; 39,781 um of wire (48,776 um in release 1.0) | signoff routing on the top, [release_1_1](runs/release_1_1.rst), 7233197 |
| Top clock pins, skew between an instance's `clk` and `axi_clk` | at most 25 ps | 9.7 and -2.0 ps at SS, 7.0 and -4.8 ps at FF | scripts/clock_report.tcl with `DESIGN=tpa_dual` and signoff's parasitics, [release_1_1](runs/release_1_1.rst), 7233197 |
| Flat timing across both levels | met | pass: setup +5.4 ps, hold +24.6 ps at SS and +11.0 ps at FF in func and scan shift, every loaded net annotated, no endpoint unconstrained | scripts/flat_timing.sh in `make signoff` on signoff's netlists and the joined SPEF, [release_1_1](runs/release_1_1.rst), 7233197 |
| Liberty views with the block's derates | as in the block's sign-off | check margins derated: +13.2 to +28.7 ps of setup and +13.6 to +24.0 ps of hold added at SS, +8.3 to +16.7 and +8.5 to +14.5 ps at FF; a setup view from the latest and a hold view from the earliest clock-to-output paths at each corner | flow/scripts/write_liberty.tcl and derate_liberty.py, [view_derates](runs/view_derates.rst), ecedd8f; [view_setup_hold](runs/view_setup_hold.rst) |
| Views never optimistic against flat timing | within 1 ps for the check each view serves | **not met** at SS: the hold view is optimistic by 1.03 to 1.24 ps on 15 inputs of `u_channel1`, through the capacitance of those inputs; within at FF (worst +0.5 ps) and for setup at both corners (+0.3 and +0.1 ps). Release 1.0's single models were optimistic by up to 353.5 ps on setup and 25.1 ps on hold. After the release (a7be41b, on the release's routed top, not a build): pass at both corners, worst +0.0 ps on hold and +0.3 ps on setup; pending row `view_arcs` | scripts/view_arcs.sh in `make signoff`, [release_1_1](runs/release_1_1.rst), 7233197 |
| Top's AXI bus over `u_channel1` | every net on the reserved M7 tracks | 111 of 111 nets cross on reserved tracks, 0 round, longest 190.0 um, 19,246.2 um in all, 0 router violations; at ecedd8f 19 of 71 north-bound inputs went round `u_channel1`, longest 227.9 um | flow/tpa_dual/scripts/check_axi_routes.tcl in the top's flow, [release_1_1](runs/release_1_1.rst), 7233197; [top_axi_routes](runs/top_axi_routes.rst) |

## Open items

- The block's mutants check stays at 25 of 30 with 26 needed. The five
  survivors change no port under any legal input. The proofs of survivors 0,
  6, 12 and 26 stop at a fixed CPU limit that `patience` does not raise, which
  signoff 1.6d did not change when tried again, and those of survivor 21 end
  at once on its inverted clock at a clock-gate cell. A search of 337,057
  sectors with the model found none that makes survivor 12 visible
  ([mutants](runs/mutants.rst), [survivor12_search](runs/survivor12_search.rst)). This one row
  keeps both levels OPEN (the top through its levels check) and fails
  `signoff run --release` at both.
- `make signoff` of release 1.1 fails on the view comparison: its hold views
  at SS read up to 1.24 ps more slack than flat timing on 15 inputs of
  `u_channel1` (pending row `view_arcs`). a7be41b changes the hold views'
  input capacitance and the comparison's measure, and passes on the
  release's routed top, but no build has run with it, and the top has not
  been built on those views. Until one has, sign a top off with flat timing,
  which times the block's netlist, or keep 1.2 ps of hold margin at the
  block's inputs on the release's views.
- The register skew is 84.5 ps at SS in release 1.1, against at most 50 ps
  aimed for. With the gates' registers buffered in strips it is about 78 ps at
  the clock tree stage on the placement's parasitics. The latest registers
  lie behind the gates that drive the most strips, whose ICGx1 the flow
  cannot size because the testbench models only that cell; larger strips, a
  buffer at the gate and a longer reach for the balance all left that tail
  within 7 ps ([clock_tree_power](runs/clock_tree_power.rst)).
- Release 1.2 is not built. Its build ran to the block's global route at
  39fbbc4, and the ECO of that tree stops in its setup repair with RSZ-0074
  (above). The power, skew and hold-buffer aims of the clock work are
  measured only at the clock tree and route stages so far, and the view
  comparison of a7be41b (pending row `view_arcs`) has still not run in a
  build.
- The release was built in four parts with the clone pulled between them,
  not in one piece: on this machine the build takes about eleven hours, more
  than one working period ([release_1_1](runs/release_1_1.rst)).
- The ECO route of release 1.1 took 20 iterations to 0 violations, where the
  record of block_closure gives 7; the first three are equal, and every
  figure after it is equal. The times point to block_closure's record coming
  from an earlier run, but neither log is kept, so this was not proved
  ([release_1_1](runs/release_1_1.rst)).
- The block's ECO router passes over the whole block however few nets
  changed, 146 minutes of the release build on twelve threads. It reroutes
  only the nets whose wires were removed, but its first pass visits every
  tile and took as long with no net freed as with the ECO's 950; freeing the
  changed cells' neighbours as well raised the first pass's violations
  fivefold ([clock_tree_power](runs/clock_tree_power.rst)). Its length
  follows the violations that the first pass leaves.
- In the clean clone the lock check is N/A, since it has no copy of the
  locked limits to compare against; run in the project's working copy it
  passes at both levels.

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
synthesis calls ORFS at one job, since ORFS builds its netlist and its SDC by
one rule with two targets: under the jobserver both ran Yosys at once, and CI
at 08639ae failed when one read the other's half-written `mem.json`. The block's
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
of a loaded machine, against 2,513 s before, at 1cd3095, and 396 s with
`.ci/run` on all fifteen cores at d1ca707, 483 s at cea4941, and 435 s at
bd50bcb. At 9e63d94 `.ci/run` passed in 1,180 s at `nice -n 15` beside the
block's detailed router on twelve threads, at 1942aea in 833 s beside the
block's placement and global route, at 3e8649d in 873 s beside the
block's detailed router, and at 7cf5098 in 1,084 s beside it again.

`make signoff` from an empty build folder took 4 h 18 min on fifteen cores
([clean_signoff](runs/clean_signoff.rst)): 2 h 55 min for the block to its
views, most of it in the detailed route (60 min) and the ECO (55 min), then
42 min for the top's layout, 15 min for the block's `signoff`, 21 min for the
top's and 3 min for the own checks, at 759a532. The release 1.1 build took
about eleven hours on a slower machine of fifteen cores
([release_1_1](runs/release_1_1.rst)): 157 min for the detailed route, 163
min for the ECO, 47 min for the views, 111 min for the top's layout, 31 and
37 min for the two `signoff` runs and 42 min for the own checks, of which
flat timing took 23 and the view comparison 12. Give the block's router
about 36 GB.

Both builds ran the steps of `make signoff` one after another. Now
`scripts/signoff_steps.sh` starts each step once the steps whose output it
reads have ended. After the block's GDS, its views and its `signoff` run side
by side, the top's layout follows the views, and the block's own checks take
turns beside them. The top's `signoff` waits for both layouts and the block's
run, and flat timing, the view comparison and the top's clock and IR checks
come last. A step whose input failed is reported as not run. Each step's
start, end and seconds are written to build/signoff_times.txt as the run goes,
and each step's output to build/signoff_steps/. The release 1.2 build is the
first to run this way, and has so far run only the block's first stages.
With the release 1.1 times it would save about 40 minutes, because the block's
layout and the chain from its views through the top's layout and `signoff` to
flat timing still run in turn.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | all testbench runs outside signoff, with their times |
| `make units` | the unit benches of the solver, datapath, control and AXI |
| `make cases` | regenerates the test sectors in tests/cases from the model |
| `make synth`, `floorplan`, `place`, `repair`, `detail` | the block's flow stages, each rerun when its inputs' content changes |
| `make -C flow cts global_route detail_route eco finish` | the block's stages after placement, to the final database and GDS |
| `make -C flow views` | the hand-off views: LEF with the reserved M7 tracks open, setup and hold Liberty views at SS, TT and FF, SPEF, netlist, GDS and constraints with the port budgets resolved |
| `make -C flow/tpa_dual layout` | the top's layout on the block's views |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at both levels and the own checks, among them the scan flush, the four-state reset check, flat timing and the view comparison, side by side where one does not wait for another, with each step's times in build/signoff_times.txt (about 4 h 20 min on fifteen cores at 759a532, one step after another); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | the SLVT share, outline, clock, summed IR, scan flush, four-state reset, flat timing and view checks on what is built |
| `make power-breakdown` | the block's power from signoff's power table by class and unit, checked against signoff's figures, in build/own_checks/power_breakdown.txt |
| `make hold-buffers` | the block's ECO hold buffers by the endpoints they serve and whether skew made them, in build/own_checks/hold_buffers.txt |
| `make route-passes` | the violations, time and memory of every router pass of the block's detailed route and ECO, in build/own_checks/route_passes.txt |
| `make throughput` | the workload's adaptation cycles at TAPS 12, 16 and 18 against the 24,000-cycle bound |
| `make handoff` | every hand-off view of both levels in build/handoff, with a manifest |
| `make flat-timing`, `make view-arcs` | flat timing of both levels on signoff's netlists and parasitics, and the block's views set against it net by net, failing on a view optimistic by over 1 ps |
| `make -C flow/tpa_dual axi_routes` | the check of the top's AXI bus on the reserved M7 tracks over `u_channel1`, which the top's finish stage needs |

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
