First synthesis and the choice of TAPS
======================================

The block was synthesized with the project's flow (``make -C flow synth``,
ORFS with Yosys, ASAP7 LVT at the slow corner, hierarchical, no ABC adder map)
at the planned 16 taps, to count cells before the tap count was set. The
specification allows 12 to 18 taps and asks for the value whose block comes
nearest 50,000 cells.

Result
------

The first netlist had 148,692 cells (17,198 um2 of standard cells). Most of
the excess came from a first error unit that gave every bin its own adders.
With the shared-adder error unit the count at 16 taps was 112,241, and after
the error unit's loop rework, 98,250 at 12 taps. Lines from the synthesis
reports (``synth_stat.txt``)::

   148692  20709.5  cells               (TAPS 16, first error unit)
   112241  16700    tpa                 (TAPS 16)
    98250  1.5E+04  tpa                 (TAPS 12, commit ab0a8da)
   Chip area for top module '\tpa': 15036.188220   (TAPS 12, SRAMs included)

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Planned at 16 taps
     - Synthesized at 16 taps
     - Synthesized at 12 taps
   * - tpa_lag_array
     - 21,800
     - 58,303
     - 44,419
   * - tpa_error_unit
     - 12,900
     - 36,158
     - 36,084
   * - tpa_solver
     - 11,000
     - 13,842
     - 13,805
   * - rest
     - 4,300
     - 3,938
     - 3,942

Diagnosis
---------

A lag cell costs about 2,800 cells (two 7 x 16 multipliers of about 890 cells
each, a saturating accumulator of about 750 and the tap and product registers),
against the planned 1,300. The error unit carries 48 saturating accumulators
with operand forwarding. No accepted tap count comes near 50,000, so TAPS was
set to 12, the nearest, and the specification's planned size was corrected to
the measured count. No function was added or removed to move the count.

What was not checked
--------------------

The counts depend on the mapping (no ABC, Kogge-Stone adders). A Booth
multiplier variant gave 112,484 cells at 16 taps and was not kept. Cell counts
from a generic Yosys map (41,111 for the lag array at 16 taps) are not
comparable with these.
