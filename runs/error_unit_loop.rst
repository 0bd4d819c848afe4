Error unit accumulate loop
==========================

A generic synthesis of the error unit, timed in OpenSTA on the unplaced
netlist with a 1,000 ps clock, showed about 1,000 ps of logic in the shared
covariance accumulate loop: the 8-to-1 bin read, the adder, the saturation
select and the write-back, with two saturating adds in series when both
positions of a cycle fall in one bin.

Fix
---

Each statistic now has an operand register per lane that is loaded a stage
ahead, either from the stored bin or, when the previous cycle wrote the same
bin, from that cycle's sum. Both saturating adds are computed in parallel and
selected by whether the first one overflowed. The loop is now operand
register, saturating add, forward select.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - Cells (flops / clock gates)
     - 16,642 (2,352 / 71)
     - 19,929 (2,754 / 83)
   * - Loop after trial placement and repair_design
     - 1,828 ps
     - 1,076 ps
   * - Loop after repair_timing
     - 1,492 ps
     - 953 ps

These are trial figures of the unit alone (global placement with estimated
wires, no clock tree), not of the block. The unit benches (15 sector runs at
TAPS 12, 13, 16 and 18, and 200,000 accumulate trials) pass bit-exactly, as do
the block's testbench runs.
