==========================
Parana-TPA specification
==========================

Parana-TPA adapts the equalizer, the partial-response target and the noise
predictors of one read channel in a dual-actuator hard-disk controller. The
block captures one calibration sector of ADC samples and detector decisions,
correlates it, solves for new equalizer and target taps in FP32, runs the
sector again through the new equalizer, and solves for two predictor taps and a
noise scale in each of eight bins. Each result leaves as a 16-bit word on the
coefficient port. The block is a hard macro in ASAP7, closed at 1.0 GHz at the
SS corner (0.63 V, 100 C), and the controller places it twice, once for each
actuator.

The block is built with TAPS = 12 equalizer taps (``tpa_pkg::TAPS``, legal
range 12 to 18). The value was set after the first synthesis, as explained in
section Units. Sizes that depend on the tap count are given below as formulas
in TAPS, so that you can work out the sizes of any legal tap count, and the
values quoted at 12 taps follow from that one setting. The ports and registers
are specified in *Parana-TPA interface*.

The RTL is frozen at commit ab0a8da, together with the outline in section
Floorplan. Coverage at the freeze is 98.5% of lines and 97.5% of branches. A
later change to the RTL needs a reason from a timing report, a review or a
failing test, and is recorded in runs/.

Data and sizes
==============

A pair is one byte. Bits 6:0 hold the ADC sample x (7-bit two's complement,
-64 to 63) and bit 7 holds the detector decision b. All arithmetic uses the
decision level a = 2b - 1, so b = 0 stands for -1 and b = 1 for +1. Position k
(0 to 8,191) is the k-th pair captured in the sector.

The buffer holds one sector. Word w (0 to 1,023) is 64 bits wide and holds
positions 8w to 8w+7, position 8w+p in byte p (bits 8p+7:8p). Four banks of
256 words of 64 bits give 4 x 256 x 64 = 65,536 bits, which is 8,192 pairs, so
one sector fills the buffer.

Each delay line treats positions before the start of the sector as x = 0 and
b = 0 (a = -1), and errors before the start as e = 0. Delay lines are cleared to
these values at the start of each pass.

The parameters derived from TAPS are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 15

   * - Name
     - Definition
     - At 12 taps
   * - ``NUNK``
     - TAPS + 3, unknowns of solve 1
     - 15
   * - ``DELAY``
     - TAPS / 2 (integer division), the decision delay
     - 6
   * - ``MAP_WORDS``
     - NUNK (NUNK + 1) / 2 + NUNK, store words of solve 1
     - 135 (120 + 15)
   * - Equalizer and target words
     - TAPS + 3
     - 15
   * - Coefficient words in all
     - TAPS + 3 + 24
     - 39

Operation
=========

Adaptation sequence
-------------------

You start an adaptation by writing START in the CONTROL register. The core
latches CONFIG, clears its counters, the lag array and the error unit, and arms
the capture. The phases then follow one another without host action, and
STATUS.PHASE reports them.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - PHASE
     - Phase
     - Work
   * - 0
     - Idle
     - Nothing runs. The stores can be read by the host.
   * - 1
     - Capture and pass 1
     - The capture writes the sector into the buffer while pass 1 reads it
       behind the capture and accumulates the correlations.
   * - 2
     - Solve 1
     - The solver builds and solves the equalizer and target system, then
       loads the taps into the lag array and the error unit.
   * - 3
     - Pass 2
     - The lag array equalizes the sector with the new taps and the error unit
       accumulates the binned error covariance. The solver writes the
       equalizer and target words to the coefficient port at the same time.
   * - 4
     - Solve 2
     - The solver computes the predictor taps and noise scale of each bin,
       then writes the predictor and noise-scale words, one every six cycles.
   * - 5
     - Port drain
     - The block waits until the coefficient port is empty.

At the end of phase 5 the adaptation is done. The core sets STATUS.DONE and
IRQ_STATUS.DONE_EVENT and keeps the cycle and stall counts of the adaptation
in ADAPT_CYCLES and STALL_CYCLES (*Parana-TPA interface*, section Register
map).

Capture and the pass-1 schedule
-------------------------------

The sample port carries four pairs in each cycle with ``smp_valid`` asserted,
pair 0 being the earliest, so the c-th valid cycle carries positions 4c to
4c+3. The capture takes the first 2,048 valid cycles after it is armed and
ignores the rest. It packs two valid cycles into one word and writes it, so an
unbroken sector writes one word every second cycle.

Pass 1 reads word 0 exactly one cycle after word 0 is written, then one word
every four cycles. A read returns its data in the next cycle, and the broadcast
register loads straight from that data at the end of the cycle. Between loads
the register shifts by two pairs each cycle, so its low two pairs (positions 2m
and 2m+1) are the operands of the current cycle. The table shows the first
cycles of an unstalled sector, with cycle 0 the cycle in which word 0 is
written.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Cycle
     - Capture write
     - Pass read
     - Operand positions
   * - 0
     - word 0, bank 0
     -
     -
   * - 1
     -
     - word 0, bank 0
     -
   * - 2
     - word 1, bank 1
     -
     -
   * - 3
     -
     -
     - 0, 1
   * - 4
     - word 2, bank 2
     -
     - 2, 3
   * - 5
     -
     - word 1, bank 1
     - 4, 5
   * - 6
     - word 3, bank 3
     -
     - 6, 7
   * - 7
     -
     -
     - 8, 9
   * - 8
     - word 4, bank 0
     -
     - 10, 11
   * - 9
     -
     - word 2, bank 2
     - 12, 13

In general word w is written in cycle 2w and read in cycle 4w + 1. Writes fall
on even cycles and reads on odd cycles, so an unstalled sector has no bank
conflict. The pass falls behind the capture by one word every four cycles, so
it cannot overtake it. Pass 1 reads the last word (1,023) in cycle 4,093.

Bank layout
-----------

Word w is stored in bank w mod 4 at row w div 4. Consecutive words therefore go
to consecutive banks, as in the banked memory of the FFT_RT_Core accelerator,
which spreads the words that are read together over four 64-bit banks
([FFT_RT_Core]_, section III.D). The rotation alone does not keep the
capture and the pass apart. If the pass started one cycle late, its read of
word 3 and the capture write of word 7 would meet in bank 3 in cycle 14. The
cycle parity above is what guarantees that an unstalled sector has no
conflict.

A bank serves one access in each cycle. The order in which a capture write, a
host read and a pass read to one bank are served is given in *Parana-TPA
interface*, section Requests that meet. A refused pass read raises the
stall.

Stall and broadcast register
----------------------------

The stall is one register, ``stall_q``. It is set when the read that the next
broadcast load needs cannot be issued in its cycle, for one of these reasons:

* the capture has not yet written the word, because ``smp_valid`` had gaps (the
  servo wedges of the track),
* a capture write holds the bank, which happens after a gap has moved the
  capture off its even cycles,
