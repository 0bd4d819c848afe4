Flat timing on joined parasitics
================================

``scripts/flat_timing.sh`` times the top ``tpa_dual`` flat, with both
instances of ``tpa`` (``u_channel0``, ``u_channel1``) as the block's final
netlist under the top's, in four ``sta`` sessions (``func`` and
``scan_shift`` at SS and FF) with the top's constraints of each mode. This run
took the same inputs as the flat run in `top_final`_. These are copies of
signoff's netlists and SPEFs of the block at fea8743
(`block_single_route`_) and of the top at 363b096. It changed how the
parasitics of the two levels are read and what the annotation check counts.
It then traced the hold misses that remain.

Parasitics across the instance edge
-----------------------------------

Each level's SPEF holds its own side of a net that crosses an instance's edge.
Read one after the other, with the block's under each instance path, they
left one side of every such net without wire, so its driver saw its pin loads
alone. ``report_parasitic_annotation`` listed 314 drivers as partially
annotated: 164 in the top whose loads inside an instance were not reached, and
75 in each instance whose loads in the top were not reached. The old check
counted every listed line, loads and dummy loads included, against a limit of
20 a level::

   flat_timing: top has 373 drivers without full parasitics
   flat_timing: u_channel0 has 807 drivers without full parasitics
   flat_timing: u_channel1 has 807 drivers without full parasitics

``scripts/join_spef.py`` now writes one SPEF for ``tpa_dual`` at each corner.
It keeps the top's nets and names, and adds the block's names under each
instance path with their own range of name-map indices. Each of the block's
157 port nets is merged into the top net that reaches the instance pin of the
same name, and the block's port node becomes that instance pin node, so both
halves share one node. The merged subnodes take the top net's index with
numbers above the top's own. The script fails on different units or
delimiters, on an instance that the top's SPEF does not name, on an instance
pin that is no port of the block, and on a pin found on two top nets. The
flat session reads the joined SPEF before and after the constraints::

   join_spef: top tpa_dual: 4574 nets, 384 instance pins on 2 instances
   join_spef: block tpa: 103821 nets, 157 of them at its 192 ports
   join_spef: u_channel0: 157 port nets joined to top nets
   join_spef: u_channel0: 35 instance pins with no block net behind them
   join_spef: wrote flat_SS.spef in 26 s

The 35 pins without a block net are inputs that no cell inside reads
(``s_axi_awaddr[1:0]``, ``s_axi_wdata[31:2]``, ``s_axi_wstrb[3:1]``).

The check now counts loaded drivers without full parasitics, and any such
driver fails the session. A driver whose output reaches no load is set aside,
because it has no net to annotate. These are the 1,205 dummy loads of the tree
builder (``clkload*``), the top's tie cell ``_4787_`` and five drivers in each
instance of nets that no cell reads (``u_axi/_451_``, ``u_axi/_452_``,
``u_buffer/_3203_``, ``u_error_unit/_09551_``, ``u_error_unit/_09589_``). Every
session now reports::

   flat_timing: top has 2 loaded drivers without full parasitics
   flat_timing: u_channel0 has 0 loaded drivers without full parasitics
   flat_timing: u_channel1 has 0 loaded drivers without full parasitics
   flat_timing: 1216 drivers without a load set aside

The two left are ``clock_delay_route_2/Y`` and ``clock_delay_route_3/Y``, the
top's open nets of `top_final`_. They fail every session until the top is
rebuilt.

The check was seen to fail on three bad inputs.

.. list-table::
   :header-rows: 1

   * - Input
     - What the scripts reported
   * - Block SPEFs with the net ``u_reset_axi/_1_`` removed, through ``flat_timing.sh``
     - ``u_channel0 has 1 loaded drivers without full parasitics`` and the same
       for ``u_channel1``, ``RESULT func SS unannotated 4``, the driver
       ``u_reset_axi\/stretch_n$_DFF_P_/QN`` of each instance listed, and each
       session failed
   * - Block SPEF with the port net ``s_axi_rdata[16]`` removed, one session
     - ``u_axi\/_436_/Y`` of each instance listed as partially annotated with
       its loads in the top, ``RESULT func SS unannotated 4``, ``FAIL``
   * - ``--instance u_channel2``
     - ``join_spef: FAIL instance u_channel2 is not in the name map``

The bad SPEFs were made with::

   awk '/^\*D_NET \*84410 /{skip=1} !skip{print} skip && /^\*END/{skip=0}' SS.spef > bad/SS.spef
   awk '/^\*D_NET \*562 /{skip=1} !skip{print} skip && /^\*END/{skip=0}' SS.spef > bad_port/SS.spef

