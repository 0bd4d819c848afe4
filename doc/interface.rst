======================
Parana-TPA interface
======================

The block has three functional interfaces. The sample port takes the
calibration sector on ``clk``. The coefficient port delivers the results on
``clk`` with a valid/ready handshake. An AXI4-Lite slave on ``axi_clk`` holds
the registers, the interrupt and read-only windows onto the buffer and the two
stores. The arithmetic behind the results is given in *Parana-TPA
specification*, and sizes below are quoted for the block as built (TAPS = 12).

Ports
=====

Inputs are registered at the port and outputs come from flops, with one
exception. ``coef_ready`` drives the load enables of the coefficient output
register and its skid buffer directly, because a registered ready would lose or
repeat a word. The budget is the external delay that the block allows at the
port. It is counted from the mean clock arrival at the block's registers, and
the minimum delay is 0 at all ports.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 11 8 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget and use
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.000 ns.
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - Core reset, active low. Synchronized inside, not timed.
   * - ``axi_clk``
     - in
     - 1
     -
     -
     - AXI clock, 2.000 ns, rising edges on every other rising edge of
       ``clk``. Skew to ``clk`` at the pins at most 25 ps.
   * - ``axi_aresetn``
     - in
     - 1
     - none
     -
     - AXI reset, active low. Synchronized inside, not timed.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 0 in ``func``, 1 in ``scan_shift``.
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 0 in ``func``. Shift enable and clock-gate test enable in
       ``scan_shift``.
   * - ``scan_in[7:0]``
     - in
     - 8
     - chain
     - rising
     - Chain inputs, used only in ``scan_shift`` at 10 ns. Each chain is
       clocked by ``clk`` or ``axi_clk``, the clock of its domain.
   * - ``scan_out[7:0]``
     - out
     - 8
     - chain
     - rising
     - Chain outputs, used only in ``scan_shift`` at 10 ns. Each chain is
       clocked by ``clk`` or ``axi_clk``, the clock of its domain.
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - rising
     - 450 ps. Qualifies four pairs.
   * - ``smp_sample[27:0]``
     - in
     - 28
     - ``clk``
     - rising
     - 450 ps. Sample of pair i in bits 7i+6:7i.
   * - ``smp_decision[3:0]``
     - in
     - 4
     - ``clk``
     - rising
     - 450 ps. Decision of pair i in bit i.
   * - ``coef_valid``
     - out
     - 1
     - ``clk``
     - rising
     - 400 ps.
   * - ``coef_index[7:0]``
     - out
     - 8
     - ``clk``
     - rising
     - 400 ps.
   * - ``coef_value[15:0]``
     - out
     - 16
     - ``clk``
     - rising
     - 400 ps. Two's complement.
   * - ``coef_ready``
     - in
     - 1
     - ``clk``
     - rising
     - 400 ps. Not registered at the port.
   * - ``s_axi_awvalid``, ``s_axi_awaddr[13:0]``
     - in
     - 1, 14
     - ``axi_clk``
     - rising
     - 0.9 ns.
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - rising
     - 0.9 ns.
   * - ``s_axi_wvalid``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in
     - 1, 32, 4
     - ``axi_clk``
     - rising
     - 0.9 ns.
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - rising
     - 0.9 ns.
   * - ``s_axi_bvalid``, ``s_axi_bresp[1:0]``
     - out
     - 1, 2
     - ``axi_clk``
     - rising
     - 0.9 ns.
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - rising
     - 0.9 ns.
   * - ``s_axi_arvalid``, ``s_axi_araddr[13:0]``
     - in
     - 1, 14
     - ``axi_clk``
     - rising
     - 0.9 ns.
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - rising
     - 0.9 ns.
   * - ``s_axi_rvalid``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out
     - 1, 32, 2
     - ``axi_clk``
     - rising
     - 0.9 ns.
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - rising
     - 0.9 ns.
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - rising
     - 0.9 ns. Level, active high.

