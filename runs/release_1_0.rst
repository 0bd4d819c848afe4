Release 1.0
===========

Release 1.0 is the design as built at commit 759a532, in one ``make signoff``
from a clean clone with an empty build folder (`clean_signoff`_). The RTL is
frozen at ab0a8da. Three later commits changed the flow before release 1.1:
bd50bcb runs the block's ORFS synthesis at one job, 4933e9e and 3a4dcf7 write
the block's derates into the check margins of its Liberty views
(`view_derates`_), and ecedd8f caps the top's global route at eight overflow
rounds (`top_axi_routes`_). Those three were built and signed off at ecedd8f in
the release's clone, where the block's stages were current by content and its
views and the top were built again. That build was not a clean run from an
empty build folder, and ``signoff run --release`` was not run on it.

Verdicts
--------

Both levels were SIGNOFF OPEN, in the release and at ecedd8f, and
``signoff run --release`` gave SIGNOFF FAIL at both levels in the release, on
one item:

- The block passed 26 checks and was open on the mutants check alone, 25 of
  30 caught with 26 needed.
- The top passed 26 checks and was open on its levels check, because the
  block's run was OPEN.

runs/signoff.csv held the release's figures until release 1.1. On a build at
ecedd8f the top's record check failed against it (cell area 587.09 um2 against
605.48 um2 recorded, wire 40,683 um against 48,776 um), since ecedd8f moved the
top's route.

Figures
-------

