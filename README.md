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

**Latest build, 9a1ccfe** ([chain_ends_sram_margin](runs/chain_ends_sram_margin.rst)):
`make signoff` from an empty build folder, every stage run once, on the
design of release 1.2 with two flow steps added. After the clock tree, each
scan chain ends on a register that no clock gate clocks and that arrives
within 10 ps of its clock's mean, since a chain's last flop drives its
`scan_out` port and is a port register; the flop may come from another chain
of the same clock, so the `clk` chains now hold 1,043 to 1,047 flops. While
the ECO legalizes its new and resized cells, a placement blockage 1 um
beyond each SRAM keeps them off the SRAMs' sides.

- The block `tpa` is SIGNOFF OPEN with 28 checks passed, open on the mutants
  check alone (pending row `tpa:mutants:all`, `tool:`). Clocks passes: the
  port registers' skew is 41.6 ps at SS against at most 50 ps, 0 of 124
  over. Routing passes with 0 violations; the ECO inserted 190 hold buffers,
  none within 1 um of an SRAM, and its route ended at 0 violations without a
  second route. Setup +3.7 ps, hold +11.9 ps (FF).
- The top `tpa_dual` is SIGNOFF OPEN with 28 checks passed, open on its
  levels check alone, which reads the block's OPEN. Setup +32.0 ps, hold
  +4.7 ps (FF, on one of the top's own scan links), worst slew 255.8 ps.
- `make signoff` passed every step (2 h 58 min from the clock tree, about
  3 h 31 min in all): the block's and the top's layouts, both sign-off runs,
  flat timing (setup +3.7 ps, hold +4.7 ps at FF), the view comparison (no
  net optimistic by over 1 ps), the scan flush, the summed IR drop (2.509%
  on VSS, limit 3%) and the other own checks.
- `signoff run --release` was not run on this build, and runs/signoff.csv
  still holds release 1.2's record.

**Release 1.2** is the design at d0ab006, built from a fresh clone with an
empty build folder by `make signoff SIGNOFF_FLAGS=--record`, followed by
`signoff run --release` at both levels ([release_1_2](runs/release_1_2.rst)).
The RTL is frozen at ab0a8da. Release 1.2 changes the clock tree stage and
the ECO stage and nothing else. The clock tree buffers each clock gate's
registers in strips of at most 24 with one BUFx6f each and builds without
dummy loads ([clock_tree_power](runs/clock_tree_power.rst)). The ECO reads
the global route back before its repairs, leaves cells swapped to another
threshold voltage routed, keeps a free site beside each new cell, and routes
in a session of its own that it runs again when the router stops on a pin
(DRT-1231). The build did not run in one piece: its ECO stopped three times,
and the clone was pulled to each fix (618ef4f, b90ae9b, 1383a05, d0ab006),
with every other stage run once. Its stages come to about 3 h 55 min on fifteen cores when each runs once.

**Release 1.2's verdicts** (neither level signed off; both of the block's
failures below are gone in the latest build above):

- The block `tpa` is SIGNOFF FAIL with 25 checks passed. Routing fails on
  one M2 spacing violation between `host_data[22]` and the obstruction of
  SRAM `u_buffer/u_bank3`, beside a hold buffer that the ECO placed 0.16 um
  from the SRAM, which none of the router's last 41 iterations cleared.
  Clocks fails on the skew of the port registers, 53.6 ps against at most
  50 ps: one chain's last scan flop sits in a gated group of the new tree,
  3.6 ps too late. The mutants check stays open at 25 of 30, as in release
  1.1. Setup +2.6 ps and hold +11.7 ps pass. `signoff run --release`:
  SIGNOFF FAIL with 26 passed, record among them, on mutants, routing and
  clocks.
- The top `tpa_dual` is SIGNOFF OPEN with 27 checks passed, among them
  DRC, LVS, routing, electrical (worst slew 252.5 ps) and slack (setup
  +15.3 ps, hold +12.3 ps). Its levels check read the block's FAIL as open
  through the pending row `tpa_dual:levels`, written when the block was open
  on mutants alone; that row was removed after the build, and with a block
  that fails, the top's levels check fails. `signoff run --release`: SIGNOFF FAIL
  with 28 passed, record among them, on its levels check alone.

After the release, the ECO was given a step that frees the nets named by
its route's remaining violations in the routed block and routes them again.
The latest build's ECO route ended at 0 violations, so that step has not yet
run in a build.