The AXI ports are timed against ``axi_clk``, so a register that drives them
in the SoC must use ``axi_clk`` or the same phase of ``clk``. The AXI4-Lite
interface has no AxPROT signals.

Register map
============

Addresses are byte offsets in the 16 KiB window of ``s_axi_awaddr`` and
``s_axi_araddr``. Registers are 32 bits wide and unused bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 15 17 8 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5450410C
     - 0x54504100 + TAPS.
   * - 0x004
     - CONTROL
     - WO
     - 0
     - Bit 0 START. Writing 1 starts an adaptation. Reads as 0.
   * - 0x008
     - CONFIG
     - RW
     - 0x3
     - Bit 0 EQ_WRITE, bit 1 NP_WRITE. Latched by the core at START.
   * - 0x00C
     - STATUS
     - RO
     - 0
     - Bit 0 BUSY, bit 1 DONE, bit 2 CORE_RESET, bit 3 SOLVE_ERROR, bits 6:4
       PHASE, bits 15:8 BIN_ERROR[7:0].
   * - 0x010
     - IRQ_STATUS
     - W1C
     - 0
     - Bit 0 DONE_EVENT.
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - Bit 0 enables ``irq``.
   * - 0x018
     - ADAPT_CYCLES
     - RO
     - 0
     - ``clk`` cycles of the last adaptation.
   * - 0x01C
     - STALL_CYCLES
     - RO
     - 0
     - ``clk`` cycles with ``stall_q`` high during the last adaptation.
   * - 0x800 to 0xBFC
     - MATRIX_STORE
     - RO
     -
     - Word a of the matrix store at 0x800 + 4a.
   * - 0xC00 to 0xFFC
     - FACTOR_STORE
     - RO
     -
     - Word a of the factor store at 0xC00 + 4a.
   * - 0x2000 to 0x3FFC
     - BUFFER
     - RO
     -
     - Buffer word w, bits 31:0 at 0x2000 + 8w and bits 63:32 at
       0x2004 + 8w.

The STATUS reset value is the value after both domains leave reset with no
adaptation run (CORE_RESET reads 1 while the core is still in reset). Its
fields mean:

* BUSY is 1 from an accepted START until the adaptation ends.
* DONE is set when an adaptation ends and cleared by the next accepted START.
  BUSY and DONE change in different cycles, so for one ``axi_clk`` cycle after
  an accepted START and one at the end STATUS reads BUSY 0 and DONE 0. Wait
  for DONE or ``irq``, not for BUSY to fall.
* CORE_RESET is 1 while the AXI domain sees the core in reset.
* SOLVE_ERROR is set when solve 1 fails. BIN_ERROR[b] is set when bin b of
  solve 2 fails. Both are cleared two ``clk`` cycles after PHASE changes to 2
  in the next adaptation, so one read can show PHASE 2 with the old error
  bits.
* PHASE is 0 idle, 1 capture and pass 1, 2 solve 1, 3 pass 2, 4 solve 2 and
  its coefficient writes, and 5 drain of the coefficient port.

IRQ_STATUS.DONE_EVENT is set when an adaptation ends and cleared by writing 1
to bit 0. If the core sets it in the same cycle as a host clears it, it stays
set. ``irq`` is DONE_EVENT AND IRQ_ENABLE bit 0, driven from a flop, so it
follows a change of either one ``axi_clk`` cycle later.

ADAPT_CYCLES and STALL_CYCLES are held in the core. They are cleared at START
and hold their final values once the adaptation has ended. Values read during
an adaptation are intermediate.
ADAPT_CYCLES counts the ``clk`` cycles from the rising edge at which the
sample port takes the first pair to the edge at which the coefficient port
transfers the last word, or at which the adaptation ends if no word is
written.

AXI behaviour
=============