* a host read holds the bank.

In the cycle after the refused read, ``stall_q`` is high. In that cycle the
registers and accumulators of the lag array and the error unit, the broadcast
register and the read pointer keep their values, and the read is issued again.
If it is refused again, ``stall_q`` stays high for another cycle. Because the
broadcast register is frozen while ``stall_q`` is high, it cannot load from a
refused read. Each stalled cycle delays the pass by one cycle and changes no
result.

The freeze acts through the enables of the clock gates that clock the lag
array and the error unit (about one gate for 32 flops, 157 gates at 12 taps),
not through flop enables. Neither ``stall_q`` nor the broadcast register is
pipelined or duplicated, because the accumulators and the read pointer must
freeze in the same cycle. The broadcast register is 64 bits wide and carries the
samples in both passes.

Pass 1
======

Pass 1 forms three sets of sums over k = 0 to 8,191 in increasing k. Each
accumulator is 32-bit two's complement and saturates after each single
addition. When two positions of one cycle add into the same accumulator, the
earlier position is added and saturated first.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Sum
     - Definition
     - Range of the index
   * - Sample autocorrelation
     - R[l] = sum of x[k] x[k-l]
     - l = 0 to TAPS-1
   * - Sample-to-bit cross-correlation
     - C[q] = sum of x[k-q] a[k-DELAY-3]
     - q = 0 to TAPS+2
   * - Bit autocorrelation
     - B[l] = sum of a[k] a[k-l]
     - l = 1 to 3

B[0] is not accumulated. It is the constant 8,192.

Lag cell l multiplies the broadcast sample x[k] by the delayed sample x[k-l]
with a 7 x 16 multiplier, the 16-bit operand being the sign-extended sample.
Each cell has two multipliers, one for each position of the cycle. The
cross-correlator of lag q adds or subtracts x[k-q] from the sample delay line
(length TAPS + 3) according to the decision b[k-DELAY-3] from the decision
delay line, so it needs no multiplier. Any implementation that gives these
sums is correct.

None of the pass-1 sums can reach the saturation limit. The largest product
magnitude of R is 64 x 64 = 4,096, so \|R\| is at most 8,192 x 4,096 = 2^25,
well below 2^31. \|C\| is at most 8,192 x 64 = 2^19 and \|B\| at most 8,192.
The accumulators saturate all the same, like every accumulator of the block, so
that the rule has no exception.

Solve 1
=======

The system
----------

Solve 1 finds the equalizer taps F_0 to F_TAPS-1 and the free target taps g_1
to g_3 that minimize the mean squared error between the equalizer output and
the target output, with the leading target tap held at one. The unknowns are
z = [F_0 ... F_TAPS-1, g_1, g_2, g_3], n = NUNK in all. The system A z = r is
symmetric, and only its lower triangle (i >= j) is stored.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Entry
     - Value
   * - A[i][j], i and j < TAPS
     - R[i-j]
   * - A[i][j], i = TAPS+t-1 (t = 1 to 3), j < TAPS
     - -C[3+j-t]
   * - A[i][j], i = TAPS+t-1, j = TAPS+u-1, u <= t
     - B[t-u], with B[0] = 8,192
   * - r[i], i < TAPS
     - C[3+i]
   * - r[TAPS+t-1], t = 1 to 3
     - -B[t]

Each entry is converted from int32 to FP32 with round to nearest even. The
minus signs shown are applied after the conversion by flipping the sign bit.

The solver writes the system into the matrix store, entry (i, j) at address
i(i+1)/2 + j and r[i] at address n(n+1)/2 + i. The factor store holds L[i][j]
(j < i) at i(i+1)/2 + j and the reciprocal pivot rp[i] = 1/L[i][i] in the
diagonal slot i(i+1)/2 + i. One solution vector follows at n(n+1)/2 + i. The
forward substitution writes y into it and the back substitution overwrites it
in place with z. Each store therefore needs n(n+1)/2 + n words. At the largest
legal tap count (18, n = 21) this is 231 + 21 = 252 words, within the 256 words
of a store macro. An elaboration-time assertion in the RTL checks the bound.

FP32 arithmetic
---------------

The solver has one arithmetic unit, a fused multiply-add fma(a, b, c) that
forms a x b + c exactly and rounds once to IEEE-754 binary32. Rounding is to
nearest with ties to even, the rule that the FFT_RT_Core paper applies to its
arithmetic and to its format conversions ([FFT_RT_Core]_, section III.D). All
other operations are defined through the multiply-add.

The multiply-add has an operand register followed by five pipeline stages. It
accepts a new operation in every cycle, and an operation that needs the result
of the one before can issue six cycles after it.

* mul(a, b) is fma(a, b, -0.0), which keeps the sign of the product also when
  it is zero.
* A negated operand (written -a) has its sign bit flipped. Negation is exact
  and costs no operation.
* Conversion from int32 to FP32 rounds to nearest even. Zero converts to +0.

Subnormal numbers are flushed to zero. A subnormal input is treated as a zero of
the same sign. A result whose magnitude after rounding with unbounded exponent
range is below 2^-126 becomes a zero with the sign of the exact result. An
exact zero result takes its sign from the IEEE rule for round to nearest:
(+x) + (-x) = +0, (-0) + (-0) = -0 and (+0) + (-0) = +0.

A rounded result with a biased exponent above 254 (unbiased above 127) becomes
an infinity of the right sign. Any NaN input gives the quiet NaN 0x7FC00000,
as do Inf x 0 and Inf - Inf. Otherwise infinities behave as IEEE-754 defines.

Reciprocal square root
----------------------

rsqrt(x) is called only for a positive normal x, which the caller tests first.
Let E be the biased exponent of x, e = E - 127 and M the 23-bit fraction. The
seed table has 128 entries of 8 bits, indexed by idx = {e & 1, M[22:17]}.
Entry T[idx] is

   T[idx] = RNE((2 / sqrt(mid) - 1) x 256), clamped to 0 to 255,

