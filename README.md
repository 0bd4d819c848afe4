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

**Release 1.0** is the design as built at commit 759a532: every RTL, flow,
constraint and sign-off file of that commit, built in one `make signoff` from
a clean clone with an empty build folder ([clean_signoff](runs/clean_signoff.rst)).
The RTL is frozen at ab0a8da. Three later changes touch the flow: bd50bcb
runs the block's ORFS synthesis at one job (CI), 4933e9e and 3a4dcf7 write the
block's derates into the Liberty views' check margins
([view_derates](runs/view_derates.rst)), and ecedd8f caps the top's global
route at eight overflow rounds ([top_axi_routes](runs/top_axi_routes.rst)).
They were built and signed off at ecedd8f in the release's clone, where the
block's stages were current by content and its views and the top were built
again; that build is not a clean run from an empty build folder, and
`signoff run --release` was not run on it. The top's rows below come from it,
and the block's from the release run, whose figures it repeated.

Commits 4a7f783 and b4d46d7 change the views, the top's flow and
`make signoff`, and no RTL and no stage of the block's layout:

- The block's Liberty views are now a setup view and a hold view at each
  corner, and `scripts/view_arcs.sh` gives a verdict
  ([view_setup_hold](runs/view_setup_hold.rst)). A later commit adds the lag
  of the lumped clock pin load to the setup view's margins and takes it from
  the hold view's clock-to-output arcs, timed by
  `flow/scripts/clock_pin_load.tcl`.
- The hand-off SDCs are written with every port budget resolved and read
  without the sign-off installation's `sdc.tcl`.
- The top routes every net of `u_channel0`'s AXI bus across `u_channel1` on
  the reserved M7 tracks, and a check after its detailed route stops the flow
  on a net that leaves them ([top_axi_reserved](runs/top_axi_reserved.rst)).
- `make signoff` runs the scan flush, the four-state reset check, flat timing
  and the view comparison with the other own checks.
- The mutants' pending row now separates the command's CPU limit from each
  survivor's own argument, after a search of the model for survivor 12
  ([survivor12_search](runs/survivor12_search.rst)).

- The top's global route allows 30 overflow rounds, where eight left one
  net of the scan-enable tree across `u_channel0` on the block's setup and
  hold views (7d8de5f, [top_axi_reserved](runs/top_axi_reserved.rst)).