The read and write channels are independent. The block accepts one read and one
write at a time. A new read address is accepted only after the previous read
response has been taken, and a new write only after the previous write
response. AW and W can arrive in either order
or together, and the write is performed once both have been accepted. Address
bits 1:0 are ignored. Because every writable field lies in byte 0, a write
changes a register only when ``s_axi_wstrb[0]`` is set, and the other strobe
bits have no effect. A write with ``s_axi_wstrb[0]`` clear still gets its
normal response.

Responses are given by address and access:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Response
     - Effect
   * - Read of a register
     - OKAY
     - Register value.
   * - Write of a writable register
     - OKAY
     - Written.
   * - Write of ID, STATUS, ADAPT_CYCLES or STALL_CYCLES
     - OKAY
     - Ignored.
   * - Read of an unmapped offset
     - OKAY
     - Data 0.
   * - Write of an unmapped offset
     - OKAY
     - Ignored.
   * - Write into a store or buffer window
     - SLVERR
     - Ignored.
   * - Read of a store window while the stores are free
     - OKAY
     - Store word.
   * - Read of a store window while the stores are busy
     - SLVERR
     - Data 0.
   * - Read of the buffer window
     - OKAY
     - 32 bits of a buffer word.
   * - Read of a store or buffer window while the core is in reset
     - SLVERR
     - Data 0.

The unmapped offsets are 0x020 to 0x7FC and 0x1000 to 0x1FFC. Register reads
and all writes are answered by the AXI domain without waiting on the core.

Buffer and store reads
----------------------

Reads of the buffer and store windows are served by the core. The AXI domain
passes the request to the core, the core performs the read and holds the data,
and the AXI domain returns it on the R channel. You see this only as a longer
and variable read latency. A buffer or store read is answered at most five
``axi_clk`` cycles after its address handshake, and a register read two. The
data is held in the core until the AXI domain has taken it, so a bank conflict
cannot lose a read.

The buffer can be read whenever the core is out of reset, also during an
adaptation. A 64-bit buffer word takes two reads, which are not atomic. If you
read a word while it is being captured, the two halves can come from different
sectors. A word not yet written by the current capture holds the previous
sector, or an undefined value after power-up, because a reset does not clear
the memories.

The stores are free in PHASE 0 and 1, when neither the solver nor the
coefficient fetch uses them. In the other phases a store read is answered with
SLVERR and data 0 at once, and the solver does not wait for the host. The core
decides when it takes the request, so a read that it takes while the stores are
free returns data with OKAY even if solve 1 starts during the read. Because
STATUS.PHASE is a copy that can lag the core, a store read issued after reading
PHASE 1 can still get SLVERR.

After an adaptation each store word holds the last value written to it, and the
stores keep these values until solve 1 of the next adaptation starts. The
addresses are those of *Parana-TPA specification*, sections Solve 1 and Solve
2, and MAP_WORDS is the size of the solve-1 map given in its section Data and
sizes. Solve 2 overwrites the low words of each store and keeps its
intermediate values in factor words 24 to 31. The table gives what you read
once the adaptation has ended. An undefined word can hold any value, also one
left by an earlier adaptation.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Store
     - Words
     - Contents
   * - Matrix
     - 0 to 55
     - The converted bin sums and counts of solve 2.
   * - Matrix
     - 56 to MAP_WORDS - 1
     - The system words of solve 1 at these addresses.
   * - Factor
     - 3b to 3b + 2
     - p1, p2 and ns of bin b (b = 0 to 7) if the bin passed, else undefined.
   * - Factor
     - 24 to 31
     - Undefined.
   * - Factor
     - 32 to MAP_WORDS - 1
     - The factors, reciprocal pivots and solution of solve 1 at these
       addresses.
   * - Both
     - MAP_WORDS to 255
     - Undefined.

If solve 1 fails, solve 2 does not run. Matrix words 0 to MAP_WORDS - 1 then
hold the whole system as it was built, and every factor word is undefined.

Sample port
===========