The block's rows come from the release run, the top's from the build at
ecedd8f, with the release's figure beside them where they differ.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run and commit
   * - Coefficients bit-exact against the model
     - every word
     - every bench run passes at both levels
     - signoff bench, ab0a8da (RTL)
   * - Adaptation cycles without stalls, TAPS 12 (as built)
     - at most 24,000
     - 13,346
     - signoff bench (workload) and ``make throughput``, ab0a8da (RTL)
   * - Adaptation cycles without stalls, TAPS 16
     - at most 24,000
     - 15,526
     - ``make throughput`` (workload, cases from the model at TAPS 16), ab0a8da (RTL), d82d0a2
   * - Adaptation cycles without stalls, TAPS 18
     - at most 24,000
     - 16,854
     - ``make throughput`` (workload, cases from the model at TAPS 18), ab0a8da (RTL), d82d0a2
   * - Setup at SS, 1.0 GHz, after routing
     - met
     - +5.4 ps
     - signoff slack, `clean_signoff`_, 759a532
   * - Hold at SS and FF after routing
     - met
     - +11.7 ps (FF)
     - signoff slack, `clean_signoff`_, 759a532
   * - AXI clock at SS
     - met
     - +329.0 ps (OpenRCX)
     - the ECO stage's report, `clean_signoff`_, 759a532
   * - Routing
     - no violation
     - 0 router violations after the route (7 passes) and after the ECO; signoff routing passes
     - signoff routing, `clean_signoff`_, 759a532
   * - Global route
     - no overflow
     - 0 congested gcells
     - `block_closure`_, c435dda; equal figures in `clean_signoff`_
   * - Cells
     - planned about 50,000
     - 98,244 at synthesis, TAPS 12 (planned size corrected); 100,320 at synthesis without the pin-dense gates; 109,745 routed
     - `first_synthesis`_, `block_closure`_
   * - Outline
     - aspect 1:1 to 1.5:1 at 53%, die at most 29,821 um2
     - 200.448 x 148.770 um die (29,820.6 um2), core aspect 1.354, 53.2% at the floorplan, 57.4% routed
     - scripts/outline_report.tcl and signoff goals, `clean_signoff`_, 759a532
   * - SLVT share
     - at most 28%
     - 1.47% (1,565 of 106,394 cells)
     - scripts/slvt_share.tcl on the final database, `clean_signoff`_, 759a532
   * - Clock skew at the registers
     - about 50 ps aimed for; signoff clocks passes
     - 84.5 ps at SS (317.7 to 402.2 ps), 57.5 ps at FF, signoff's parasitics; the aim is not met
     - scripts/clock_report.tcl on the final database, `clean_signoff`_, 759a532
   * - Pin edges, reserved M7 tracks, chains
     - as specified
     - pass
     - scripts/check_floorplan.tcl in CI on a clean checkout of a42ffa5
   * - Scan shift through every chain
     - every chain flushes
     - pass on the final netlist (8 chains)
     - scripts/scan_flush.sh, `clean_signoff`_, 759a532
   * - Coverage
     - 90% lines and branches
     - 98.5% and 97.5%
     - signoff coverage, ab0a8da
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 83.3% (25 of 30), 85% (17 of 20); the five survivors change no port, and their proofs stop at a fixed CPU limit (pending row ``tool:``)
     - signoff mutants, `mutants`_, 759a532
   * - Static IR drop
     - 1.0% per rail in the block, 2.0% in the top, 3% summed
     - block 0.77% (VDD) and 0.66% (VSS); top 0.25% and 1.92%; summed 1.02% and 2.58%
     - signoff ir at both levels, scripts/ir_drop_sum.py, `clean_signoff`_, 759a532
   * - DRC, LVS
     - clean
     - pass at both levels (no marker in the judged rules of the sampled windows, 63 in the block and 157 in the top; LVS traced clean); the M4.W.3 markers of the block's SRAM via pads are gone
     - signoff drc and lvs, `clean_signoff`_, `drc_and_slew`_, 759a532
   * - Antennas
     - clean
     - not applicable: the kit has no antenna rules
     - signoff antenna
   * - Top ``tpa_dual``: setup and hold after routing
     - met
     - signoff slack passes; setup +15.0 ps at SS, hold +12.8 ps at FF and +38.9 ps at SS (release: +10.4 and +14.3 ps)
     - signoff slack on the top, `top_axi_routes`_, ecedd8f
   * - Top slew
     - at most 320 ps
     - every pin within; worst 310.5 ps at SS (299.7 ps in the release; 370.6 ps and 9 pins over before it)
     - signoff electrical on the top, `top_axi_routes`_, ecedd8f
   * - Top routing
     - no violation
     - 0 router violations before and after the slew sizing and clock balance, every net routed; signoff routing and LVS pass; 40,683 um of wire (48,776 um in the release)
     - signoff routing on the top, `top_axi_routes`_, ecedd8f
   * - Top clock pins, skew between an instance's ``clk`` and ``axi_clk``
     - at most 25 ps
     - 11.1 and 0.6 ps at SS, 7.9 and -3.0 ps at FF (release: 11.2 and -6.9, 7.9 and -9.5 ps)
     - scripts/clock_report.tcl with ``DESIGN=tpa_dual`` and signoff's parasitics, `top_axi_routes`_, ecedd8f
   * - Flat timing across both levels
     - met
     - pass: setup +5.4 ps, hold +24.6 ps at SS and +10.4 ps at FF in func and shift, every loaded net annotated; pass again at ecedd8f, slacks not read
     - scripts/flat_timing.sh on signoff's netlists and the joined SPEF, `clean_signoff`_, 759a532; `top_axi_routes`_, ecedd8f
   * - Liberty views with the block's derates
     - as in the block's sign-off
     - check margins derated: +13.2 to +28.7 ps of setup and +13.6 to +24.0 ps of hold added at SS, +8.3 to +16.7 and +8.5 to +14.5 ps at FF; clock-to-output arcs underated, latest path only (spread up to 24.8 ps at SS)
     - flow/scripts/write_liberty.tcl and derate_liberty.py, `view_derates`_, ecedd8f

Open at release 1.0
-------------------

- The mutants check, 25 of 30 with 26 needed.
- The register skew, 84.5 ps at SS against about 50 ps aimed for.
- 19 of the 71 north-bound AXI inputs of ``u_channel0`` went round
  ``u_channel1`` through the west channel, up to 227.9 um, and the top's worst
  slew was 310.5 ps at ecedd8f against 320 ps.
- The single Liberty view of each corner was optimistic against flat timing
  on hold by up to 25.0 ps at SS and 13.4 ps at FF, and on setup at the
  block's inputs (`clean_signoff`_).
- The hand-off SDCs sourced the sign-off installation's ``sdc.tcl``.
- The scan flush, the four-state reset check and flat timing were run by hand
  after ``make signoff``.

.. _clean_signoff: clean_signoff.rst
.. _block_closure: block_closure.rst
.. _first_synthesis: first_synthesis.rst
.. _drc_and_slew: drc_and_slew.rst
.. _mutants: mutants.rst
.. _top_axi_routes: top_axi_routes.rst
.. _view_derates: view_derates.rst
