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

![Placed block, coloured by unit](runs/placement_bands.png)

The block is built with 12 equalizer taps (`rtl/tpa_pkg.sv`). The
specification is in [doc/specification.rst](doc/specification.rst), the ports
and registers in [doc/interface.rst](doc/interface.rst), the review of the
plan in [doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/runs.rst](runs/runs.rst).

## Status

The RTL, the model, the testbenches and the flow through detailed placement
are done. A first trial of the clock trees and routing reached global route,
and detailed routing did not converge. GDS and the whole sign-off run are not
done, so **the block is not signed off**. Figures below come from the runs
named.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Coefficients bit-exact against the model | every word | 11 block runs and 2 dual runs pass | signoff bench, commits b15369d and 4cce128 |
| Adaptation cycles without stalls | at most 24,000 | 13,346 | signoff bench (workload), b15369d |
| Core clock at SS, placed, ideal clocks | WNS no worse than -50 ps before the tree | 0.0 ps (TNS 0.0 ps) | [placement_bands](runs/placement_bands.rst), RTL ab0a8da |
| AXI clock at SS, placed | met | +398.2 ps | [placement_bands](runs/placement_bands.rst), RTL ab0a8da |
| Cells | planned about 50,000 | 98,244 at synthesis, TAPS 12 (planned size corrected); signoff size passes | [first_synthesis](runs/first_synthesis.rst), signoff size on 4cce128 |
| Outline | aspect 1:1 to 1.5:1 at 53% | 196.992 x 145.530 um core, 1.354, 52.7% | [placement_bands](runs/placement_bands.rst) |
| SLVT share | at most 28% | 0.6% after placement repair | [placement_bands](runs/placement_bands.rst) |
| Pin edges, reserved M7 tracks, chains | as specified | pass (194 ports, 1,044 tracks, 8 chains) | scripts/check_floorplan.tcl on the placed database |
| Coverage | 90% lines and branches | 98.5% and 97.5% | signoff coverage, fc6c1ff |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 85% (17 of 20) | [function_checks](runs/function_checks.rst), b15369d |
| Setup and hold at SS and FF after routing | met | not routed; at global route setup -47.1 ps, hold +15.0 ps (SS) and +1.7 ps (FF) | [cts_route_trial](runs/cts_route_trial.rst), RTL ab0a8da |
| Static IR drop | 1.0% per rail in the block | not run | |
| DRC, LVS, antennas | clean | not run | |

## Open items

- Detailed routing, the ECO stage, GDS, the hand-off views and the whole
  `signoff` run at both levels are not built. The routing trial left 34,081
  violations after one iteration, crowded on M2 and M3 while M6 and M7 stay
  nearly empty.
- The clock tree gives the 160 clock gates a tree of their own that shares no
  path with the register tree, which costs most of the -47 ps at global route.
- One mutant short of the 85% bar over all modules: the five survivors cannot
  be reached by any legal input (signoff/pending gives each reason).
- Placement follows the west-to-east order of the units only through a seed
  (runs/placement_bands.rst). The solver wraps under the error unit in the
  south-east, and the lag cells do not lie in order of lag.
- The FMA's stage-1 product is the worst placed path, with no margin left for
  clock skew.
- CI takes 54 minutes (clean run of commit 22d38dc), against the aim of 20
  minutes, mostly in synthesis and timing-driven global placement of 100,000
  cells.
- The top's tree balance with the blocks and the flat timing across both
  levels, which hold the 25 ps clk/axi_clk skew allowance, are not built.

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