The sample port has no back-pressure. Each ``clk`` cycle with ``smp_valid`` high
carries four pairs, pair 0 being the earliest. ``smp_sample[7i+6:7i]`` is the
7-bit two's complement sample of pair i and ``smp_decision[i]`` is its decision
bit. Cycles with ``smp_valid`` low are gaps and can be of any length.

The capture is armed by START and takes the first 2,048 valid cycles after it
is armed. Valid cycles before arming, after the 2,048th and while the core is
in reset are ignored. The core sets STATUS.BUSY in the same cycle as it arms
the capture, so a sector whose first valid cycle reaches the port after you
have read BUSY as 1 is captured from its first pair. An
adaptation waits in PHASE 1 for as long as the sector is incomplete, and only
a core reset ends it early.

Coefficient port
================

A word transfers on a rising edge of ``clk`` at which ``coef_valid`` and
``coef_ready`` are both high. While ``coef_valid`` is high and ``coef_ready``
low, ``coef_index`` and ``coef_value`` hold and ``coef_valid`` stays high. The
receiver can hold ``coef_ready`` low for any time, or change it in any cycle.
Each word is delivered once, in the order below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - Index
     - Value
     - Format
     - Condition
   * - 0x00 to TAPS-1
     - equalizer tap F_i
     - Q2.14
     - CONFIG.EQ_WRITE was 1 at START and solve 1 passed.
   * - 0x20, 0x21, 0x22
     - target taps G_1, G_2, G_3
     - Q3.13
     - As above.
   * - 0x40 + 4b
     - predictor tap P1 of bin b
     - Q3.13
     - CONFIG.NP_WRITE was 1 at START and bin b passed.
   * - 0x41 + 4b
     - predictor tap P2 of bin b
     - Q3.13
     - As above.
   * - 0x42 + 4b
     - noise scale NS of bin b
     - Q1.15
     - As above.

The equalizer and target words (15 at TAPS = 12) are written in index order
while pass 2 runs. The predictor words follow once solve 2 has solved the
eight bins, bin 0 to 7 and P1, P2, NS within a bin. The two groups do not
interleave. The leading target tap G_0 is fixed at 1.0 and is not written. A slow receiver lengthens the
adaptation, which ends only when the port is empty, and changes no value.

While the core is in reset ``coef_valid`` is low. A word that has not been
accepted when the core reset is asserted is lost.

Resets
======