The aims of the release, on its final databases, against release 1.1's
(7233197, [release_1_1](runs/release_1_1.rst)):

| Figure | Release 1.1 | Release 1.2 | Aim |
|---|---|---|---|
| Cells' power (signoff power less the macro figure) | 25.659 mW | 23.398 mW (-8.8%) | 10% less: **missed** by 0.31 mW |
| Power, total / internal / switching / leakage | 58.608 / 32.333 / 9.359 / 0.915 mW | 56.348 / 30.571 / 8.869 / 0.908 mW | |
| Power, clock / sequential / combinational / macro | 7.058 / 7.196 / 11.405 / 32.949 mW | 4.799 / 7.194 / 11.406 / 32.949 mW | clock power below 1.1's: met |
| Register skew of clk at SS, signoff's parasitics | 84.5 ps | 90.3 ps | at most 50 ps: **missed** |
| Register skew of clk at FF | 57.5 ps | 56.8 ps | under 57.5 ps: met |
| Insertion delay of clk at SS, min / mean / max | 317.7 / not recorded / 402.2 ps | 296.9 / 329.6 / 387.2 ps | |
| Port register skew (signoff clocks) | passed | 53.6 ps | at most 50 ps: **fails** (latest build, 9a1ccfe: 41.6 ps, passes) |
| Clock buffers | BUFx12 throughout: 267 in the register tree, 772 in the gated subtrees, 86 delay and balance, 592 dummy loads (1,717) | 267 in the register tree (BUFx12), 328 BUFx6f strips, 92 delay and balance, no dummy loads (687) | |
| Hold buffers, CTS / global route / ECO | 3,884 / 463 / 456 | 3,916 / 404 / 290 | fewer than 456 in the ECO: met; by class: not sorted |
| Cell area | 12,957 um2 | 12,756 um2 | at most 12,957 um2: met |
| Setup at SS, block | +5.4 ps | +2.6 ps | met |
| Hold, block, worst corner | +11.7 ps (FF) | +11.7 ps (FF), +12.2 ps at SS | met |
| Top setup / hold | +35.2 / +11.0 ps | +15.3 / +12.3 ps | met |
| Flat timing, setup / hold at SS and FF | +5.4 / +24.6 and +249.3 / +11.0 ps | +2.6 / +12.2 and +251.6 / +11.7 ps | met |
| View comparison (`make signoff`) | FAIL at SS, 15 nets up to +1.24 ps | PASS at both corners, worst +0.2 ps | within 1 ps: met; pending row `view_arcs` closed |
| SLVT share | 1.47% | 1.13% | at most 28%: met |
| Static IR, block VDD / VSS | 0.768% / 0.660% | 0.764% / 0.659% | at most 1.0%: met |
| Static IR, top VDD / VSS; summed | 0.247% / 1.924%; 1.016% / 2.584% | 0.238% / 1.850%; 1.002% / 2.509% | 2.0%, 3%: met |
| Wire length, block | 492,144 um | 489,072 um | |
| Router violations after the ECO | 0 (20 iterations) | 1 (46 iterations run of 65) | 0: **fails** |
| Detailed route / ECO of the block | 9,407 / 9,806 s | 1,409 / 2,635 s (and 13, 21, 25 min in three stopped runs) | |

Power and its breakdown come from `scripts/power_breakdown.tcl` on each
release's signoff ([power_breakdown_r12](runs/power_breakdown_r12.txt),
[power_breakdown_r11](runs/power_breakdown_r11.txt)); the skew from
`scripts/clock_report.tcl` on signoff's parasitics; the stage times from
each build on its own machine, release 1.1's the slower
([release_1_2](runs/release_1_2.rst)). The hold buffers of release 1.2's ECO
were not sorted by class, because the database holds 290 where the repair
reports 251 and `scripts/hold_buffers.tcl` stops on the difference.