The build of release 1.1, `make signoff SIGNOFF_FLAGS=--record` in a fresh
clone with an empty build folder, has built both levels' layouts with these
changes ([release_1_1](runs/release_1_1.rst)). It ran in three parts, with
the clone pulled between them (65007e6, 057a26e, then 78313a2), and no
stage ran twice. Every figure of the block equals release 1.0's, and
`signoff run signoff/tpa.toml --release` on it gives SIGNOFF FAIL with 28
checks passed, record among them, failed on the mutants check alone, with
setup +5.4 ps and hold +11.7 ps. The top, built on the block's final
setup and hold views, routed to 0 violations, and its check of the AXI bus
passed with 111 of 111 nets across `u_channel1` on the reserved tracks
(longest 190.0 um); its finish stage gives setup +36.8 ps, hold +43.2 ps at
SS and +19.1 ps at FF, 4,531 cells and 596.9 um2 (the flow's own figures, not
signoff's). `make signoff`'s own
sign-off runs, the own checks (among them flat timing and the view
comparison on the routed levels), the top's `--release` run and `make
handoff` have not run on this build yet, so the table below holds release
1.0's figures, and those of ecedd8f for the top, except where a row names
another run. On this machine the whole build takes about eleven hours.

**Neither level is signed off:** both verdicts are SIGNOFF OPEN, in the
release and at ecedd8f, and in the release `signoff run --release` gives
SIGNOFF FAIL at both levels, on one item. On a build of the current commit
the top's record check fails as well, until a run with `--record` renews
runs/signoff.csv: that file holds the release's cell area (605.48 um2) and
wire (48,776 um), and the top's route since ecedd8f gives 587.09 um2 and
40,683 um, outside the 2% that the check allows.

- The block `tpa` passes 26 checks, among them routing, DRC, LVS,
  electrical, slack (setup +5.4 ps, hold +11.7 ps) and its die-area goal. It
  is open on the mutants check alone, 25 of 30 caught with 26 needed. The
  five survivors change no port under any legal input. The proofs of four of
  them stop at a fixed CPU limit that `patience` does not raise, on signoff
  1.6d as before (pending row `tool:`), and those of survivor 21 find a
  difference in frame 0 at a clock-gate cell, so no longer proof would settle
  it ([mutants](runs/mutants.rst)).
- The top `tpa_dual` passes 26 checks, among them DRC, LVS, electrical and
  slack (setup +15.0 ps, hold +12.8 ps at ecedd8f; +10.4 ps and +14.3 ps in
  the release). Its levels check is open only because the block's run is
  OPEN. This release fixed the top's last two misses
  ([drc_and_slew](runs/drc_and_slew.rst)): the 2,285 M4.W.3 markers lay on
  the block's 96 nm M4 via pads on the SRAM supply pins, now cut to 24 nm, and
  the nine AXI pins over the slew limit are driven by buffers that the top now
  sizes on its own extraction after routing.
- Flat timing across both levels, scan flush, and the project's SLVT,
  outline, clock and summed IR checks pass on the same build. Every miss is
  listed in signoff/pending.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Coefficients bit-exact against the model | every word | every bench run passes at both levels | signoff bench, ab0a8da (RTL) |
| Adaptation cycles without stalls, TAPS 12 (as built) | at most 24,000 | 13,346 | signoff bench (workload) and `make throughput`, ab0a8da (RTL) |
| Adaptation cycles without stalls, TAPS 16 | at most 24,000 | 15,526 | `make throughput` (workload, cases from the model at TAPS 16), ab0a8da (RTL), d82d0a2 |
| Adaptation cycles without stalls, TAPS 18 | at most 24,000 | 16,854 | `make throughput` (workload, cases from the model at TAPS 18), ab0a8da (RTL), d82d0a2 |
| Setup at SS, 1.0 GHz, after routing | met | +5.4 ps | signoff slack, [clean_signoff](runs/clean_signoff.rst), 759a532 |
| Hold at SS and FF after routing | met | +11.7 ps (FF) | signoff slack, [clean_signoff](runs/clean_signoff.rst), 759a532 |
| AXI clock at SS | met | +329.0 ps (OpenRCX) | the ECO stage's report, [clean_signoff](runs/clean_signoff.rst), 759a532 |
| Routing | no violation | 0 router violations after the route (7 passes) and after the ECO; signoff routing passes | signoff routing, [clean_signoff](runs/clean_signoff.rst), 759a532 |
| Global route | no overflow | 0 congested gcells | [block_closure](runs/block_closure.rst), c435dda; equal figures in [clean_signoff](runs/clean_signoff.rst) |
| Cells | planned about 50,000 | 98,244 at synthesis, TAPS 12 (planned size corrected); 100,320 at synthesis without the pin-dense gates; 109,745 routed | [first_synthesis](runs/first_synthesis.rst), [block_closure](runs/block_closure.rst) |
| Outline | aspect 1:1 to 1.5:1 at 53%, die at most 29,821 um2 | 200.448 x 148.770 um die (29,820.6 um2), core aspect 1.354, 53.2% at the floorplan, 57.4% routed | scripts/outline_report.tcl and signoff goals, [clean_signoff](runs/clean_signoff.rst), 759a532 |
| SLVT share | at most 28% | 1.47% (1,565 of 106,394 cells) | scripts/slvt_share.tcl on the final database, [clean_signoff](runs/clean_signoff.rst), 759a532 |
| Clock skew at the registers | about 50 ps aimed for; signoff clocks passes | 84.5 ps at SS (317.7 to 402.2 ps), 57.5 ps at FF, signoff's parasitics; the aim is not met | scripts/clock_report.tcl on the final database, [clean_signoff](runs/clean_signoff.rst), 759a532 |
| Pin edges, reserved M7 tracks, chains | as specified | pass | scripts/check_floorplan.tcl in CI on a clean checkout of a42ffa5 |
| Scan shift through every chain | every chain flushes | pass on the final netlist (8 chains) | scripts/scan_flush.sh, [clean_signoff](runs/clean_signoff.rst), 759a532 |
| Coverage | 90% lines and branches | 98.5% and 97.5% | signoff coverage, ab0a8da |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 85% (17 of 20); the five survivors change no port, the proofs of four stop at a fixed CPU limit (pending row `tool:`) and those of survivor 21 end in frame 0 on a clock-gate cell; no sector of 337,057 searched makes survivor 12 visible | [mutants](runs/mutants.rst), [survivor12_search](runs/survivor12_search.rst), 4a7f783 |
| Static IR drop | 1.0% per rail in the block, 2.0% in the top, 3% summed | block 0.77% (VDD) and 0.66% (VSS); top 0.25% and 1.92%; summed 1.02% and 2.58% | signoff ir at both levels, scripts/ir_drop_sum.py, [clean_signoff](runs/clean_signoff.rst), 759a532 |
| DRC, LVS | clean | pass at both levels (no marker in the judged rules of the sampled windows, 63 in the block and 157 in the top; LVS traced clean); the M4.W.3 markers of the block's SRAM via pads are gone | signoff drc and lvs, [clean_signoff](runs/clean_signoff.rst), [drc_and_slew](runs/drc_and_slew.rst), 759a532 |
| Antennas | clean | not applicable: the kit has no antenna rules | signoff antenna |
| Top `tpa_dual`: setup and hold after routing | met | signoff slack passes; setup +15.0 ps at SS, hold +12.8 ps at FF and +38.9 ps at SS (release: +10.4 and +14.3 ps) | signoff slack on the top, [top_axi_routes](runs/top_axi_routes.rst), ecedd8f |
| Top slew | at most 320 ps | every pin within; worst 310.5 ps at SS (299.7 ps in the release; 370.6 ps and 9 pins over before it) | signoff electrical on the top, [top_axi_routes](runs/top_axi_routes.rst), ecedd8f |
| Top routing | no violation | 0 router violations before and after the slew sizing and clock balance, every net routed; signoff routing and LVS pass; 40,683 um of wire (48,776 um in the release) | signoff routing on the top, [top_axi_routes](runs/top_axi_routes.rst), ecedd8f |
| Top clock pins, skew between an instance's `clk` and `axi_clk` | at most 25 ps | 11.1 and 0.6 ps at SS, 7.9 and -3.0 ps at FF (release: 11.2 and -6.9, 7.9 and -9.5 ps) | scripts/clock_report.tcl with `DESIGN=tpa_dual` and signoff's parasitics, [top_axi_routes](runs/top_axi_routes.rst), ecedd8f |
| Flat timing across both levels | met | pass: setup +5.4 ps, hold +24.6 ps at SS and +10.4 ps at FF in func and shift, every loaded net annotated; pass again at ecedd8f, slacks not read | scripts/flat_timing.sh on signoff's netlists and the joined SPEF, [clean_signoff](runs/clean_signoff.rst), 759a532; [top_axi_routes](runs/top_axi_routes.rst), ecedd8f |
| Liberty views with the block's derates | as in the block's sign-off | check margins derated: +13.2 to +28.7 ps of setup and +13.6 to +24.0 ps of hold added at SS, +8.3 to +16.7 and +8.5 to +14.5 ps at FF; clock-to-output arcs underated, latest path only (spread up to 24.8 ps at SS) | flow/scripts/write_liberty.tcl and derate_liberty.py, [view_derates](runs/view_derates.rst), ecedd8f |
| Views never optimistic against flat timing | within 1 ps for the check each view serves | met on a stand-in with the clock pin's lag: worst -0.3 ps at SS and -0.2 ps at FF (the views of b4d46d7 were optimistic by up to 3.5 ps on setup at the inputs); the routed comparison has not run (pending row `view_arcs`) | scripts/compare_view_arcs.py on the block's global-route database and a stand-in top, [view_setup_hold](runs/view_setup_hold.rst) |
| Top's AXI bus over `u_channel1` | every net on the reserved M7 tracks | 111 of 111 nets cross on reserved tracks after the detailed route (0 violations), longest 191.1 um; before, at global route, 19 went round and 3 round through a repeater; top's worst slew 285.3 ps, setup +69.6 ps, hold +12.5 / +13.8 ps; estimates on early block views. On the block's final views: 111 of 111 across, 0 router violations, longest 190.0 um; slew not yet read | flow/tpa_dual/scripts/check_axi_routes.tcl on the routed top, [top_axi_reserved](runs/top_axi_reserved.rst), b4d46d7; [release_1_1](runs/release_1_1.rst), 78313a2 |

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
- The register skew is 84.5 ps at SS, against about 50 ps aimed for. The
  latest groups are clock gates with two buffer levels of their own, which
  the balance could not pull up the tree within 40 um.
- In the top built at ecedd8f, 19 of 71 north-bound AXI inputs of
  `u_channel0` go round `u_channel1`, longest 227.9 um
  ([top_axi_routes](runs/top_axi_routes.rst), counted by a script that is not
  in the repository). b4d46d7 routes every net of the bus across on the
  reserved tracks and adds `check_axi_routes.tcl` to the top's flow, which
  counts them from the database. In the release 1.1 build, on the block's
  final views, the check passed with 111 of 111 nets across, longest
  190.0 um, and the global route's overflow check passed with the 30 rounds
  of 7d8de5f ([release_1_1](runs/release_1_1.rst)). The top's worst slew on
  that build has not been read, since its `signoff` has not run.
- The block's ECO router passes over the whole block however few nets
  changed, 55 minutes of the clean run on twelve threads.
- The single views of the release and of ecedd8f are optimistic for hold by
  the clock-to-output spread, up to 24.8 ps at SS and 13.3 ps at FF
  ([view_derates](runs/view_derates.rst)); their comparison with flat timing
  after the derate fix was never read. b4d46d7 replaces them with a setup and
  a hold view at each corner, and a later commit adds the lag of the lumped
  clock pin load, which had left the setup view optimistic by up to 3.5 ps
  at the block's inputs. On a stand-in top with estimated parasitics the
  views are then within the comparison's 1 ps tolerance at both corners. The
  comparison on a routed block and top has not run (pending row
  `view_arcs`). Sign a top off with flat timing, which times the block's
  netlist.
- The hand-off SDCs of b4d46d7 were written and read alone only on the
  block's global-route database. `make handoff` has not run with them.
- The figures of ecedd8f come from a build in the release's clone, not from a
  clean run, and no `signoff run --release` was run on it. runs/signoff.csv
  holds the release run's figures.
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
top's and 3 min for the own checks. Give the block's router about 33 GB.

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at both levels and the own checks, among them the scan flush, the four-state reset check, flat timing and the view comparison (about 4 h 20 min on fifteen cores at 759a532); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | the SLVT share, outline, clock, summed IR, scan flush, four-state reset, flat timing and view checks on what is built |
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
