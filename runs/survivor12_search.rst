Search for a sector that shows survivor 12
==========================================

Survivor 12 of *Mutant survivors* makes the solver's multiply-add read an
infinite operand a as a finite number with biased exponent 255, that is
2^128. It changes a result only when an infinity reaches operand a. In a
solve 1 whose pivots all pass, that happens when the forward-substitution
vector y overflows at any row, or when the back-substitution vector z
overflows at any row above row 0. The solver computes y as an extra row of the
factorization, so each entry y[k] is operand a of the multiply-adds of the
later entries, and the last multiply of every substitution row,
mul(acc, rp[i]), takes the row's sum as operand a. From there the infinity
runs on to the coefficient words, where the mutant can give other values.
This run searched the reference model for such a sector at TAPS 12, the tap
count that the testbench is built with. It found none.

Method
------

model/search_forward_overflow.py draws sectors from fixed families with fixed
seeds and runs the model's own solve 1 (``tpa_model.solve1``) on each. Two
hooks wrap ``fp32.fma`` and ``fp32.is_pivot_ok``. They record every pivot and
every infinite operand a, and return the model's own results. The model
writes the forward step as fma(-L[i][k], y[k], acc), with y[k] as operand b,
so a sector counts as a hit on an infinite operand a, on any infinite entry of
y, or on an infinite entry of z above row 0. The script replays both
substitutions from the factor store, so it can read y, which the model
overwrites, and it fails unless the replayed z equals the model's solution
word for word. Pass 1 is computed with numpy and compared with the model's
pass 1 on the first sector of every chunk outside the walks (192 sectors in
the full run). The model files were not changed. With ``--inject-fault pass1`` or ``--inject-fault replay`` the run
must fail, and it did, with exit code 1::

   FAIL fast pass 1 differs from the model's pass 1
   FAIL replayed substitution differs from the model's solution

Sectors made from bits use those bits as decisions. For sample waveforms the
decision is a slicer (b = 1 where x > 0), or for tones sometimes the sign of
the strongest tone. Every readback is clean, with no noise, so that each
sector has few spectral lines.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Family
     - Sectors
   * - periodic
     - Period 2 to 16, random phase. Random bit patterns through a clean
       readback (the cases' two bit responses and a single cursor, scale 2 to
       45), bits as +-A levels (A = 1 to 63), random levels, and square,
       triangle, sawtooth and sine shapes with an optional offset.
   * - sinusoids
     - Two or three tones, half of them at rational frequencies with
       denominators up to 32, total amplitude 3 to 72 (clipped), random
       phases and optional offset.
   * - long runs
     - Runs of at least 4 to 1,024 bits with flip rates 0.001 to 0.05, or 1
       to 8 transitions in the whole sector, as a clean readback or as +-A
       levels.
   * - glitch
     - A constant level with one glitch near the start, near the end or
       anywhere, with constant, slicer, random or locally flipped decisions.
   * - walk, pivot
     - 24 walks of 3,000 steps. Each starts from the passing draw with the
       smallest pivot among 20 passing draws of the families above. Each step
       changes one pair, nine times in ten within 40 pairs of either end of
       the sector, and keeps the change when solve 1 still passes and the
       smallest pivot does not rise.
   * - walk, forward
     - The same walks, keeping a change when the squared length of y does
       not shrink.

The walks change the ends of the sector because there the windows of R, C
and B differ, and those differences keep the system away from singular. The
full run uses three processes and took 2,180 s::

   python3 model/search_forward_overflow.py

An earlier run of the same families used the largest entry of y as the goal
of the forward walk. That entry stays at its row-0 value, and those walks
reached a pivot of 2^-32.2, a y entry of 2^7.9 and a z entry of 2^13.0.
``--quick`` runs 483 sectors in about 5 s.

Results
-------

A z entry counts in the last column from row 1 upward, because z[0] is the
last result of solve 1 and no later operation reads it.

.. list-table::
   :header-rows: 1
   :widths: 16 7 11 11 14 14 13 13

   * - Family
     - TAPS
     - Sectors
     - Solve 1 passed
     - Smallest passing pivot
     - Smallest equalizer-row pivot
     - Largest \|y\|
     - Largest \|z\|
   * - periodic
     - 12
     - 60,000
     - 48,441
     - 2^-6.1
     - 2^1.0
     - 2^6.7
     - 2^10.1
   * - sinusoids
     - 12
     - 40,000
     - 38,865
     - 2^-8.3
     - 2^1.4
     - 2^6.5
     - 2^10.1
   * - long runs
     - 12
     - 30,000
     - 29,922
     - 2^-0.2
     - 2^2.6
     - 2^6.5
     - 2^0.5
   * - glitch
     - 12
     - 30,000
     - 23,665
     - 2^-32.2
     - 2^1.0
     - 2^6.5
     - 2^8.5
   * - walk, pivot
     - 12
     - 72,520
     - 70,208
     - 2^-21.6
     - 2^4.4
     - 2^10.8
     - 2^21.5
   * - walk, forward
     - 12
     - 72,537
     - 69,915
     - 2^-32.2
     - 2^4.1
     - 2^9.4
     - 2^18.9
   * - periodic
     - 16
     - 8,000
     - 6,048
     - 2^-5.2
     - 2^1.0
     - 2^6.5
     - 2^8.6
   * - sinusoids
     - 16
     - 8,000
     - 7,729
     - 2^-2.0
     - 2^4.1
     - 2^6.5
     - 2^3.5
   * - periodic
     - 18
     - 8,000
     - 5,902
     - 2^-5.1
     - 2^1.0
     - 2^8.5
     - 2^11.5
   * - sinusoids
     - 18
     - 8,000
     - 7,731
     - 2^-4.1
     - 2^3.5
     - 2^6.5
     - 2^6.8
   * - All
     -
     - 337,057
     - 308,426
     - 2^-32.2
     - 2^1.0
     - 2^10.8
     - 2^21.5

