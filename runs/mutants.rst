Mutant survivors
================

The block's testbench catches 25 of the 30 mutants that ``signoff`` draws over
all modules, one short of the 85% bar. This run looked at each of the five
survivors for an input that makes it visible at a port, and tried a longer
proof for those that change no output. The RTL is that of commit ab0a8da and
the testbench that of 91b02ce. Runs run0 and run1 were
``signoff run signoff/tpa.toml --only lock,design,bench,mutants,coverage -j 4``,
and run2 was the same with ``--only mutants``.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - What it needs to show
   * - 0
     - ``second_positive`` of lag cell 4 loses its ``|second`` term
     - A pass-1 or pass-2 sum within 2^23 of -2^31 in that cell
   * - 26
     - ``total_low`` of lag cell 5 tests ``total_carry == 2'b10``
     - The same as mutant 0, in lag cell 5
   * - 6
     - An extra row-register load in back substitution on even rows
     - A read of the row register before the next step reloads it
   * - 21
     - Covariance register S11 of bin 0 is clocked on the falling edge
     - A register that samples S11 of bin 0 in the cycle it is written
   * - 12
     - The multiply-add never sees its first operand as infinite
     - An infinite first operand in an operation whose result is defined

Mutants 0 and 26 act only when a lag cell's base lies in the bottom 2^23 of
the 32-bit range. In pass 1 a lag cell adds 8,192 products of two 7-bit
samples, at most 2^25 in all, and in pass 2 it holds a partial sum of at most
12 products of a sample and a Q2.14 tap, under 2^25. The sequencer clears the
array at START and at the start of pass 2, and neither clear can meet a stall,
which the buffer raises only while a pass is running. No sector reaches the
range.

Mutant 6 makes the step after the first of each back-substitution chain on an
even row load ``x[row+1]`` into the row register and into ``fs_q``. That step
takes its operand from the feedback path, the next step reloads the row
register before its multiply-add reads it, and the step's own
factor-store read overwrites ``fs_q`` before any operation or word request
uses it. If the extra read meets a result write, the write keeps the port.
No output changes.

Mutant 21 moves the write of one covariance register half a cycle earlier,
to the falling edge of the same cycle, with the same enable and data. The
operand registers of the accumulate take a bin's sum from the forward path
whenever the pair ahead writes that bin, and the solver reads the bins only
after pass 2 has ended. No register samples the register at the edge of its
write.

Mutant 12 needs an infinite value as the first operand of the multiply-add.
In a passing solve 1 every diagonal chain only subtracts squares from an entry
below 2^31, so each factor of rows 0 to 14 stays below about 2^15.5. The
forward-substitution vector has no pivot test of its own. It would have to
grow from at most 2^31 to 2^128 over 15 rows, which needs most pivots to lie
far below their diagonal entries, and no sector that does so is known. The
system is close to the Gram matrix of a least-squares fit, for which the
vector's squared length cannot exceed the target energy of 8,192. A row whose
pivot has not been tested yet can overflow, but its infinite entry also enters
its own diagonal chain, so the row fails in the same column with or without
the mutant, and STATUS and ADAPT_CYCLES do not change. The factor words of a
failed solve 1 are undefined (*Parana-TPA interface*, section Buffer and store
reads). In solve 2 a bin whose residual passes its test keeps its second
predictor tap below 2^79, so no product overflows, and an infinity appears
only in a failed bin, whose words are undefined as well. No test was written
for it.

Longer proofs
-------------

The check tries two proofs for each survivor, each under a fixed CPU limit.
The logs of mutants 0, 6, 12 and 26 stop at that limit with the property
still open. The proofs of mutant 21 end at once with a difference in frame 0
on a model that the log calls combinational, so a longer limit cannot help
them. The lines below are from run2, with the last frame that the second
proof of mutant 6 reached::

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof6.blif; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   prlimit --cpu=19 --core=0 yosys-abc -c 'read_blif spread6.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'
    53 : ... 132 483     30   651      9.44 sec
   Output 0 of miter "spread" was asserted in frame 0.  Time =     0.01 sec

``patience = 10`` and then ``patience = 100`` were set in signoff/tpa.toml.
Both runs wrote the same ``prlimit --cpu=20`` and ``--cpu=19`` into every
proof command, so the setting does not reach the mutant proofs in signoff
1.6d. It was taken out again.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Stock settings (run0)
     - patience = 10 (run1)
     - patience = 100 (run2, mutants only)
   * - bench
     - 15 of 15 items, 13,346 cycles
     - 15 of 15 items, 13,346 cycles
     - not run
   * - coverage, lines
     - 98.453% (1,464 of 1,487)
     - 98.453%
     - not run
   * - coverage, branches
     - 97.468% (693 of 711)
     - 97.468%
     - not run
   * - mutants, all modules
     - 25 of 30, 83.333%
     - 25 of 30, 83.333%
     - 25 of 30, 83.333%
   * - mutants, control logic
     - 17 of 20, 85%
     - 17 of 20, 85%
     - 17 of 20, 85%