Figures
-------

.. list-table:: Flat timing before and after the joined parasitics (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Hold TNS
     - Loaded drivers without parasitics
   * - func
     - SS
     - +9.7, +9.7
     - -22.4, -8.1
     - -84.8, -8.1
     - 1,987 lines counted, 2
   * - func
     - FF
     - +281.9, +140.4
     - -29.7, -17.6
     - -2,301.8, -541.8
     - 1,987 lines counted, 2
   * - scan_shift
     - SS
     - +4,200.0, +4,197.1
     - -38.6, -15.3
     - -153.6, -15.3
     - 1,987 lines counted, 2
   * - scan_shift
     - FF
     - +4,519.6, +4,517.6
     - -28.2, -17.6
     - -2,174.5, -572.5
     - 1,987 lines counted, 2

Each cell gives the figure before, then after. A session took 137 to 147 s
and 2.9 GB on two threads, and the join took 26 to 46 s a corner. The setup
figure at FF fell because the worst path there, to ``scan_out[12]``, now
carries the wire of the block's side of its port net.

The hold misses of ``func`` fall in three groups.

.. list-table:: Hold misses of func by group (endpoints, worst slack in ps)
   :header-rows: 1

   * - Group
     - SS before
     - SS after
     - FF before
     - FF after
   * - clk to axi_clk inside an instance
     - 14, -9.3
     - none
     - 72, -20.6
     - 64, -13.8
   * - From an instance to the top's registers
     - none
     - none
     - 62, -22.9
     - none
   * - From the top's input ports to its registers
     - 2, -22.4
     - 1, -8.1
     - 88, -29.7
     - 26, -17.6

The worst miss at SS before was ``scan_in[16]`` into the top's chain flop
``_4430_`` (-22.4 ps). The clk to axi_clk paths inside an instance missed by
9.3 ps at most there.

clk to axi_clk inside an instance
---------------------------------

At FF, 36 endpoints in ``u_channel0`` and 28 in ``u_channel1`` still miss,
all of them ``u_axi`` registers on ``axi_clk`` that capture from ``clk``
registers (``done_evt`` to ``status_done``, ``stall_cycles`` and ``host_data``
to ``s_axi_rdata``). The same path was timed in the block alone, on its
netlist, its sign-off SPEF and ``tpa_func.sdc``, and flat.

.. list-table:: done_evt to status_done in u_channel0 (ps)
   :header-rows: 1

   * - Term
     - Block SS
     - Flat SS
     - Block FF
     - Flat FF
   * - clk at the block's first clock buffer (early)
     - 37.9
     - 134.4
     - 20.0
     - 74.7
   * - clk at done_evt (early)
     - 293.1
     - 381.2
     - 174.8
     - 227.0
   * - axi_clk at the block's first clock buffer (late)
     - 20.0
     - 160.8
     - 10.1
     - 89.5
   * - axi_clk at status_done (late)
     - 357.4
     - 491.6
     - 205.6
     - 282.9
   * - Inter-clock hold uncertainty
     - 33.0
     - 33.0
     - 33.0
     - 33.0
   * - Slack
     - +48.0
     - +1.9
     - +12.8
     - -12.3

The block's own clk skew (about 103 ps at SS) is the same tree in both runs,
so it moves neither slack against the other. It sets the block's own margin,
which is 12.8 ps at FF on this path. The flat slack is lower by the four
terms below, each given as the amount it takes off. The first row gives the
top's insertion delays that they are computed from.

.. list-table:: Flat slack against the block's own (ps)
   :header-rows: 1

   * - Term
     - u_channel0 SS
     - u_channel0 FF
     - u_channel1 SS
     - u_channel1 FF
   * - Top's insertion to the first buffers, clk and axi_clk (nominal)
     - 141.4, 153.2
     - 78.7, 85.3
     - 149.1, 143.7
     - 94.1, 91.7
   * - Pin skew, axi_clk after clk (nominal)
     - 11.8
     - 6.6
     - -5.4
     - -2.3
   * - 5% derates on the top's insertion, 0.05 x (clk + axi_clk)
     - 14.7
     - 8.2
     - 14.6
     - 9.3
   * - clk after axi_clk at the first buffers in the block's own run
     - 17.8
     - 9.9
     - 17.8
     - 9.9
   * - Slew at the first buffers and the rest
     - 1.7
     - 0.4
     - 6.2
     - 1.0
   * - Flat slack minus the block's own
     - -46.1
     - -25.1
     - -33.3
     - -17.8

The top's part is the pin skew and the derates. Its two trees share no path,
so the 5% early and late derates act on the whole of both insertions, which the
block's own run does not see. The third term belongs to the block's own run.
There the SDC drives each clock port through a BUFx2, and the long clk port
net (7.9 fF) puts clk 17.8 ps after axi_clk at SS before either tree starts.
Neither the top nor the flat run gives that credit. In the flat run the top's
constraints also keep the 25 ps of pin skew in the 33 ps uncertainty, although
the real pin arrivals are propagated there, so the pin skew counts twice.

The top's part as a budget for the block's inter-clock hold uncertainty is the
derate on the top's insertion at the slow corner, where it is largest:
0.05 x (141.4 + 153.2) ps = 14.7 ps, rounded up to 15 ps. With the 8 ps of
hold uncertainty and the 25 ps allowed between the pins, that is 48 ps between
clk and axi_clk. It does not close the flat misses alone. A block repaired to
48 ps keeps 15 ps of margin at 33 ps, against the 25.1 ps (FF) and 46.1 ps
(SS) that the flat run takes off on the path above. Covering the BUFx2 credit
of the block's own run as well gives 8 + 25 + 15 + 18 = 66 ps from clk to
axi_clk. The other direction, axi_clk to clk, gets the credit as margin and
needs 48 ps. On the path above, a block repaired to 66 ps then passes flat
by at least 11.9 ps if the flat run times it with the 8 ps hold uncertainty
alone, which is right there because the flat run propagates the real pin
arrivals that the 25 ps stands for. With the top's 33 ps it can still miss by
13.1 ps at SS.

s_axi_rdata into the top's AXI slices
-------------------------------------

Before the join, ``s_axi_rdata`` of ``u_channel1`` missed hold into the top's
AXI read slices at FF (62 endpoints, -22.9 ps on ``s_axi_rdata[16]`` into
``_4248_``). Both crossing nets of that path had lost their block side. The
``axi_clk`` port net reached the first buffer with no wire, and the output
inverter ``u_axi/_436_`` drove 1.4 fF instead of 8.3 fF with its wire:

.. list-table:: s_axi_rdata[16] of u_channel1 into _4248_ at FF (ps)
   :header-rows: 1

   * - Term
     - Top on the view
     - Flat before
     - Flat after
   * - axi_clk at the instance (pin on the view, first buffer flat)
     - 84.5
     - 81.1
     - 84.9
   * - Output of the instance (pin on the view, _436_/Y flat)
     - 314.2
     - 289.3
     - 306.0
   * - Data at _4248_/D
     - 342.7
     - 311.6
     - 340.4
   * - Required
     - 334.6
     - 334.6
     - 334.6
   * - Slack
     - +8.2
     - -22.9
     - +5.9

With the nets joined, no path from an instance to the top's registers misses.
From the top's last clock buffer (``clock_delay_cts_9/Y``), the view puts the
instance's output pin 230.0 ps later, and flat puts the top's first load
beyond that pin (``hold1966/A``) 227.6 ps later, so the view is at least
2.4 ps late. The views are written from the nominal block, and the top applies
its own 5% early derate to each arc, which is right. The fast view's clock
latency agrees with flat. ``axi_clk`` reaches ``s_axi_rdata[16]``'s register
181.8 ps after the block's first clock buffer in flat (nominal), and 179.8 to
183.7 ps after the port in the view's session. The gap comes from
``write_timing_model``, which builds each clock-to-output arc from the latest
arrival at the port. For the falling ``s_axi_rdata[16]`` that is 239.0 ps
where the earliest is 233.0 ps (nominal, at FF). The arc at the model's own
load, 7.1 fF, is 239.0 ps. ``write_timing_model`` also sets every derate aside
while it builds the model. A view written with the sign-off derates added to
``tpa_views.sdc`` came out byte for byte the same.

The top's input ports
---------------------

The last group is paths from the top's input ports (``scan_in[16]``,
``scan_in[17]``, ``ch*_coef_ready``, ``ch*_smp_*``) into the top's own
registers. In the top's sign-off, ``at_mean_arrival`` counts these budgets
from the top's own register ``_4491_`` (SS) or ``_4498_`` (FF), because the
instances are macros there. Flat, the mean takes in every register of both
instances, and the reference becomes a register inside an instance
(``u_channel1/u_solver/y_value[0][20]`` at SS,
``u_channel0/u_error_unit/g_bin[5].u_bin/g_stat[5].stat_q[0]`` at FF). Its
clock arrives well before the top's own registers (389.6 ps against
508.9 ps at ``_4430_`` on the ``scan_in[16]`` path at SS), so the budgets
start about 120 ps earlier. Of this group, only ``scan_in[17]`` misses in the
top's own sign-off (-4.9 ps at FF).

