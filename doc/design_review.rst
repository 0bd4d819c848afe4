=========================
Parana-TPA design review
=========================

The specification of the block was reviewed before design work by reviewers
who had no part in it and saw only the requirements and the specification.
They worked concrete cases through it and reported only faults that they could
show with a failing case (R1 to R14). A second review of the fixed
specification found four more cases (S1 to S4). Each fix is part of
*Parana-TPA specification* or *Parana-TPA interface*. The last column names the
testbench run, model test or sign-off run that covers the case, and says where
that check does not exist yet. Serious findings come first.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - The kit's SRAM models store the new data ORed into the old word. The
       first sector after reset is written into unknown rows, so all 39
       coefficients come out unknown, and a second sector merges with the
       first (0x85 and then 0x3A store 0xBF).
     - The testbench uses a model of each macro with the kit's read timing
       and a plain word write.
     - Bench run back_to_back: two adaptations without a reset between them,
       both bit-exact.
   * - R2
     - serious
     - The factor store held the factors, the pivots, the forward solution
       and the results, 270 words at 17 taps and 294 at 18, in a 256-word
       macro.
     - The reciprocal pivot sits in each diagonal slot and one solution
       vector is overwritten in place, n(n+1)/2 + n words, 252 at 18 taps.
       The matrix store has the same bound.
     - Model test of the store map for TAPS 12 to 18. The RTL assertion on
       the map size is elaborated at 12 and 18 taps.
   * - R3
     - serious
     - The noise scale was formed from bin sums without bin counts. Two bins
       with equal error variance, seen 2,048 and 512 times, got variances in
       the ratio 4:1.
     - Eight 14-bit bin counters in the error unit. Solve 2 scales each
       residual by the reciprocal of its count.
     - Bench run bins (unequal occupancy), bit-exact. Model test against a
       float64 reference on a sector with known variance in each bin.
   * - R4
     - serious
     - With ``coef_ready`` registered at the port, a one-cycle drop of ready
       while index 5 is shown lets index 6 load and index 5 is lost. Holding
       instead accepts a word twice.
     - ``coef_ready`` drives the load enables of the output register and the
       skid buffer directly, the one unregistered input.
     - Bench run coef_ready: ready random in each cycle, with long holds. Each
       index is accepted once, in order.
   * - R6
     - serious
     - A host buffer read during a reset of the core alone is never granted.
       RVALID does not rise, and the AXI bus hangs with the status read
       behind it.
     - While the core is in reset the AXI domain answers buffer and store
       reads, also one in flight, at once with SLVERR and data 0.
     - Bench run core_reset: a buffer read in flight, one issued during the
       reset and one in the first cycle after release.
   * - R7
     - serious
     - An AXI reset alone during a host buffer read leaves the core's held
       data-ready event set. After release it raises RVALID with no read
       outstanding, or answers a new read with stale data.
     - The core drops pending host requests and held events while it sees
       the AXI domain in reset.
     - Bench run axi_reset: AXI reset in mid-read. The first read after
       release returns the right data.
   * - R8
     - serious
     - Host read data from a bank is valid for one ``clk`` cycle. When the
       capture takes the bank first, the data of the retried read arrives
       between ``axi_clk`` edges and is lost.
     - A host read-data register in ``tpa_buffer``, loaded in the cycle after
       the grant and held until the AXI domain has taken it.
     - Bench run stalls: heavily stalled sector with host buffer reads that
       meet capture writes. The data of each read is checked.
   * - R9
     - serious
     - A reset synchronizer with asynchronous assertion feeds flops with
       synchronous reset. ``rst_n`` falling 10 ps before an edge changes D in
       the setup window of ``coef_valid``, ``coef_index`` and the bank
       ``we_in``, so a wrong word or a stray write can escape.
     - ``tpa_reset_sync`` synchronizes assertion and release with two plain
       stages. Each domain sees the other's reset only through that output.
     - Bench runs core_reset and axi_reset with resets falling at random
       offsets within the cycle, in mid-traffic. The four-state reset
       simulation. The clock-domain crossing check of sign-off.
   * - R11
     - serious
     - The IR split gave the top only 1.0%. At 1.5 to
       1.7 W/mm2 the drop of a top fed at bumps 50 um apart scales to about
       1.4%, while a block's drop is a few tenths of a percent.
     - 1.0% for the block, fed where the top's M9 straps cross its M8 pins,
       and 2.0% for the top, fed at bumps no more than 50 um apart.
     - Static IR check of ``signoff run`` at both levels.
   * - R12
     - serious
     - A top of port buffers left 50 ps between the block's budgets and the
       top's, barely one BUFx4 (41 to 50 ps). A top without registers
       also counts its budgets from the clock at its ports, while the
       instances' registers are clocked about 300 ps later, so hold fails at
       each instance input by about that much.
     - The top registers each interface at its ports (pipeline registers on
       the samples and ``irq``, register slices on the coefficient port and
       the AXI channels), and its tree balances them with the instances'
       registers. The block keeps its budgets.
     - Timing check of ``signoff run`` at the top, and the flat timing
       script across both levels.
   * - S1
     - serious
     - Host store reads could meet the solver, the tap load and the
       coefficient fetch on the single-port stores.
     - Settled by phase. The stores are free only in PHASE 0 and 1, and a
       store read in another phase gets SLVERR and data 0 at once. Internal
       accesses do not wait.
     - Bench run stores: store reads in PHASE 1 (OKAY) and in PHASE 2 to 5
       (SLVERR, data 0). After a passing adaptation, after failed bins and
       after a failed solve 1, both stores are read and checked word by word
       against the model. The run also reads and writes one register in the
       same cycle.
   * - S2
     - serious
     - The skew between ``clk`` and ``axi_clk`` at the instance pins was
       unbounded, while the block was timed with aligned edges.
     - At most 25 ps of skew at the block's pins. The block's SDC adds 25 ps
       to the inter-clock uncertainty (55 ps setup, 33 ps hold), and the top
       balances its trees to it.
     - Timing check of ``signoff run`` at the block, which times the
       crossings with the 25 ps allowance. The balance of the top's trees and
       the flat timing script across both levels are not built yet.
   * - S3
     - serious
     - A singular system or an empty covariance bin had no defined outcome.
     - Pivot test in solve 1 and solve 2. A failed solve 1 writes no word and
       sets SOLVE_ERROR. A failed bin writes none of its words and sets its
       BIN_ERROR bit. The adaptation ends with DONE and the interrupt.
     - Bench run errors with the zero, constant and pattern0011 sectors,
       which checks the written words, SOLVE_ERROR, BIN_ERROR, DONE and the
       interrupt.
   * - S4
     - serious
     - A one-cycle core reset could fall between two ``axi_clk`` edges. The
       AXI domain would not see it and a host read in flight would hang.
     - The synchronized core reset is stretched to at least two ``clk``
       cycles.
     - Bench run core_reset: one-cycle ``rst_n`` pulses at both ``axi_clk``
       phases, each with a buffer read in flight. The read ends with SLVERR
       and the next read works.
   * - R5
     - minor
     - Bank rotation alone does not keep the capture and the pass apart. If
       the pass starts one cycle late, its read of word 3 and the write of
       word 7 meet in bank 3 (cycle 14, counted from the write of word 0).
     - The timing rule is the guarantee. Word 0 is read one cycle after its
       write, then one word every four cycles on odd cycles.
     - Bench run workload checks that STALL_CYCLES is 0.
   * - R10
     - minor
     - Two products of one cycle can fall in one bin, and saturating after
       each product differs from saturating once. From 2^31 - 48, the
       products +100 and -100 give 2^31 - 101 in sample order and 2^31 - 48
       as one sum.
     - Each product is added and saturated in sample order.
     - Bench run saturate: one bin driven into saturation, bit-exact.
   * - R13
     - minor
     - Cells were planned at 0.092 um2 on average, the area of a NAND2. This
       datapath averages 0.11 to 0.12 um2, so a 155 x 115 um core would start
       at 58 to 61%.
     - The floorplan stage sizes the core from the synthesized cell area at
       53%. The synthesis at 12 taps averages 0.118 um2 per cell and gives a
       core of 196.99 x 145.53 um.
     - Floorplan check script in CI, which holds the utilization at
       floorplan to 53% within one point.
   * - R14
     - minor
     - The broadcast net plus a one-stage 7 x 16 multiply comes to about
       986 ps of the 1,000 ps cycle at SS.
     - The multipliers take two pipeline stages, both frozen by the stall.
     - Placed timing at SS with scan, clock gates, OCV and uncertainty.