The tool's lines from run1. The mutants lines of run0 and run2 differ only in
the time::

   OPEN  mutants      1 of 2 items passed, 385 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
           note: survivor 0 (all): rtl/tpa_lag_array_accumulate.sv:81: '|second' stuck at 0, in the logic of u_lag_array.g_cell[4].u_cell.u_accumulate.second_positive
           note: survivor 6 (all): rtl/tpa_solver_control.sv:695: bit 0 of 'row + 5'd1' stuck at 0, in the logic of u_solver.u_control.request (Yosys's $add, pin Y, bit 0 of 5)
           note: survivor 12 (all): rtl/tpa_solver_fma.sv:53: u_solver.u_fma.a_q[22] stuck at 1 in 'a_q[22:0] == 23'd0', in the logic of u_solver.u_fma.a_inf (Yosys's $logic_not, pin A, bit 22 of 23)
           note: survivor 21 (all): rtl/tpa_clock_gate.sv:10: u_error_unit.g_bin[0].u_bin.g_stat[0].u_gate.clk inverted at pin CLK of u_error_unit.g_bin[0].u_bin.g_stat[3].u_gate.u_cell
           note: survivor 26 (all): rtl/tpa_lag_array_accumulate.sv:77: u_lag_array.g_cell[5].u_cell.u_accumulate.total_carry[0] inverted in 'total_carry == 2'b11', in the logic of u_lag_array.g_cell[5].u_cell.u_accumulate.total_low (Yosys's $eq, pin A, bit 0 of 2)
   SIGNOFF PARTIAL tpa (not signed off): 4 passed; open: mutants; not run: gatesim, size, ...

Open
----

The score stays at 25 of 30 and the shortfall stays in signoff/pending. No
testbench, model or case file was changed. Mutant 12 is shown unreachable only
for the paths above. A sector whose solve 1 passes while its
forward-substitution vector overflows has not been ruled out, and none was
constructed. Mutant 6 changes no output, and its second proof reached frame
53 inside the limit, so a longer proof might replace it if the check gave
one.

Retry on signoff 1.6d
---------------------

The tool's notes after version 1.2 ask for every ``tool:`` row to be tried
again. The mutants check was run twice on signoff 1.6d with the same sources
(ab0a8da RTL, benches unchanged): once as committed, and once from a
configuration that includes signoff/tpa.toml and adds ``patience = 10``::

   signoff run signoff/tpa.toml --only lock,design,mutants --out build/signoff/mutants_retry
   signoff run <tpa.toml with patience = 10> --only mutants --out build/signoff/mutants_patience

Both runs drew the same 30 mutants and left the same five survivors (0, 6, 12,
21 and 26), 25 of 30 caught, 17 of 20 in control logic. In both, the proof
commands of ``mutants/proofs/*.log.cmd`` hold ``prlimit --cpu=20`` (51 commands)
and ``prlimit --cpu=19`` (10), so ``patience`` still leaves the proofs' CPU
limit unchanged, and the proofs' logs of survivors 0, 6 and 12 are empty.
The tool's line of the first run::

   OPEN  mutants      1 of 2 items passed, 166 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The pending row keeps its ``tool:`` reason.

Retry in CI at bd50bcb
----------------------

The tool's notes ask again for every ``tool:`` row to be tried. The mutants
check ran once more inside ``.ci/run`` on a clean clone of bd50bcb, signoff
1.6d, as ``make ci`` starts it::

   nice -n 10 signoff run signoff/tpa.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

It drew the same 30 and 20 mutants and left the same survivors (0, 6, 12, 21
and 26 over all modules; 93, 96 and 97 in control logic), 25 of 30 and 17 of
20 caught. The proof commands hold ``prlimit --cpu=20`` (51) and
``prlimit --cpu=19`` (10), as before::

   OPEN  mutants      1 of 2 items passed, 223 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The pending row keeps its ``tool:`` reason.

Retry on signoff 1.6d with the stock settings
---------------------------------------------

The tool's notes ask once more for every ``tool:`` row to be tried. The
mutants check ran alone in the working copy at 3d3969b::

   signoff run signoff/tpa.toml --only mutants --out build/signoff/mut_try

It drew the same mutants and left the same survivors, 25 of 30 and 17 of 20
caught, with ``prlimit --cpu=20`` (51) and ``prlimit --cpu=19`` (10) in the
proof commands::

   OPEN  mutants      1 of 2 items passed, 210 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Survivor 12 then had its first test attempt, a search of the model for a
sector whose passing solve 1 overflows (`survivor12_search`_). None of
337,057 sectors came within 100 octaves of 2^128, so no case was added.

The pending row now separates the two parts. ``tool:`` names only what the
command does, the CPU limit that ``patience`` does not raise, at which the
proofs of survivors 0, 6, 12 and 26 stop. The rest of the row gives each
survivor's own argument, and for survivor 21 that its proofs end in frame 0
on the clock-gate cell, so no time limit would settle it.

Retry at e3dcbbc
----------------

The tool's notes ask again for every ``tool:`` row to be tried. Signoff is
still 1.6d. The mutants check ran alone in the working copy at e3dcbbc (RTL
and benches as above)::

   signoff run signoff/tpa.toml --only mutants -j 14 --out build/mut_try

It drew the same mutants and left the same survivors (0, 6, 12, 21 and 26;
93, 96 and 97 in control logic), with ``prlimit --cpu=20`` (51) and
``prlimit --cpu=19`` (10) in the proof commands::

   OPEN  mutants      1 of 2 items passed, 145 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The pending row keeps its ``tool:`` reason.

.. _survivor12_search: survivor12_search.rst