Release 1.1 (7233197) and its records stay in
[release_1_1](runs/release_1_1.rst), release 1.0 (759a532) in
[release_1_0](runs/release_1_0.rst). Rows of the table below that name
release 1.1 were not measured again.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Coefficients bit-exact against the model | every word | every bench run passes at both levels | signoff bench, ab0a8da (RTL); again in [release_1_1](runs/release_1_1.rst), 7233197 |
| Adaptation cycles without stalls, TAPS 12 (as built) | at most 24,000 | 13,346 | signoff bench (workload) and `make throughput`, ab0a8da (RTL) |
| Adaptation cycles without stalls, TAPS 16 | at most 24,000 | 15,526 | `make throughput` (workload, cases from the model at TAPS 16), ab0a8da (RTL), d82d0a2 |
| Adaptation cycles without stalls, TAPS 18 | at most 24,000 | 16,854 | `make throughput` (workload, cases from the model at TAPS 18), ab0a8da (RTL), d82d0a2 |
| Setup at SS, 1.0 GHz, after routing | met | +3.7 ps (release 1.2: +2.6 ps, release 1.1: +5.4 ps) | signoff slack, [chain_ends_sram_margin](runs/chain_ends_sram_margin.rst), 9a1ccfe |
| Hold at SS and FF after routing | met | +11.9 ps (FF), +13.7 ps at SS (release 1.2: +11.7 and +12.2 ps) | signoff slack, [chain_ends_sram_margin](runs/chain_ends_sram_margin.rst), 9a1ccfe |
| AXI clock at SS | met | +362.7 ps (OpenRCX) | the ECO stage's report, [release_1_2](runs/release_1_2.rst), d0ab006 |
| Routing | no violation | 0 router violations after the route and after the ECO (4 passes, 190 hold buffers, none within 1 um of an SRAM); signoff routing passes (release 1.2: 1 M2 spacing violation at SRAM `u_buffer/u_bank3`, FAIL) | signoff routing, [chain_ends_sram_margin](runs/chain_ends_sram_margin.rst), 9a1ccfe |
| Global route | no overflow | 0 congested gcells | the global route stage, [release_1_2](runs/release_1_2.rst), d0ab006 |
| Cells | planned about 50,000 | 98,244 at synthesis, TAPS 12 (planned size corrected); 100,320 at synthesis without the pin-dense gates; 108,516 routed (release 1.1: 109,745) | [first_synthesis](runs/first_synthesis.rst), [release_1_2](runs/release_1_2.rst), d0ab006 |
| Outline | aspect 1:1 to 1.5:1 at 53%, die at most 29,821 um2 | 200.448 x 148.770 um die (29,820.6 um2), core aspect 1.354, 53.2% at the floorplan, 56.7% routed | scripts/outline_report.tcl and signoff goals, [release_1_2](runs/release_1_2.rst), d0ab006 |
| SLVT share | at most 28% | 1.12% (1,175 of 105,131 cells) | scripts/slvt_share.tcl on the final database, [chain_ends_sram_margin](runs/chain_ends_sram_margin.rst), 9a1ccfe |
| Clock skew at the registers | about 50 ps aimed for; signoff clocks passes | **not met**: 88.2 ps at SS (297.3 to 385.5 ps), 52.4 ps at FF, signoff's parasitics (release 1.2: 90.3 and 56.8 ps; release 1.1: 84.5 and 57.5 ps); signoff clocks passes, the port registers' skew 41.6 ps against at most 50 ps (release 1.2: 53.6 ps, FAIL) | scripts/clock_report.tcl on the final database and signoff clocks, [chain_ends_sram_margin](runs/chain_ends_sram_margin.rst), 9a1ccfe |
| Pin edges, reserved M7 tracks, chains | as specified | pass | scripts/check_floorplan.tcl in CI on a clean checkout of a42ffa5 |
| Scan shift through every chain | every chain flushes | pass on the final netlist (8 chains of 1,043 to 1,047 and 79 flops, 0 mismatches) | scripts/scan_flush.sh in `make signoff`, [chain_ends_sram_margin](runs/chain_ends_sram_margin.rst), 9a1ccfe |
| Four-state reset | no control output unknown after reset | pass | scripts/xcheck_reset.sh in `make signoff`, [chain_ends_sram_margin](runs/chain_ends_sram_margin.rst), 9a1ccfe |
| Coverage | 90% lines and branches | 98.5% (1,464 of 1,487 lines) and 97.5% (693 of 711 branches) | signoff coverage, ab0a8da; the same in [release_1_1](runs/release_1_1.rst), 7233197 |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 85% (17 of 20); the five survivors change no port, the proofs of four stop at a fixed CPU limit (pending row `tool:`) and those of survivor 21 end in frame 0 on a clock-gate cell; no sector of 337,057 searched makes survivor 12 visible | [mutants](runs/mutants.rst), [survivor12_search](runs/survivor12_search.rst), 4a7f783; the same in [release_1_1](runs/release_1_1.rst), 7233197 |
| Static IR drop | 1.0% per rail in the block, 2.0% in the top, 3% summed | block 0.76% (VDD) and 0.66% (VSS); top 0.24% and 1.85%; summed 1.00% and 2.51% | signoff ir at both levels, scripts/ir_drop_sum.py, [chain_ends_sram_margin](runs/chain_ends_sram_margin.rst), 9a1ccfe (the same in [release_1_2](runs/release_1_2.rst), d0ab006) |
| DRC, LVS | clean | pass at both levels (no marker in the judged rules of the sampled windows, 63 of 315 in the block and 157 of 782 in the top; LVS traced clean) | signoff drc and lvs, [release_1_2](runs/release_1_2.rst), d0ab006; [drc_and_slew](runs/drc_and_slew.rst) |
| Antennas | clean | not applicable: the kit has no antenna rules | signoff antenna |
| Top `tpa_dual`: setup and hold after routing | met | signoff slack passes; setup +32.0 ps, hold +4.7 ps at FF on the top's own scan link `_4719_` to `_4720_` (release 1.2: +15.3 and +12.3 ps; release 1.1: +35.2 and +11.0 ps) | signoff slack on the top, [chain_ends_sram_margin](runs/chain_ends_sram_margin.rst), 9a1ccfe |
| Top slew | at most 320 ps | every pin within; worst 255.8 ps at SS, 255.5 ps at FF (252.5 ps in release 1.2, 246.6 ps in release 1.1, 299.7 ps in release 1.0) | signoff electrical on the top, [chain_ends_sram_margin](runs/chain_ends_sram_margin.rst), 9a1ccfe |
| Top routing | no violation | 0 router violations, every net routed; signoff routing and LVS pass; 39,815 um of wire (40,019 um in release 1.2, 39,781 um in release 1.1) | signoff routing on the top, [chain_ends_sram_margin](runs/chain_ends_sram_margin.rst), 9a1ccfe |
| Top clock pins, skew between an instance's `clk` and `axi_clk` | at most 25 ps | 7.7 and 2.6 ps at SS, 6.1 and -1.3 ps at FF | scripts/clock_report.tcl with `DESIGN=tpa_dual` and signoff's parasitics, [chain_ends_sram_margin](runs/chain_ends_sram_margin.rst), 9a1ccfe |
| Flat timing across both levels | met | pass: setup +3.7 ps, hold +18.8 ps at SS and +4.7 ps at FF in func and scan shift, every loaded net annotated, no endpoint unconstrained | scripts/flat_timing.sh in `make signoff` on signoff's netlists and the joined SPEF, [chain_ends_sram_margin](runs/chain_ends_sram_margin.rst), 9a1ccfe |
| Liberty views with the block's derates | as in the block's sign-off | check margins derated: +13.2 to +28.7 ps of setup and +13.6 to +24.0 ps of hold added at SS, +8.3 to +16.7 and +8.5 to +14.5 ps at FF; a setup view from the latest and a hold view from the earliest clock-to-output paths at each corner | flow/scripts/write_liberty.tcl and derate_liberty.py, [view_derates](runs/view_derates.rst), ecedd8f; [view_setup_hold](runs/view_setup_hold.rst) |
| Views never optimistic against flat timing | within 1 ps for the check each view serves | pass at both corners: worst +0.0 ps on hold and +0.2 ps on setup, 0 nets over 1 ps, in the latest build as in release 1.2 (release 1.1: 15 inputs of `u_channel1` up to +1.24 ps on hold at SS; release 1.0's single models up to 353.5 ps on setup and 25.1 ps on hold) | scripts/view_arcs.sh in `make signoff`, [chain_ends_sram_margin](runs/chain_ends_sram_margin.rst), 9a1ccfe |
| Top's AXI bus over `u_channel1` | every net on the reserved M7 tracks | 111 of 111 nets cross on reserved tracks, 19,258.2 um in all, 0 router violations; at ecedd8f 19 of 71 north-bound inputs went round `u_channel1`, longest 227.9 um | flow/tpa_dual/scripts/check_axi_routes.tcl in the top's flow, [release_1_2](runs/release_1_2.rst), d0ab006; [top_axi_routes](runs/top_axi_routes.rst) |

## Open items

- The port registers include each chain's first flop, whose scan input hangs
  on its `scan_in` port, and the flow moves only the chains' last flops. In
  the latest build the port skew, 41.6 ps at SS against at most 50 ps, is set
  by chain 3's first flop, `u_error_unit/g_bin[6].u_bin/g_stat[3].stat_q[8]`,
  which sits behind a clock gate. A later layout can bring a gated first
  flop over the limit ([chain_ends_sram_margin](runs/chain_ends_sram_margin.rst)).
- The register skew is 88.2 ps at SS (90.3 ps in release 1.2, 84.5 ps in
  release 1.1) against the 50 ps aimed for, and 52.4 ps at FF, in the latest
  build. In release 1.2 the latest groups were a free leaf that the tree
  builder hung on a branch 152 um away, with `u_capture/cap_wr_data`
  registers and the clock pin of `u_buffer/u_bank0`, and the gates that
  drive the most strips, whose ICGx1 the flow cannot size because the
  testbench models only that cell; in the latest build the latest register
  is again `u_capture/cap_wr_data[38]` (385.5 ps at SS) and the latest SRAM
  clock pin that of `u_buffer/u_bank0`. Larger strips, a buffer at the
  gate, a longer reach for the balance and, on release 1.2's placement, 35
  clones of the busiest gates (77.6 to 66.8 ps at the clock tree stage,
  51.5 ps with the stray leaf hung by hand on its nearest branch) have been
  tried; none is in the flow ([clock_tree_power](runs/clock_tree_power.rst),
  pending row `clock_skew`).
- The ECO keeps its new cells 1 um off the SRAMs, but the cells that the
  placement set against an SRAM's pin side stay there, as the rows reach the
  SRAMs' pin sides; the latest build routed them clean.
- The cells' power of release 1.2 is 8.8% below release 1.1's, all of it in
  the clock tree, against the 10% aimed for (0.31 mW short). Power recovery
  with `repair_timing -recover_power` gained nothing on release 1.1's global
  route and cost 2.5 ns of total negative slack; operand isolation in the
  RTL, which the breakdown would have to justify, was not tried.
- The hold buffers of release 1.2's ECO were not sorted by class: the
  database holds 290 new hold buffers where the repair reports 251, and
  `scripts/hold_buffers.tcl` stops on the difference, whose cause was not
  found. Release 1.1's 456 were all made by skew, 329 of them on scan links,
  which a scan order that follows the clock leaves would avoid; that order
  has not been tried.
- The block's mutants check stays at 25 of 30 with 26 needed. The five
  survivors change no port under any legal input. The proofs of survivors 0,
  6, 12 and 26 stop at a fixed CPU limit that `patience` does not raise, which
  signoff 1.6d did not change when tried again, and those of survivor 21 end
  at once on its inverted clock at a clock-gate cell. A search of 337,057
  sectors with the model found none that makes survivor 12 visible
  ([mutants](runs/mutants.rst), [survivor12_search](runs/survivor12_search.rst)). This one row
  keeps both levels OPEN at best (the top through its levels check) and
  fails `signoff run --release` at both.
- Release 1.2 was not built in one piece. Its ECO stopped three times
  (DRT-1231 at one scan flop's SE pin), and the clone was pulled to each fix;
  the ECO ran four times and every other stage once
  ([release_1_2](runs/release_1_2.rst)).
- The block's ECO router passes over the whole block twice however few nets
  changed, about 13 minutes on twelve threads in release 1.2 and 87 minutes
  in release 1.1. It reroutes only the nets whose wires were removed, but its
  first two passes visit every tile and took as long with no net freed as
  with the ECO's 950 in a probe on release 1.1; freeing the changed cells'
  neighbours as well raised the first pass's violations fivefold
  ([clock_tree_power](runs/clock_tree_power.rst)). The router has no mode
  that keeps to given nets or tiles.
- The ECO route of release 1.1 took 20 iterations to 0 violations, where the
  record of block_closure gives 7; the first three are equal, and every
  figure after it is equal. The times point to block_closure's record coming
  from an earlier run, but neither log is kept, so this was not proved
  ([release_1_1](runs/release_1_1.rst)).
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
and each step's output to build/signoff_steps/. The release 1.2 build ran this way on a faster machine of fifteen
cores: the block from synthesis to its detailed route in about 1 h 15 min, its
last ECO and GDS in 47 min, the views and the block's `signoff` side by side
in 25 min, then the top's layout in 39 min, the top's `signoff` in 22 min and
flat timing and the view comparison in 29 min ([release_1_2](runs/release_1_2.rst)).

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