No sector gave an infinite operand a, an infinite y or an infinite z. The
largest y entry is 117 octaves short of 2^128 and the largest z entry 106
octaves short. The summary lines of the run::

   family         TAPS   tried  passed  pivot min  equalizer forward max  numerator  back max  hits
   glitch           12   30000   23665    2^-32.2      2^1.0       2^6.5     2^19.0     2^8.5     0
   walk_pivot       12   72520   70208    2^-21.6      2^4.4      2^10.8     2^19.0    2^21.5     0
   all: 337057 sectors, 308426 passing solves, smallest passing pivot 2^-32.2 (2^1.0 in the equalizer rows), largest forward entry 2^10.8 (117.2 octaves short), largest back entry 2^21.5, in 2180 s
   NONE FOUND

The smallest pivot of every family lay in one of the three target rows (rows
12 to 14 at TAPS 12). In the four families y stayed within 2^6.7 at TAPS 12
and 2^8.5 at TAPS 18, close to the least-squares limit of 2^6.5 (the square
root of the target energy, 8,192). Only the walks took it further.

Why the entries stay small
--------------------------

The smallest pivot, 2^-32.2, comes from glitch sectors with level 0 and
constant decisions. The three target columns are then identical, and the
system is exactly singular. Solved in rationals from the integer sums, its
last pivot is 0, so the model's 2^-32.2 is the rounding residue of the last
step of the diagonal chain. The numerator of that row is a residue as well,
so y stays at 2^6.5 and z at about 1. The best pivot walk ended at an exact
last pivot of 2.7e-6 (2^-18.5), which the model's arithmetic computes as
2^-21.6. There the row's numerator had shrunk to 2^-1.6 along with the pivot,
which left y[14] at 2^9.2 and z at 2^20.0. Both exact pivots were worked out
once, outside the script, by an LDL factorization in rationals of the two
sectors' integer systems.

In a passing solve 1 every diagonal chain only subtracts squares, so
\|L[i][k]\| is at most the square root of A[i][i]. That is 2^12.5 in the
equalizer rows (R[0] is at most 2^25) and 2^6.5 in the target rows
(B[0] = 8,192). A passing pivot is at least 2^-126, for which rsqrt gives at
most 2^64.2 (*Parana-TPA specification*, section Reciprocal square root).
Take the numerator of the first row with a small pivot to be at most 2^19,
the limit of \|r[i]\|. That holds while the entries of y before it stay near
the least-squares limit, because 8,192 + 12 x 2^6.5 x 2^6.5 is below 2^17.
Then:

* A chain of small pivots in the three target rows gives \|y\| at most about
  2^19 x (14 x 2^6.5)^2 x rp[12] rp[13] rp[14] = 2^39.6 x rp[12] rp[13]
  rp[14]. An overflow needs the three pivots' product below 2^-176.8. At the
  smallest pivot found, 2^-32.2 in each of the three rows, the limit is
  2^87.9.
* A single small pivot p in the last row gives \|z[n-1]\| at most 2^19 / p,
  so an overflow there needs p below 2^-109, 77 octaves below the smallest
  pivot found.

The limit does not cover a chain of small pivots through the equalizer rows,
where each step could gain 14 x 2^12.5 on top of its reciprocal pivot. No
equalizer-row pivot of the search fell below 2^1.0, against 2^-32.2 in the
target rows. Below about 2^-33 a passing pivot needs several successive
steps of one diagonal chain to cancel almost exactly, because each step leaves
a multiple of about 2^-47 of its terms. That is an argument, not a proof.

Verdict
-------

No sector shows survivor 12. No test case was added, and the mutant check was
not run again. The survivor stays in signoff/pending.

What was not tried
------------------

* Noisy sectors. Noise spreads the spectrum and raises the pivots.
* Families other than periodic patterns and tones at TAPS 16 and 18, and
  TAPS 13 to 15 and 17. A sector that needs a tap count other than 12 could
  not be run by the testbench as built.
* Constructing a sector backwards from chosen sums R, C and B with a given
  exact pivot, and walks longer than 3,000 steps or with other moves.
* The RTL. No sector of the search was simulated, because none gave an
  infinity in the model.