where mid = 1 + (M[22:17] + 0.5) / 64 for even e and mid = 2 (1 + (M[22:17] +
0.5) / 64) for odd e. The generator computes the table in float64, and the
generated table is the definition. The seed y0 has sign 0, biased exponent
126 - floor(e/2) (floor toward minus infinity) and fraction {T[idx], 15'b0}.

Two Newton iterations follow, with h = mul(x, 0.5) (0.5 is 0x3F000000). Each
iteration computes, in this order:

#. t = mul(y, y)
#. u = fma(-h, t, 1.5), with 1.5 = 0x3FC00000
#. y = mul(y, u)

The result is y after the second iteration.

.. note::

   The rule is exact as specified, but it is inaccurate at the ends of the
   range. When E is 1, h = mul(x, 0.5) flushes to zero, and when x is 2^126 or
   more, the square t = mul(y, y) flushes. The result can then be off by up to
   about +126% or -43% (rsqrt(2^-126) gives 2.07e19 instead of 9.22e18). The
   result is accurate for E from 2 to 252. The pivots of solve 1 and the
   variances of solve 2 lie far inside this range.

Factorization and substitutions
-------------------------------

The Cholesky factorization runs row by row. Each chain below is computed in
the order shown. The solver may interleave independent chains in its pipeline,
but the operations of one chain keep their order.

.. code-block:: text

   for i = 0 .. n-1
     for j = 0 .. i
       acc = A[i][j]
       for k = 0 .. j-1
         acc = fma(-L[i][k], L[j][k], acc)
       if j < i
         L[i][j] = mul(acc, rp[j])
       else
         pivot test on acc, then rp[i] = rsqrt(acc)

   forward, for i = 0 .. n-1
     acc = r[i]
     for k = 0 .. i-1
       acc = fma(-L[i][k], y[k], acc)
     y[i] = mul(acc, rp[i])

   back, for i = n-1 down to 0
     acc = y[i]
     for k = i+1 .. n-1 (ascending)
       acc = fma(-L[k][i], z[k], acc)
     z[i] = mul(acc, rp[i])

The results are F_i = q16(z[i], 14) for i < TAPS (Q2.14) and G_t =
q16(z[TAPS+t-1], 13) for t = 1 to 3 (Q3.13). The leading target tap G_0 is
fixed at 8,192 (1.0 in Q3.13) and is not written. The quantizer q16 is defined
in `Quantization`_.

Pivot test
----------

A pivot passes when it is positive, finite and not zero. A NaN, an infinity, a
zero of either sign and any value with the sign bit set fail. Because
subnormals are flushed, a passing pivot is a positive normal number.

If a pivot of solve 1 fails, solve 1 fails. No coefficient word is written,
pass 2 and solve 2 do not run, and STATUS.SOLVE_ERROR is set. The adaptation
then ends normally with DONE and the interrupt. An all-zero sector fails at
the first pivot, because R[0] = 0.

Pass 2
======

After solve 1 the taps are loaded into the lag array (F_i) and the error unit
(G_1 to G_3), and pass 2 reads the buffer again from word 0, starting the cycle
after the sequencer starts it. Pass 2 has no capture to wait for, so only host
reads can stall it. The lag array now works as the new equalizer. Each lag cell
multiplies the broadcast sample by its tap F_l. The accumulators of the lag
cells hold the partial sums of this transposed equalizer, so the clear of the
lag array (``lag_clear``) at the start of pass 2 clears R. The
cross-correlators and bit autocorrelators keep C and B through the pass.

For each position k the error unit forms:

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Quantity
     - Definition
     - Units (sample LSB)
   * - Equalizer output
     - y[k] = sum over i = 0 to TAPS-1 of F_i x[k-i]
     - 2^-14
   * - Target output
     - t[k] = sum over j = 0 to 3 of G_j a[k-DELAY-j], G_0 = 8,192
     - 2^-13
   * - Full error
     - e_full[k] = y[k] - 2 t[k]
     - 2^-14
   * - Error
     - e[k] = sat12(e_full[k] >>> 7), arithmetic shift (floor), saturated to
       -2,048 to 2,047
     - 2^-7
   * - Bin
     - bin[k] = 4 b[k-DELAY+1] + 2 b[k-DELAY] + b[k-DELAY-1]
     -

The equalizer output is exact and cannot saturate. Each product has a
magnitude of at most 2^15 x 2^6 = 2^21, so with at most 18 taps \|y\| < 18 x
2^21 < 2^26. The target term 2 t[k] adds at most 2 x 4 x 2^15 = 2^18, so
\|e_full\| < 2^27, which fits 32 bits with room to spare.

For k = 0 to 8,191 in order, the error unit adds six products into the
accumulators of bin[k] and counts the position:

* S00 += e[k] e[k], S01 += e[k] e[k-1], S02 += e[k] e[k-2],
* S11 += e[k-1] e[k-1], S12 += e[k-1] e[k-2], S22 += e[k-2] e[k-2],
* CNT[bin] += 1.

There are 48 accumulators (six for each of eight bins), each 32-bit and
saturating after each addition. When both positions of one cycle fall in the
same bin, the earlier position is added and saturated first. The order matters
near the limit. Starting from 2^31 - 48, the products +100 and -100 give
2^31 - 101 in sample order, whereas their sum would leave 2^31 - 48.

The unit has six multipliers, three for each position of the cycle, which form
e[k] e[k], e[k] e[k-1] and e[k] e[k-2]. The products of S11, S12 and S22 are
those of S00 and S01 delayed by one or two positions.

Saturation of a covariance accumulator is possible. A product reaches 2,048^2
= 2^22, so a bin that collects all 8,192 positions can reach 2^35. A full bin
saturates once the mean product exceeds 2^31 / 8,192 = 2^18, that is at an
RMS error of 512 LSB. Each of the eight bin counters has 14 bits, because a
bin can count up to 8,192 = 2^13 positions, and it cannot overflow.

Solve 2
=======

Solve 2 works on the bins in order 0 to 7. The solver converts the sums and
counts to FP32 and keeps them in the matrix store, S of bin b at address
6b + s (s = 0 to 5 in the order S00, S01, S02, S11, S12, S22) and CNT of bin b
at 48 + b. It writes the results of bin b into the factor store, p1 at 3b, p2
at 3b + 1 and ns at 3b + 2. With s00 to s22 and c the converted values, a bin
is solved in this order:

.. code-block:: text

   if CNT == 0: bin fails
   rc  = rsqrt(c)
   ic  = mul(rc, rc)
   pivot test on s11, else bin fails
   r1  = rsqrt(s11)
   l21 = mul(s12, r1)
   d2  = fma(-l21, l21, s22)
   pivot test on d2, else bin fails
   r2  = rsqrt(d2)
   y1  = mul(s01, r1)
   w   = fma(-l21, y1, s02)
   y2  = mul(w, r2)
   p2  = mul(y2, r2)
   w   = fma(-l21, p2, y1)
   p1  = mul(w, r1)
   res = fma(-y1, y1, s00)
   res = fma(-y2, y2, res)
   pivot test on res, else bin fails
   var = mul(res, ic)
   pivot test on var, else bin fails
   ns  = rsqrt(var)

The residual is divided by the bin count (through ic = 1/c), so bins with equal
error variance but different occupancy get equal noise scales. The noise scale
ns is 1/sigma of the prediction residual, with sigma in units of the error LSB
(2^-7). The words are P1 = q16(p1, 13), P2 = q16(p2, 13) and NS = q16(ns, 15).

A failed bin writes none of its three words and sets STATUS.BIN_ERROR[bin].
The other bins are solved and written as usual, and the adaptation ends with
DONE and the interrupt. An empty bin fails at its count.

Quantization
============

q16(v, F) multiplies the FP32 value v by 2^F exactly (an exponent shift with no
intermediate rounding or overflow), rounds to an integer to nearest with ties
to even, and saturates to -32,768 to 32,767. A NaN gives 0, +Inf gives 32,767,
-Inf gives -32,768, and a zero or subnormal gives 0.

Coefficient words
-----------------

Each result leaves the block as a 16-bit two's complement word with an 8-bit
index. The equalizer and target words are quantized in Q2.14 and Q3.13, the
predictor taps in Q3.13 and the noise scales in Q1.15, as given in the solve
sections above. The indices, the order of the words and the conditions under
which they are written are listed in *Parana-TPA interface*, section
Coefficient port. Solve 2 runs whatever the value of CONFIG.NP_WRITE, so
BIN_ERROR is valid in either case.

Throughput
==========

The specification's limit is 24,000 ``clk`` cycles from the first captured
pair to the last coefficient accepted, at 16 taps without stalls and with
``coef_ready`` held high. The budget below is derived at 16 taps. The two solve
figures are measured by the solver's unit testbench at 16 taps, the port drain
is an allowance, and the other phases follow from the schedule.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Phase
     - Cycles
     - Basis
   * - Capture
     - (2,048)
     - 8,192 pairs at four per cycle. It overlaps pass 1 and adds nothing.
   * - Pass 1
     - 4,110
     - 1,024 words at four cycles each, plus 14 cycles of port register, read,
       multiplier and accumulator pipeline.
   * - Solve 1
     - 5,800
     - Measured. About 2,050 FP32 operations at 19 unknowns.
   * - Pass 2
     - 4,122
     - 4,096 cycles, plus 26 cycles of tap load and pipeline. The 19
       equalizer and target words are written during the pass.
   * - Solve 2
     - 1,512
     - Measured from solve 2's start to the hand-off of its last word. About
       50 operations per bin for eight bins, then the 24 predictor and
       noise-scale words at one every six cycles.
   * - Port drain
     - 100
     - Allowance for the last word to leave the coefficient port and for the
       end of the adaptation.
   * - Total
     - 15,644
     - 8,356 cycles (35%) below the limit.

The operation count of solve 1 is 1,140 multiply-adds and 171 multiplies in the
factorization, 19 reciprocal square roots of 7 operations each, 380 operations
in the two substitutions, 209 conversions and 19 quantizations. Because a
dependent operation issues six cycles after the one before, these operations
would take about 12,300 cycles one chain after another. The solver issues the
conversions one per cycle and runs up to five rows of a column of the
factorization in lockstep, which brings solve 1 down to 5,800 cycles. The
factorization grows with the cube of NUNK, and solve 1 takes 7,128 cycles at
18 taps, so the largest legal tap count also stays well below the limit.

The workload run of the block's testbench measures ADAPT_CYCLES on an unstalled
sector with ``coef_ready`` held high.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - Taps
     - ADAPT_CYCLES
     - Below the limit
     - Run
   * - 12
     - 13,346
     - 10,654 (44%)
     - Signoff bench run of commit ab0a8da, as built.
   * - 16
     - 15,526
     - 8,474 (35%)
     - Workload run at TAPS 16, before TAPS was set to 12.

A slow coefficient consumer or stalls lengthen the adaptation but change no
result.

Units
=====

The block was first sized at about 50,000 cells, with about 1,300 cells for
each lag cell. The first synthesis at 16 taps (ORFS, hierarchical Yosys
synthesis with the block's flow settings, ASAP7 LVT, without the kit's adder
map) reported 106,159 cells in the hierarchy at the top, and the flow's
floorplan stage at 16 taps counted 115,870 cells. The lag array and the error
unit came out at more than twice their estimates, because a lag cell costs
about 2,400 to 3,500 cells. Every accepted tap count (12 to 18) therefore gives
a block above 50,000 cells, and TAPS was set to 12, the value nearest. The
planned size of the block was corrected to the measured one at that point, and
the function of the block was left as it is.

The table gives the cells of each unit in the synthesis at 12 taps (ORFS, RTL
of commit ab0a8da), each count including the modules below the unit.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Module
     - Function
     - Cells
   * - ``tpa``
     - Block top, wiring and port buffers.
     - 9
   * - ``tpa_axi``
     - AXI4-Lite slave, register file, interrupt and host reads of the buffer
       and stores (``axi_clk`` domain).
     - 467
   * - ``tpa_sequencer``
     - Phase control, adaptation and stall counters, status.
     - 722
   * - ``tpa_capture``
     - Sample port registers and packing of eight pairs into a word.
     - 521
   * - ``tpa_buffer``
     - Four banks, bank arbitration, read pointer, ``stall_q``, broadcast
       register and host read-data register.
     - 1,820
   * - ``tpa_lag_array``
     - Delay lines, TAPS lag cells (two 7 x 16 multipliers, product registers
       and a 32-bit accumulator each), TAPS + 3 cross-correlators and three bit
       autocorrelators.
     - 44,419
   * - ``tpa_error_unit``
     - Target filter, error, bin select, six multipliers, 48 covariance
       accumulators and eight 14-bit bin counters.
     - 36,084
   * - ``tpa_solver``
     - FP32 multiply-add (operand register and five pipeline stages), int32
       conversion, seed table, quantizer and microsequencer.
     - 13,805
   * - ``tpa_coef_port``
     - Coefficient output register with a two-entry skid buffer.
     - 385
   * - Wrappers
     - Two ``tpa_reset_sync`` and the two ``tpa_store_ram`` macros. The
       ``tpa_buffer_ram`` banks and the 160 ``tpa_clock_gate`` cells are
       counted in their units.
     - 18
   * - Total
     -
     - 98,250

The counts include the six SRAM macros as one cell each. The standard cells
have an area of 11,596 um2 in the synthesis report, 0.118 um2 per cell on
average.

The multipliers of the lag array take two pipeline stages, because a broadcast
net across the array followed by a one-stage 7 x 16 multiply comes to about
986 ps of the 1,000 ps cycle at SS. Both stages freeze with the stall. A 32-bit
addition with saturation fits one stage.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 46

   * - Instance
     - Macro
     - Words
     - Contents
   * - ``u_bank0`` to ``u_bank3``
     - fakeram_256x64
     - 256 x 64
     - The sector, word w in bank w mod 4 at row w div 4.
   * - ``u_matrix_store``
     - fakeram7_256x32
     - 256 x 32
     - In solve 1, the lower triangle of A and r (135 words at 12 taps).
       In solve 2, the 48 bin sums and 8 counts in words 0 to 55.
   * - ``u_factor_store``
     - fakeram7_256x32
     - 256 x 32
     - In solve 1, L with reciprocal pivots and the solution vector (135
       words at 12 taps). In solve 2, the 24 bin results in words 0 to 23
       and intermediate values in words 24 to 31.

Solve 2 overwrites words 0 to 55 of the matrix store and words 0 to 31 of the
factor store, so after an adaptation the words above them still hold the
solve-1 data. Factor words 24 to 31 hold intermediate values of solve 2 and are
undefined after an adaptation, as are the three words of a failed bin. What
you read from each store after an adaptation is listed in *Parana-TPA
interface*, section Buffer and store reads.

The macros are single-port with a registered read (data valid in the cycle
after the read) and a plain word write. The kit's Verilog models OR the
written data into the old word, so the testbench uses a model of each macro
with the kit's read timing and a plain write.

The macros have a typical-only Liberty view with a clock-to-output delay of
218 ps. Their timing carries a 10% derate, and the figures that rest on them
(the broadcast path, the store paths and the IR analysis) are estimates.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.000 ns
     - Core. Setup uncertainty 30 ps, hold uncertainty 8 ps.
   * - ``axi_clk``
     - 2.000 ns
     - AXI4-Lite and the register file. Divided by two from ``clk`` outside
       the block, with every rising edge on a rising edge of ``clk``. The SDC
       declares it as generated from ``clk`` at its port.

Setup is met at the SS corner (0.63 V, 100 C) and hold at both SS and FF.

All transfers between ``clk`` and ``axi_clk`` are synchronous single-register
paths timed by STA. No synchronizer is used between them. A one-cycle event in
the ``clk`` domain is stretched to two ``clk`` cycles, so that the AXI domain
samples it once. A one-cycle pulse from the AXI domain lasts two
``clk`` cycles and is edge-detected in the core, which sees it once.

The two clocks reach the block on separate pins, so the skew between them at
the pins adds to the crossing paths. The specification limits that skew to
25 ps, and the top balances its two trees to it. The block's SDC adds the
25 ps to the uncertainty of the inter-clock paths, giving 55 ps for setup and
33 ps for hold across the domains. Without the allowance the block would be
timed with aligned edges that the top cannot deliver.

The layout flow repairs hold across the domains against a larger figure, so
that the crossings also hold in flat timing of the top. At the top the two
trees share no path, so the 5% early and late derates apply to the top's
whole insertion of both clocks. The top's insertion up to the block's pins was
141.4 ps (``clk``) and 153.2 ps (``axi_clk``) at SS
(`flat_timing <../runs/flat_timing.rst>`_), and 5% of their sum is 15 ps.
With the 8 ps of each clock and the 25 ps pin allowance this gives 48 ps.
From ``clk`` to ``axi_clk`` the block's own run also places ``clk`` 18 ps after
``axi_clk``, since the driving cell on each clock port loads the larger tree
more, and no top gives that back. The flow therefore repairs hold against
66 ps from ``clk`` to ``axi_clk`` and 48 ps from ``axi_clk`` to ``clk``, in
its global-route and ECO stages. The SDC keeps 33 ps, which sign-off checks.

Resets
------

``rst_n`` (core) and ``axi_aresetn`` (AXI) are active low. Each passes through
``tpa_reset_sync``, whose two plain flops synchronize both assertion and
release. All other flops have a synchronous, active-high reset taken from these
outputs, because no ASAP7 scan flop has an asynchronous reset. Each domain sees
the other domain's reset only through its synchronized output.

The synchronized core reset is stretched to at least two ``clk`` cycles by one
more flop, the output being the OR of the last stage and that flop. A pulse on
``rst_n`` that the synchronizer catches for a single ``clk`` cycle could
otherwise fall between two ``axi_clk`` edges. The core would clear its state
while the AXI domain did not see the reset, and a host read in flight would
wait for an answer that does not come. Two ``clk`` cycles always contain one
``axi_clk`` edge. The AXI domain uses the same synchronizer, where the stretch
does no harm.

What a reset of one domain alone does, and the first access after it, is
specified in *Parana-TPA interface*, section Resets.

Modes
-----

The block has two modes, ``func`` and ``scan_shift``. In ``func``,
``test_mode`` and ``scan_en`` are held at 0. In ``scan_shift`` the tester
drives ``clk`` and ``axi_clk`` at 10 ns (100 MHz), ``test_mode`` is 1, and the
reset synchronizers are bypassed so that the reset is the raw input.

Floorplan
=========

Outline
-------

The core outline follows from the synthesized cell area, the macro area and
the starting utilization of 53%. The floorplan stage of the flow measures both
areas in the synthesized netlist and sizes the core to (cells + macros) / 0.53
at an aspect ratio of 1.35. It rounds the height up to whole rows of 0.270 um
and the width up to a multiple of 1.728 um, which is a whole number of sites
and of 0.192 um M7 track groups. The die adds a margin of 1.728 um on the west
and east sides and 1.620 um on the south and north sides.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Item
     - Derivation
     - Result
   * - Four buffer banks
     - 4 x 16.72 um x 42.00 um
     - 2,809 um2
   * - Two stores
     - 2 x 8.36 um x 42.00 um
     - 702 um2
   * - Standard cells
     - Synthesis at 12 taps
     - 11,596 um2
   * - Core area at 53%
     - (11,596 + 3,511) / 0.53
     - 28,505 um2
   * - Core height
     - sqrt(28,505 / 1.35), rounded up to 539 rows
     - 145.53 um
   * - Core width
     - 28,505 / 145.53, rounded up to 114 x 1.728 um
     - 196.99 um
   * - Core
     - 196.99 um x 145.53 um, aspect ratio 1.354
     - 28,668 um2 (52.7%)
   * - Die
     - Core plus margins
     - 200.45 um x 148.77 um

The floorplan stage of the flow computes this outline from the synthesis at
12 taps and gives the same core, 196.992 um x 145.530 um. The outline is frozen
together with the RTL.

Placement
---------

Data flows from west to east.

* Banks 0 and 1 stand in a column against the west edge, mirrored so that their
  pins face east. Banks 2 and 3 stand in a second column with their pins facing
  west. The 14 um channel between the columns holds the capture packer, the
  bank arbitration, the read multiplexer and the broadcast register. Each column
  is 2 x 42 um high plus a 10 um corridor at mid-height, 94 um of the 145.53 um
  core height.
* The corridor brings the sample pins in from the west edge and takes the
  broadcast and stall nets out to the east.
* The lag array fills the centre, east of the buffer cluster and centred on the
  corridor, in order of lag.
* The error unit lies east of the lag array, and the solver east of that.
* The matrix store and factor store stand in a column against the east edge
  with their pins facing west. A gap at mid-height holds the coefficient port
  pins and the output registers.
* The AXI block lies along the north edge, nearer the buffer cluster than the
  stores.

Macros have a 2 um halo on their pinless sides. Cell rows beside a macro are
either flush to it or at least 14 um wide, so that each row gets tap cells.

The placer has no soft guide, and a region holds its cells as a hard fence
that repair buffers cannot join. The order of the units is therefore set by a
seed: the error unit and the solver each get a full-height band west of the
stores, sized from their cell area at 50% density, for a short placement
without timing. The bands are then removed, and the timing-driven placement
continues with every cell free.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Ports
     - Pins
   * - West
     - ``smp_valid``, ``smp_sample[27:0]``, ``smp_decision[3:0]``
     - 33
   * - East
     - ``coef_valid``, ``coef_index[7:0]``, ``coef_value[15:0]``,
       ``coef_ready``
     - 26
   * - North
     - ``s_axi_*``, ``irq``, ``axi_clk``, ``axi_aresetn``
     - 113
   * - South
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 20

The north edge carries the AXI channels (16 pins for AW, 38 for W, 4 for B,
16 for AR and 36 for R) with ``irq``, ``axi_clk`` and ``axi_aresetn``, that is
113 pins on a core width of 196.99 um.

Layers
------

Signals are routed on M1 to M7. M7 runs vertically with a pitch of 0.064 um.
Every third M7 track over the block (index 0, 3, 6 and so on, counted from the
block's origin) is reserved for the host-interface buses of the top that cross
the block. The block's flow blocks these tracks for routing, and the block's LEF
leaves them open. The top must place each instance at an x that is a multiple
of 3 x 0.064 = 0.192 um so that the tracks line up. The block keeps two thirds
of its M7 tracks, which matters most for the broadcast and stall nets that
cross the lag array.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps (M5 also over the M4 power pins
of the macros), and M8 straps that are the block's power pins. Via stacks
through M7 avoid the reserved tracks. The top adds M9 straps across both
instances.

The rails join the M5 straps through a via stack at every rail crossing, about
42,600 of them. Each stack is one cut wide and stands on an M3 track, so that
it takes three M3 tracks for 28 nm and leaves the rest free. The M5 straps are
spaced 0.096 um apart with an offset of 0.297 um for that reason. Stacks as
wide as the strap, off the track grid, blocked up to six tracks at each rail,
and the detailed router's spacing misses to them did not clear. A single cut
carries about 5 uA, which adds well under 0.1% to the drop.

The M5 straps join the macros' M4 supply pins through two-cut vias. The pins
are 96 nm tall, a height that M4 does not take (its widths are 24, 120, 216,
312 and 408 nm), and the macros have no layout of their own, so the vias' M4
pads are cut to the height of the cut, 24 nm, where a pad as tall as the pin
would break the deck's M4.W.3 rule.

The specification's static IR drop limit of 3% per rail is shared between the
levels because their drops add. The block gets 1.0%, fed only where the top's
M9 straps cross its M8 pins, and the top gets 2.0%, fed at bumps no more than
50 um apart. The IR analysis assumes 3 mW for each 256 x 64 macro and 2 mW for
each 256 x 32 macro, 16 mW in all. The logic is taken at 0.3 uW per cell at TT
and full activity, about 30 mW for the 98,250 cells of the synthesis at 12
taps. About 46 mW on the 0.0287 mm2 core is 1.6 W/mm2. These power figures are
estimates.

Standard cells are LVT. SLVT is used only where timing repair needs it, and
the specification limits it to 28% of cells. Flops and clock buffers are LVT.

Clock trees
-----------

The trees above the clock gates are built from LVT BUFx12 buffers. The tree
builder sizes them for wires on M5, because the platform's default clock wire
of 51 ohm/um is far above M5's 19 ohm/um, and the trunks are routed on M4 to
M7. It adds no dummy loads.

Below each clock gate the flow buffers the registers itself, before the tree
is built, and keeps the tree builder off those nets. The gate's registers are
cut into strips of at most 24 along the longer side of their box, and each
strip gets one LVT BUFx6f at its centroid, driven by the gate. The tree
builder's own trees there were a BUFx12 root and two or four BUFx12 branches
with dummy loads for every gate, even one with nine registers, and held three
quarters of the clock buffers and about half of the clock power.

The tree builder puts macros on a tree of their own, which clocks them well
before the registers. The six SRAMs' clock pins are therefore taken off ``clk``
before the tree is built and hung on the nearest register leaf net after it.

About three quarters of the ``clk`` registers sit behind the 160 clock gates.
The tree builder balances the gates against the ungated registers only
coarsely, and the mean arrival of a gate's registers at SS ranges from 302 to
467 ps against 337 ps for the ungated registers. The flow measures each
group of registers, a gate's or an ungated leaf net's, and in up to five
passes adds a BUFx2 ahead of the driver of every group that arrives more than
7.5 ps early and moves the driver of a late group up the tree by a level where
that level's driver stands within 40 um. Gates whose registers still arrive
late are left as they are.

``axi_clk`` reaches 82 registers and ``clk`` over 7,000, so the AXI tree comes
out far shorter. BUFx4 buffers are chained at the ``axi_clk`` root until the
mean insertion delays of the two clocks at SS agree, because every crossing
would otherwise miss hold by the difference.

After the trees, the functional SDC is read again with propagated clocks, so
that the port budgets count from the built trees' mean arrival. Setup is
repaired at SS and hold at SS and FF with a 12 ps margin. ``scan_en`` is left
free during hold repair, so that the shift paths from each flop into the next
flop's scan input get hold buffers too.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. The global router keeps
a share of each layer's tracks in reserve for the detailed router: 55% on M2,
45% on M3, 25% on M4 and 15% on M5 to M7. The cells' pins crowd M2 and M3, and
a flat 25% left the detailed router with 34,000 violations there while M6 and
M7 stayed almost empty. After global routing, setup and hold are repaired
again with the routes' parasitics, and the changed nets are routed
incrementally. Each constant input has a tie cell of its own and every input
port but the clocks drives one BUFx4 placed at the port, both added before the
setup repair after placement. The detailed router then runs on twelve threads
until no violation is left or its last iteration has run. A trial can stop it
after a given iteration with ``DETAIL_ROUTE_END_ITER``, to reach a checkable
layout sooner with its violations counted.

An ECO stage follows on that route. It extracts the wires in a session of its
own, because extraction drops the router's patches from the database in
memory. It reads the global route back from the guides that the database
keeps, because the repairs build a rebuffered net's tree along its global
route and a new session holds none until then. With every placed cell
locked, it repairs slew, setup with 5 ps of margin and hold with 12 ps. It
frees the resized cells and legalizes them and the new cells, each new cell
with a free site on either side so that it does not crowd the pins of the
locked cells beside it. During that legalization a placement blockage that
reaches 1 um beyond each SRAM keeps those cells off the SRAMs' sides: the
SRAMs' obstruction covers M1 to M3 over the whole macro, and a cell set
against it leaves the router M2 wires from its pins within spacing of that
obstruction. The locked cells stay where they are, and the blockages are
removed after legalization. A cell swapped to another threshold voltage keeps its
place and its wires, since the kit draws every voltage of a cell alike and
they differ only in the implant layers. The nets of the resized and new cells
are routed globally and then in detail in the same session. The detailed
router reroutes only the nets whose wires were removed, but its first two
passes still visit every tile of the block and cost about as much with
nothing to route as with the ECO's 950 nets. Later passes visit only the
tiles that hold a violation. The route runs in a session of its own. When the
router stops on a pin that one of its workers holds without any of the pin's
access points (DRT-1231), the stage frees that pin's net as well and routes
again, at most three times. When the route ends with violations, the nets
that its report names are freed in the routed block and routed again, at
most twice.
It runs to the end like the first route, unless ``ECO_ROUTE_END_ITER`` stops
it for a trial.

Design for test
===============

Every register is scanned except the synchronizer stages of ``tpa_reset_sync``.
The RTL uses plain flops and ties ``scan_out`` to 0. The flow swaps the flops
for scan flops and stitches eight chains (``scan_in[7:0]`` to
``scan_out[7:0]``) in placement order, because scan insertion with
scan_replace fails on ASAP7. Each chain holds flops of one clock domain only.

The last flop of a chain drives its ``scan_out`` port, so it is one of the
port registers, whose clock arrival sign-off holds within 50 ps of the mean
arrival of its clock's registers. Once the clock tree is built, a chain whose
last flop sits behind a clock gate, or arrives more than 10 ps from its
clock's mean at SS or FF, ends instead on the nearest flop of the same clock
that no gate clocks and that arrives within 10 ps of the mean. That flop may
come from any chain of the clock, since about three quarters of the ``clk``
registers sit behind gates and a chain laid over gated units can hold none.
It leaves its place, its two neighbours are joined, and it follows the old
last flop, so every flop stays in a chain; the two chains' lengths change by
one each, and with them the polarity at their ``scan_out`` ports. No chain's
last flop is taken, nor a reset synchronizer's flop, nor a flop whose scan
input, or whose successor's, hangs behind a buffer.

Each clock gate takes ``scan_en`` as its test enable, so all gated registers
are clocked during shift. With ``test_mode`` at 1 the reset synchronizers are
bypassed, which makes the resets controllable from the pins.

The dual top
============

``tpa_dual`` places the block twice, ``u_channel0`` for the first actuator
and ``u_channel1`` for the second, and registers every interface at its
ports. Its ports are the ports of each instance with the prefix ``ch0_`` or
``ch1_``, and the shared ``clk``, ``rst_n``, ``axi_clk``, ``axi_aresetn``,
``test_mode``, ``scan_en``, ``scan_in[17:0]`` and ``scan_out[17:0]``. Chains
0 to 7 run through ``u_channel0``, chains 8 to 15 through ``u_channel1``, and
chains 16 and 17 through the top's own ``clk`` and ``axi_clk`` flops. The top
is built by ``make -C flow/tpa_dual layout`` from the block's views in
``build/flow/base/views``.

Register slices
---------------

The instances' port budgets count from the clock at their registers, about
300 ps after the clock reaches the top's ports. A top without registers of
its own would miss hold at every instance input by that much, so each
interface is registered at the top and the top's clock tree is balanced with
the instances' registers (section Clock tree of the top). Every register and
slice below exists once for each channel.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Interface
     - Register
     - Clock
     - Data bits
   * - Sample stream
     - Pipeline register
     - ``clk``
     - 33
   * - Coefficient port
     - ``tpa_register_slice``
     - ``clk``
     - 24
   * - AXI AW
     - ``tpa_register_slice``
     - ``axi_clk``
     - 14
   * - AXI W
     - ``tpa_register_slice``
     - ``axi_clk``
     - 36
   * - AXI B
     - ``tpa_register_slice``
     - ``axi_clk``
     - 2
   * - AXI AR
     - ``tpa_register_slice``
     - ``axi_clk``
     - 14
   * - AXI R
     - ``tpa_register_slice``
     - ``axi_clk``
     - 34
   * - Interrupt
     - Pipeline register
     - ``axi_clk``
     - 1

A register slice holds an output register and one skid entry, and its
``ready`` output comes from a flop. It adds one cycle to every transfer and
passes one word per cycle. The top's sample register and coefficient slice
each add one cycle to the span that ADAPT_CYCLES counts, seen at the top's
ports. DONE and ``irq`` are set when the block's port is empty. Up to two
words can then still wait in the top's coefficient slice, and a core reset
loses them. The top's own flops are reset through ``u_reset_core`` and
``u_reset_axi`` (``tpa_reset_sync``). The instances receive the raw ``rst_n``
and ``axi_aresetn`` and synchronize them inside. The top's ports have the
block's port budgets.

Floorplan of the top
--------------------

Both instances are placed in orientation R0, ``u_channel0`` in the south and
``u_channel1`` in the north, with a 15 um channel between them and 10 um
margins. Each instance's x is a multiple of 0.192 um, so that its reserved M7
tracks fall on the top's own M7 grid, and the floorplan stage stops if they do
not. The macro placer moves each instance up to the next multiple of
0.048 um.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Item
     - Derivation
     - Result
   * - Instance
     - Outline of the block's LEF
     - 200.448 um x 148.770 um
   * - x of both instances
     - 10 um margin, rounded up to 0.192 um
     - 10.176 um
   * - y of ``u_channel0``
     - 10 um margin, rounded up to a row of 0.270 um, then to 0.048 um
     - 10.272 um
   * - y of ``u_channel1``
     - 10.26 + 148.770 + 15 um, rounded up as above
     - 174.192 um (channel 15.150 um)
   * - Die width
     - 10.176 + 200.448 + 10 um, rounded up to 0.192 um
     - 220.800 um
   * - Die height
     - 174.15 + 148.770 + 10 um, rounded up to 0.270 um
     - 333.180 um (north margin 10.218 um)
   * - Core
     - Die less 1.728 um west and east and 1.620 um south and north
     - 217.344 um x 329.940 um

The top's own cells stand in the margins and the channel, in rows cut 1 um
away from each instance, with tap cells every 25 um. For the first global
placement each group of port registers is held in a region beside the pins
that it serves, and the regions are removed before timing repair.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Group
     - Region
     - Cells
   * - ``ch0_samples``, ``ch1_samples``
     - West margin, beside the instance's sample pins
     - 67 each
   * - ``ch0_coef``, ``ch1_coef``
     - East margin, beside the instance's coefficient pins
     - 231 each
   * - ``axi``
     - North margin, the AXI slices and interrupt registers of both channels
     - 1,954

Pins of the top
---------------

Each port is placed on its edge across from the instance pin that its
register serves. Where two ports would share a track, the later one is moved
along the edge to the second track after it. A south port whose instance pin
faces the channel between the instances (``axi_clk``, ``axi_aresetn`` and the
scan ports of chains 8 to 15) goes on the nearer side edge at the channel's
height instead, on M4, so that its path runs along the channel and crosses no
instance.

.. list-table::
   :header-rows: 1
   :widths: 12 10 58 20

   * - Edge
     - Layer
     - Ports
     - Pins
   * - West
     - M4
     - ``ch0_smp_*``, ``ch1_smp_*``
     - 66
   * - East
     - M4
     - ``ch0_coef_*``, ``ch1_coef_*``
     - 52
   * - North
     - M5
     - ``ch0_s_axi_*``, ``ch1_s_axi_*``, ``ch0_irq``, ``ch1_irq``
     - 222
   * - South
     - M5
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_aresetn``, ``test_mode``,
       ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - 42

Clock tree of the top
---------------------

The tree builder would put the instances on a macro tree of their own, so
their four clock pins are taken off the clock nets before the trees are
built. The trees of the top's own registers are then built from LVT BUFx12
buffers for M5 wires, each from a BUFx12 of its own at the port
(``clk_register_driver``, ``axi_clk_register_driver``), and each instance pin is
driven from its port by a BUFx12 of its own that stands at the port.

``clk`` has too few registers for the tree builder to cluster them, so its
H-tree leaves would drive the port registers straight, up to 13 of them over
65 x 81 um, and the routed leaf wire gave 277 ps of slew at TT. The flow
therefore cuts each leaf's registers in halves across their longer side until
a group holds at most 10 registers within 30 um, and gives each group a buffer
of its own. The tree builder clusters the sinks with the same size and
diameter.

The top's registers must see the clock when the instances' registers do. The
flow reads each clock's insertion delay from the ``max_clock_tree_path`` of
its pin in the block's slow view, and then adds BUFx4 delay buffers one at a
time until:

* no instance pin arrives more than 10 ps before the latest of them, and
* the mean arrival of each clock's registers in the top is no more than 10 ps
  before that pin arrival plus the insertion delay.

Where a register tree already arrives later than that, the instance pins are
delayed to match it instead. The last step at an instance pin takes a BUFx2
where that lands nearer the target. Until the tree is built, the top's
registers carry the insertion delay as ideal clock latency. The views are
inputs of the stage, so make builds the tree again when they change.

The global router's estimate put the instance pins up to 60 ps from where the
extracted route does, and a balance made on it left 59 ps between the two
instances' ``clk`` pins. The detailed-route stage therefore balances the pins
once more on the extracted route, in the same session as the router. It adds
BUFx4 delay buffers at the ports ahead of the earlier pin drivers and the
register drivers, with every other cell locked, so that no routed wire
changes but the short ones at the ports, and routes the new nets
incrementally.

The port budgets count from a register about 600 ps down the top's tree, and
the 5% derates on that path cost each input about 60 ps of hold that no
common path gives back. Hold repair after the tree may therefore use the
kit's HB delay cells, which are barred everywhere else, and as many buffers as
it needs.

Power grid of the top
---------------------

Up to M8 the top's grid repeats the block's, so that its M7 straps also keep
off the reserved tracks. M9 runs across both instances and is the top's
supply pin layer. The instances' M8 straps are their supply pins, and the M9
straps land on them through V8 arrays.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - Rails of the top's rows
     - 0.018 um
     - 0.54 um
   * - M5
     - Straps
     - 0.12 um
     - 2.16 um
   * - M6
     - Straps
     - 0.288 um
     - 4.32 um
   * - M7
     - Straps
     - 0.032 um
     - 4.608 um
   * - M8
     - Straps
     - 1.6 um
     - 9.216 um
   * - M9
     - Straps across both instances
     - 1.6 um
     - 6.4 um

Cut pitches of 0.08 um on V6 and V7 and 0.114 um on V8 keep the via arrays at
the deck's spacing.

Each rail has a bump every 50 um in both directions, and the two rails are
offset by half a pitch, which gives 35 VDD and 24 VSS bumps on the die. A bump
feeds every M9 strap of its rail that runs within 8 um of its centre, at five
points 3.2 um apart, as a 16 um pad would. The sign-off configuration reads
these points from ``signoff/tpa_dual_bumps.toml``. The floorplan stage writes
the same file into its run folder and fails when the committed copy differs.
After a change to the die, the M9 straps or the bump settings, renew the copy
with ``make -C flow/tpa_dual bumps``.

The static IR drop limit of 3% per rail is shared between the levels because
their drops add. The top gets 2.0%, from the bumps to the instances' M8 pins
and to its own cells, and each instance keeps 1.0% below its pins. Each
instance draws about 46 mW (section Power grid), so the top carries about
0.1 W on 0.074 mm2.

Routing of the top
------------------

Signals are routed on M2 to M7 and clocks on M4 to M7. Over each instance M1
to M6 are blocked, and on M7 only the block's reserved tracks are open. The
floorplan blocks the two M7 tracks between each pair of reserved tracks with a
strip that reaches a quarter of a wire width past their centres. That keeps
the strip a full spacing away from the reserved tracks, so that the global
router still counts them free.

The global router would block the whole outline of a hard macro on every
layer where its LEF has an obstruction, which would close the reserved
tracks. The flow therefore marks the block's master as a core cell while the
router builds its grid, so that it reads each obstruction shape, and marks it
as a block again after. Each layer keeps 25% of its tracks in reserve for the
detailed router.

The AXI pins of ``u_channel0`` lie on its north edge and face the channel,
while its AXI slices stand in the north margin of the die. Its AXI bus
therefore runs north across ``u_channel1``, every net on one reserved M7
track, about 165 um. The global route routes the bus again on its own at the
end of its stage, with the vertical layers closed beside ``u_channel1``, and
the placement keeps the bus's repeaters in the channel between the instances,
so that no net goes round the instance through a side channel. A check after
detailed routing stops the flow if a net of the bus leaves the reserved
tracks over ``u_channel1`` or goes round it. After global routing, setup and hold are repaired with the
routes' parasitics and the changed nets are routed again. The channel's
extracted capacitance comes out up to 1.4 times the global route's estimate,
so after detailed routing each driver with a pin over the slew limit less 5%
is sized up on the top's own extraction, a net whose largest driver is not
enough gets a repeater halfway, and the changed nets are routed again.

The detailed router works through every tile of the die, although the
instances cover 81% of it and hold none of the top's nets, so its run time
follows the die's area and not the top's 5,700 nets. On two threads its first
pass covers a tenth of the die in about 11 minutes, and its memory grows by
about 200 MB a minute. The stage runs on eight threads by default
(``ROUTE_THREADS`` sets another count for a trial) and then needs about 9 GB;
it routes to the end, which took four passes before and after the clock
balance in the routes of the top of 64a6429.

Reference
=========

.. [FFT_RT_Core] D. S. Frolov, P. P. Pirogov, Yu. N. Aleksandrov, Yu. I. Gribov,
   A. A. Belyaev, *The ACC_Cores hardware accelerator block in a system-on-chip.
   The multifunctional FFT hardware accelerator FFT_RT_Core* (in Russian),
   section III.D, features of the FFT_RT_Core block.
