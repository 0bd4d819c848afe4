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

Both levels were rebuilt from synthesis with the flow of c435dda (block) and
64a6429 (top), on the outline frozen with the RTL. The block's router and its
ECO's router now run to the end, and both end at zero violations, after the
pin-dense AO221, AO222, OA222, OA33 and AO32 gates were barred from synthesis
([block_closure](runs/block_closure.rst)). The block's `signoff` run passes
every check but one: routing, DRC, LVS, electrical, slack (setup +5.4 ps,
hold +11.7 ps) and the die-area goal all pass. Its verdict is SIGNOFF OPEN,
because the mutants check stays at 25 of 30 with 26 needed. The five
survivors change no port under any legal input, and the proofs that could
settle them stop at a fixed CPU limit that `patience` does not raise (pending
row `tool:`, [mutants](runs/mutants.rst)).

The top `tpa_dual` is routed clean on the block's views, with the block's
single-cut power stacks and its clock wires on M6 and M7
([top_closure](runs/top_closure.rst)). Its `signoff` run passes routing, LVS,
parasitics and slack. Nine AXI input pins of `u_channel0` stay over the slew
limit (worst 370.6 ps against 320 ps), where the top's own input buffers drive
165 um of M7 over `u_channel1`. Flat timing across both levels passes setup
and hold in all four sessions, with every loaded net annotated. Every miss
of both levels is listed in signoff/pending.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Coefficients bit-exact against the model | every word | every bench run passes at both levels | signoff bench, ab0a8da (RTL) |
| Adaptation cycles without stalls, TAPS 12 (as built) | at most 24,000 | 13,346 | signoff bench (workload) and `make throughput`, ab0a8da (RTL) |
| Adaptation cycles without stalls, TAPS 16 | at most 24,000 | 15,526 | `make throughput` (workload, cases from the model at TAPS 16), ab0a8da (RTL), d82d0a2 |
| Adaptation cycles without stalls, TAPS 18 | at most 24,000 | 16,854 | `make throughput` (workload, cases from the model at TAPS 18), ab0a8da (RTL), d82d0a2 |
| Setup at SS, 1.0 GHz, after routing | met | +5.4 ps | signoff slack, [block_closure](runs/block_closure.rst), c435dda |
| Hold at SS and FF after routing | met | +11.7 ps (FF) | signoff slack, [block_closure](runs/block_closure.rst), c435dda |
| AXI clock at SS | met | +329.0 ps (OpenRCX) | [block_closure](runs/block_closure.rst), c435dda |
| Routing | no violation | 0 router violations after the route and after the ECO; signoff routing passes | signoff routing, [block_closure](runs/block_closure.rst), c435dda |
| Global route | no overflow | 0 congested gcells | [block_closure](runs/block_closure.rst), c435dda |
| Cells | planned about 50,000 | 98,244 at synthesis, TAPS 12 (planned size corrected); 100,320 at synthesis without the pin-dense gates; 109,745 routed | [first_synthesis](runs/first_synthesis.rst), [block_closure](runs/block_closure.rst) |
| Outline | aspect 1:1 to 1.5:1 at 53%, die at most 29,821 um2 | 200.448 x 148.770 um die (29,820.6 um2), core aspect 1.354, 53.2% at the floorplan, 57.4% routed | scripts/outline_report.tcl and signoff goals, c435dda |
| SLVT share | at most 28% | 1.47% (1,565 of 106,394 cells) | scripts/slvt_share.tcl on the final database, c435dda |
| Clock skew at the registers | about 50 ps aimed for; signoff clocks passes | 84.5 ps at SS (317.7 to 402.2 ps), 57.5 ps at FF, signoff's parasitics | scripts/clock_report.tcl on the final database, c435dda |
| Pin edges, reserved M7 tracks, chains | as specified | pass | scripts/check_floorplan.tcl in CI on a clean checkout of a42ffa5 |
| Scan shift through every chain | every chain flushes | pass on the final netlist (8 chains) | scripts/scan_flush.sh, c435dda |
| Coverage | 90% lines and branches | 98.5% and 97.5% | signoff coverage, ab0a8da |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 85% (17 of 20); the five survivors change no port, and their proofs stop at a fixed CPU limit (pending row `tool:`) | [mutants](runs/mutants.rst) |
| Static IR drop | 1.0% per rail in the block, 2.0% in the top, 3% summed | block 0.77% (VDD) and 0.66% (VSS); top 0.25% and 1.92%; summed 1.02% and 2.58% | signoff ir at both levels, scripts/ir_drop_sum.py, c435dda and 64a6429 |
| DRC, LVS | clean | pass (no marker in the judged rules of the sampled windows; LVS traced clean) | signoff drc and lvs, [block_closure](runs/block_closure.rst), c435dda |
| Antennas | clean | not applicable: the kit has no antenna rules | signoff antenna |
| Top `tpa_dual`: setup and hold after routing | met | signoff slack passes; +15.6 ps setup, +11.1 ps hold at FF (OpenRCX) | signoff slack on the top, [top_closure](runs/top_closure.rst), 64a6429 |
| Top routing | no violation | 0 router violations, every net routed; signoff routing and LVS pass | signoff routing on the top, [top_closure](runs/top_closure.rst), 64a6429 |
| Top clock pins, skew between an instance's `clk` and `axi_clk` | at most 25 ps | 11.2 and -5.4 ps at SS, 7.9 and -8.4 ps at FF | scripts/clock_report.tcl with `DESIGN=tpa_dual` and signoff's parasitics, 64a6429 |
| Flat timing across both levels | met | pass: setup +5.4 ps, hold +24.6 ps at SS and +10.6 ps at FF in func and shift, every loaded net annotated | scripts/flat_timing.sh on signoff's netlists and the joined SPEF, [top_closure](runs/top_closure.rst) |

## Open items

- The block's mutants check stays at 25 of 30 with 26 needed. The five
  survivors change no port under any legal input, and the proofs that could
  settle them stop at a fixed CPU limit that `patience` does not raise
  ([mutants](runs/mutants.rst)).
- Nine AXI input pins of `u_channel0` in the top are over the slew limit,
  worst 370.6 ps. The top's placement-stage buffers on those inputs drive
  about 165 um of M7 over `u_channel1`, and the top repairs slew only on its
  global route's estimate. Sizing them for the span, or repairing slew on
  the top's extracted route, is the next step.
- The top's DRC finds 2,285 M4.W.3 markers inside `u_channel0` near its west
  edge, over the block's bank SRAMs, where the block's own sampled DRC did
  not look. Their cause is not yet traced. The top's own rows are clean of the
  16,000 markers that its strap-wide stacks gave.
- The register skew is 84.5 ps at SS, against about 50 ps aimed for. The
  latest groups are clock gates with two buffer levels of their own, which
  the balance could not pull up the tree within 40 um.
- The block's ECO router passes over the whole block however few nets
  changed, 28 minutes on twelve threads from a clean route.
- `make signoff` from an empty build folder has not been run in one piece;
  both levels were rebuilt stage by stage from committed files in one
  session ([block_closure](runs/block_closure.rst),
  [top_closure](runs/top_closure.rst)).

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
of a loaded machine, against 2,513 s before, at 1cd3095, and 396 s with
`.ci/run` on all fifteen cores at d1ca707.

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