Each domain can be reset alone. ``rst_n`` and ``axi_aresetn`` are synchronized
inside the block, so their effect starts and ends two or three cycles of the
domain's clock after the pin changes. The core reset lasts at least two
``clk`` cycles inside the block, so the AXI domain sees each core reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Core reset alone (``rst_n``)
     - AXI reset alone (``axi_aresetn``)
   * - Own domain
     - All core registers are cleared. An adaptation in progress is lost.
       ``coef_valid`` is low and samples are ignored. The buffer and stores
       keep their contents.
     - CONFIG, IRQ_ENABLE, IRQ_STATUS and STATUS.DONE return to their reset
       values and ``irq`` is low. ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` are low and no response is given. A transfer in
       flight is lost.
   * - Other domain
     - The AXI domain keeps its registers and sets STATUS.CORE_RESET. STATUS
       reads BUSY 0, PHASE 0, SOLVE_ERROR 0 and BIN_ERROR 0, and
       ADAPT_CYCLES and STALL_CYCLES read 0. In the first ``axi_clk`` cycle
       in which CORE_RESET reads 1, PHASE, SOLVE_ERROR, BIN_ERROR,
       ADAPT_CYCLES and STALL_CYCLES can still read their values from before
       the reset. START is ignored. A buffer or store read that the AXI domain
       has not yet answered gets SLVERR and data 0 at once, even if the core
       had its data. One that it has answered keeps its response.
     - The core drops a pending host read and any event held for the AXI
       domain. A running adaptation goes on with the configuration latched at
       START and writes its coefficients. If it ends during the AXI reset,
       DONE and DONE_EVENT are not set for it.
   * - First access after release
     - STATUS.CORE_RESET drops when the AXI domain sees the core out of reset.
       A buffer or store read or a START issued before that is treated as
       above. From then on reads return data and START is accepted, so you
       should read CORE_RESET as 0 before you start an adaptation.
     - The ready signals rise when the synchronized AXI reset ends. After a
       pulse as long as *Parana-TPA integration notes*, section Resets,
       requires, an access presented in the first cycle after
       ``axi_aresetn`` rises waits for them and then completes normally. The
       first buffer read returns the right data, and STATUS shows the core's
       live state (BUSY can be 1).

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, either outcome is correct and the
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Capture write, host read and pass read in one bank and cycle
     - The capture write is served, then the host read, then the pass read.
       A refused host read is issued again in the next cycle. A refused pass
       read sets ``stall_q``, freezes the pass for one cycle and is issued
       again. No data is lost and no result changes.
   * - Host buffer read and capture of the same word
     - The capture writes at most every second cycle, so a host read waits at
       most one cycle for its bank. A read refused by the write of its own
       word returns the new data. Otherwise the order between host reads and
       the progress of the capture is free.
   * - Host buffer read and pass read in one bank and cycle
     - The host read is served and the pass stalls for one cycle, which is
       counted in STALL_CYCLES.
   * - Host store read and solver or coefficient fetch
     - Settled by phase. In PHASE 0 and 1 the host read is served. In PHASE 2
       to 5 it gets SLVERR and data 0, and internal accesses do not wait.
   * - AXI read and write of different registers in one cycle
     - Independent. Both complete.
   * - AXI read and write of the same register in one cycle
     - The read returns the value before the write.
   * - AW and W of one write
     - Order free. The write is performed when both have been accepted.
   * - START while BUSY
     - Ignored with OKAY. DONE is not cleared.
   * - START while the core is in reset
     - Ignored with OKAY. STATUS.CORE_RESET shows why.
   * - START as an adaptation ends
     - The core decides by its BUSY state in the cycle it sees START. If the
       adaptation has ended, a new one starts, otherwise START is ignored. Wait
       for DONE or ``irq`` before you write START.
   * - CONFIG written during an adaptation
     - The new value reads back at once and takes effect at the next START.
       The running adaptation uses the value latched when it started.
   * - DONE_EVENT set and cleared in one cycle
     - It stays set.

Integration
===========

The block is handed over as the views that ``make -C flow views`` writes into
``build/flow/base/views`` from the final database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tpa.gds``
     - Layout, with the SRAMs as empty cells of the kit's abstracts
   * - ``tpa.lef``
     - Abstract with power pins on M8. M1 to M6 are obstructed, and on M7
       every track but the reserved ones (every third, counted from the
       block's origin) is covered, so that your buses can use those tracks.
   * - ``tpa_slow_setup.lib``, ``tpa_slow_hold.lib`` and the same at TT and FF
     - Setup and hold views at SS, TT and FF, each corner written in a session
       with only that corner loaded, from constraints with no driving cell on
       any port. Time setup on the setup view and hold on the hold view
   * - ``tpa.v``
     - Final netlist without physical cells
   * - ``tpa.spef``
     - Parasitics of the routed block (OpenRCX)
   * - ``tpa_func.sdc``, ``tpa_scan_shift.sdc``
     - Constraints of both modes, with every port budget resolved

You must place each instance at an x that is a multiple of 0.192 um, so that
the reserved M7 tracks line up with yours. ``clk`` and ``axi_clk`` must reach
the block's pins within 25 ps of each other, and your tree should balance its
own registers against the block's insertion delay as the timing models give
it. The timing models count the block's internal paths only through their
arcs, so check hold across both levels with flat timing
(``scripts/flat_timing.sh``).