What remains open
-----------------

* Every session fails on the top's two open nets, whose drivers have no
  parasitics. Both carry clk, to ``u_channel1`` and to the top's clk
  registers, so every arrival behind them lacks that wire.
* clk to axi_clk inside the instances misses at FF by up to 13.8 ps in
  ``func`` and ``scan_shift``. The block needs the larger inter-clock hold
  uncertainty above and a hold repair against it. The double count of the pin
  skew in the flat run is not changed.
* The top's input ports miss flat because the reference of their budgets
  moves into an instance. The flat run does not yet take the top's own
  reference.
* Both ``scan_shift`` sessions count 15,722 unconstrained endpoints, before
  and after this change. They are the SE pins of the scan flops, which the
  free ``scan_en`` reaches with no input delay.
* The views keep the latest clock-to-output arcs, so the top's hold on them
  stays about 2 ps optimistic on ``s_axi_rdata``. Flat timing covers it.
* TT was not run. The misses of ``scan_shift`` were not sorted by group before
  the change. Neither level's ``signoff`` was run again.

.. _block_single_route: block_single_route.rst
.. _top_final: top_final.rst

Port budgets and scan enable in the flat run
============================================

This run took the same copied inputs again (the block at fea8743, the top at
363b096) and changed only how the flat sessions read the top's constraints.
Two misses of the flat run came from that reading and not from the design.
The top's input ports missed hold by up to 17.6 ps at FF, and both
``scan_shift`` sessions counted 15,722 unconstrained endpoints, so they could
never pass.

