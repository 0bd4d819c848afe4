Testbench, coverage and mutants
===============================

``signoff run signoff/tpa.toml --only lock,design,bench,mutants`` on commit
b15369d, and ``--only coverage`` on the RTL and bench of commit ab0a8da.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 15 of 15 items passed (11 runs), bench_adapt_cycles = 13,346
   * - coverage
     - lines 98.5%, branches 97.5% (bars 90%)
   * - mutants, all modules
     - 25 of 30 caught, 83.3% (bar 85%)
   * - mutants, control logic
     - 17 of 20 caught, 85% (bar 70%)

The first mutation run (commit ab0a8da) also left ``u_buffer.st_sel`` stuck at
1 alive in the control draw: store reads were judged only by their response.
The model now writes the expected store images, and the stores run compares
every defined word of both stores after each of its adaptations. A copy of the
RTL with that fault fails the workload and stores runs, and the second mutation
run catches it::

   FAIL  mutants      1 of 2 items passed, 212 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

The five survivors of the full draw cannot be reached by any legal input, so
no better test exists for them. Two are in the saturation logic of the lag
array's accumulators, which never saturate because the largest pass-1 sum is
2^25. One removes a row-register load in back substitution whose value is never
used. One inverts the clock of one error-unit clock gate, which moves a write
half a cycle earlier where no reader samples it. One disables the FMA's
infinity detection, and no solver input is infinite. The shortfall stands in
signoff/pending.