Reference of the port budgets
-----------------------------

The top's SDCs set each port budget against the register that
``at_mean_arrival`` finds nearest the mean clock arrival. In the top's own
sign-off the instances are macros, and the mean is taken over the top's 171
``clk`` and 435 ``axi_clk`` registers. Flat, the mean also takes in the 14,662
``clk`` registers of the two instances, where the clock arrives earlier, so the
``clk`` reference became an instance register and every budget on ``clk``
started 33 to 51 ps early. On ``axi_clk`` the reference was already one of the
top's registers, but a different one, about 14 ps early.

``scripts/flat_timing.tcl`` now writes the constraints as read
(``MODE_CORNER.read.sdc``) and sets every port delay that has a reference pin
again, with the SDC's own values, against the top's register nearest the mean
of the top's registers alone. The result is written to
``MODE_CORNER.timed.sdc``. The committed SDCs and the sign-off tool's SDC procedures are not
changed. The registers chosen are those of the top's own sign-off at both
corners and in both modes (``_4491_`` at SS and ``_4498_`` at FF on ``clk``,
``_4250_`` on ``axi_clk``)::

   flat_timing: clk budgets from _4491_/CLK (461.4 ps), nearest the mean of the top's 171 registers (461.6 ps), in place of u_channel1/u_solver/y_value[0][20]$_DFFE_PP_/CLK (418.4 ps)
   flat_timing: axi_clk budgets from _4250_/CLK (481.0 ps), nearest the mean of the top's 435 registers (477.3 ps), in place of _4289_/CLK (466.8 ps)
   flat_timing: 296 port delays on clk set again
   flat_timing: 456 port delays on axi_clk set again

The latencies in parentheses are midway between the early and the late
arrival, at SS in ``func``. The reset ports have no reference pin and keep
their delays. The outputs move with the inputs, so setup at the outputs gains
what the inputs lose. At FF in ``func`` the worst setup path, to
``scan_out[12]``, went from 140.4 ps to 173.9 ps, and ``scan_in[12]`` into
``u_channel1`` went from 269.7 ps to 236.2 ps.

Of the input ports, only ``scan_in[17]`` into ``_4635_`` still misses hold,
by 4.9 ps at FF, which is the top's own sign-off figure. In ``scan_shift``,
``scan_in[16]`` into ``_4430_`` now passes by 16.9 ps at FF and 34.4 ps at SS.

Scan enable in shift
--------------------

The shift SDC gives ``scan_en`` no delay. It holds it at 1 by case analysis,
so the top's own sign-off never times the scan enable pins. The flat session
frees ``scan_en`` so that the gated registers are clocked, and its 15,722 scan
enable pins were then left without a launch. In the flat ``scan_shift``
sessions ``scan_en`` now takes the delays of ``scan_in[0]``, 2,000 ps late and
0 ps early against ``clk`` with the top's reference, because the tester drives
it with the scan inputs. The pins on ``axi_clk`` are timed across the two
clocks with the crossing's uncertainty.

.. list-table:: Worst scan enable paths after the change (ps)
   :header-rows: 1

   * - Check
     - Corner
     - Endpoint
     - Slack
   * - Setup
     - SS
     - ``u_channel1/u_axi/host_addr[0]$_DFFE_PP_/SE``
     - +5,990.9
   * - Hold
     - SS
     - ``_4371_/SE``
     - +394.4
   * - Setup
     - FF
     - ``u_channel1/u_axi/host_addr[0]$_DFFE_PP_/SE``
     - +6,361.7
   * - Hold
     - FF
     - ``_4370_/SE``
     - +283.3

An unconstrained endpoint still fails the session. For a bad input, a copy
of the shift SDC with chain 16 left out of the core chains was read through
``FLAT_CONSTRAINTS``, which points the script at another folder of
constraints. The session at SS reported the two endpoints that lost their
budget and ended with exit code 1::

   flat_timing: 2 unconstrained endpoints
   flat_timing: RESULT scan_shift SS unconstrained 2
   flat_timing: FAIL 2 loaded drivers without full parasitics, listed in .../scan_shift_SS.annotation.rpt, 2 unconstrained endpoints, listed in .../scan_shift_SS.check_setup.rpt

The listed endpoints were ``scan_out[16]`` and ``_4430_/SI``. Each session
now also prints its count of unconstrained endpoints as a result line, and
``scripts/flat_timing.sh`` lists it beside the count of drivers without
parasitics.

Figures
-------

.. list-table:: Flat timing before the change, with the top's reference, and with scan_en's budget as well (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Hold TNS
     - Unannotated
     - Unconstrained
   * - func
     - SS
     - +9.7, +9.7, +9.7
     - -8.1, +1.9, +1.9
     - -8.1, 0.0, 0.0
     - 2, 2, 2
     - 0, 0, 0
   * - func
     - FF
     - +140.4, +173.9, +173.9
     - -17.6, -13.8, -13.8
     - -541.8, -433.8, -433.8
     - 2, 2, 2
     - 0, 0, 0
   * - scan_shift
     - SS
     - +4,197.1, +4,197.1, +4,197.1
     - -15.3, +1.9, +1.9
     - -15.3, 0.0, 0.0
     - 2, 2, 2
     - 15,722, 15,722, 0
   * - scan_shift
     - FF
     - +4,517.6, +4,517.6, +4,517.6
     - -17.6, -13.8, -13.8
     - -572.5, -433.8, -433.8
     - 2, 2, 2
     - 15,722, 15,722, 0

Each cell gives the figure before, with the top's reference alone, and with
both changes. The budget of ``scan_en`` is set only in shift, so ``func`` is
the same in the last two runs. A session took 138 to 168 s and 2.9 GB on two
threads.

.. list-table:: Hold misses by group at FF after both changes (endpoints, worst slack in ps)
   :header-rows: 1

   * - Group
     - func
     - scan_shift
   * - clk to axi_clk inside an instance
     - 64, -13.8
     - 64, -13.8
   * - From the top's input ports to its registers
     - 1, -4.9
     - 1, -4.9

Nothing misses hold at SS in either mode.

What remains open
-----------------

* Every session still fails on the top's two open nets, whose drivers have no
  parasitics.
* clk to axi_clk inside the instances misses at FF by up to 13.8 ps in both
  modes, until the block is rebuilt with the larger hold uncertainty of its
  repair.
* ``scan_in[17]`` misses hold by 4.9 ps at FF, as in the top's own sign-off.
* The delays of ``scan_en`` are the flat run's own choice. Neither level's SDC
  gives it a budget, because both hold it constant in shift.
* TT was not run, and neither level's ``signoff`` was run again.

On the rebuilt levels
---------------------

On the databases of `block_closure <block_closure.rst>`_ and
`top_closure <top_closure.rst>`_, whose block repairs hold between ``clk``
and ``axi_clk`` against 66 ps and 48 ps, scripts/flat_timing.sh passes every
session, with no unannotated loaded net and no unconstrained endpoint:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - +5.4
     - +24.6
   * - func FF
     - +248.7
     - +10.6
   * - shift SS
     - +4,207.4
     - +24.6
   * - shift FF
     - +4,509.5
     - +10.6

::

   FLAT TIMING PASS
