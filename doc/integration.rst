============================
Parana-TPA integration notes
============================

The block ``tpa`` is a flat ASAP7 macro of 200.448 um x 148.770 um that you
place once for each read channel. These notes give what the top level must do
to place, supply, clock and connect it. They follow what ``tpa_dual``, the
project's own top with two instances, actually did, and each measured figure
names the run in the runs table that gave it. The ports and registers are
specified in *Parana-TPA interface*, and the top's own design in *Parana-TPA
specification*, section The dual top.

Hand-off views
==============

``make handoff`` brings both levels up to date through their flow stages,
runs ``signoff`` again on a level whose last run read other files than those
now built, and copies every view into ``build/handoff``. Its
``manifest.txt`` names each file with its size, its md5 and the run that made
it, together with the commit and whether the working tree differed from it.
The target stops on any missing input.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``tpa.gds``
     - Layout of the block, with the SRAMs as empty cells of the kit's
       abstracts
   * - ``tpa.lef``
     - Abstract with supply pins on M8, M1 to M6 obstructed and the reserved
       M7 tracks open
   * - ``tpa.v``
     - Final netlist without physical cells
   * - ``tpa_slow_setup.lib``, ``tpa_slow_hold.lib``
     - Setup and hold views at SS
   * - ``tpa_typical_setup.lib``, ``tpa_typical_hold.lib``
     - Setup and hold views at TT
   * - ``tpa_fast_setup.lib``, ``tpa_fast_hold.lib``
     - Setup and hold views at FF
   * - ``tpa_SS.spef``, ``tpa_TT.spef``, ``tpa_FF.spef``
     - Parasitics that ``signoff`` extracted from the final database
   * - ``tpa_func.sdc``, ``tpa_scan_shift.sdc``
     - Constraints of the two modes, with every port budget resolved
   * - ``tpa_dual.*``
     - The same views of the top, without abstract and timing models
   * - ``tpa_ir.json``, ``tpa_dual_ir.json``, ``ir_drop_sum.txt``
     - Static IR drop of each level and their sum rail by rail

Timing views
------------

Each corner has two Liberty views of the cell ``tpa``, written in one session
with only that corner loaded. Time setup on the setup view and hold on the
hold view. They share their hold margins and insertion delays, and differ in
the setup margins, in the arcs from a clock pin to an output and in the
capacitance of the data inputs:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Setup view
     - Hold view
   * - Setup margins at the inputs
     - worst path, the block's derates, the clock pin's lag added
     - worst path, the block's derates
   * - Hold margins at the inputs
     - worst path, the block's derates
     - the same
   * - Clock to output
     - latest path, late derate
     - earliest path, early derate, the clock pin's lag taken off
   * - ``min_clock_tree_path``
     - earliest register, early derate
     - the same
   * - ``max_clock_tree_path``
     - latest register, late derate
     - the same
   * - Capacitance of a data input
     - the input's whole net in the block, pins and wire
     - the least capacitance of the pins on the net, without the wire

The derates are those of the block's sign-off: 0.95 early and 1.05 late on
cells and nets, and 0.90 and 1.10 on the SRAMs. Each figure is a table over
the slew at the block's pins, from 5 to 320 ps at a data pin and from 5 to
160 ps at a clock pin, on the kit's own table points, so your timer reads it
at the slew that your wiring gives. Clock-to-output arcs are also tables over
the load. ``write_timing_model`` gives none of this itself: it sets the
derates aside, times every pin at an ideal slew, and keeps only the latest
path to an output. ``flow/scripts/write_liberty.tcl`` therefore times the
model's arcs again, once as the model was timed, where every figure must
come out equal to the model's within 0.05 ps, and once with the derates at
every slew of the tables, and ``flow/scripts/derate_liberty.py`` writes the
views from those figures.

A view carries each clock pin's net as one capacitance (15.2 fF at ``clk``
and 5.5 fF at ``axi_clk`` on the block's global-route database), so your
driver sees the whole load at the pin. Flat, the same driver sees the block's
clock wire behind the pin, and the clock reaches the registers earlier. On a
stand-in top with a BUFx12 at each clock pin, the capture clock reached the
pin 2.9 ps later on the views than flat (run ``view_setup_hold``). The setup
view therefore adds that lag to every setup margin of the clock, and the hold
view takes it from every clock-to-output arc of the clock.
``flow/scripts/clock_pin_load.tcl`` times the lag at each corner for a BUFx4,
BUFx8, BUFx12 and BUFx16f at the pin, with 10 to 80 ps at the driver's input,
once through the routed clock wire and once into the lumped pin load
followed by the views' own insertion tables, and the largest lag of each
clock is the figure used. At SS on that database it was 4.2 ps at ``clk`` and
1.0 ps at ``axi_clk``. Drive a clock pin with one of these buffers, or add
your own margin for a weaker driver.

The capacitance of a data input acts on your driver of that input, and so on
every path through that driver, also the paths that stay at your level. A
larger load makes those paths later, which flatters their hold slack. Flat,
your driver sees the block's wire behind the pin through its resistance, so
less of it than the whole net. The setup view keeps the whole net's
capacitance, which is pessimistic for setup; the hold view gives each data
input only the least capacitance of the pins on its net (the rise or fall
figure of the block's first cell, 0.38 fF at most inputs at SS), which
``flow/scripts/clock_pin_load.tcl`` reads from the routed block. The clock
pins keep their whole net in both views, as above.

The setup margins of ``rst_n`` and ``axi_aresetn`` are their delay to the
first synchronizer stage and that stage's setup time, without the clock's
latency, because the block's constraints bound them that way (section
Resets). Bound them at your level with ``set_max_delay -ignore_clock_latency``
and ``set_false_path -hold``, as ``tpa_dual`` does. A clocked setup check on
them reads the insertion delay less slack than they have.

In OpenSTA and OpenROAD, read both views of a corner, so that late paths
take the setup view and early paths the hold view::

   read_liberty -corner slow -max tpa_slow_setup.lib
   read_liberty -corner slow -min tpa_slow_hold.lib

A tool that takes one view per corner, as ``signoff`` does, should read the
setup view at SS and TT and the hold view at FF. It then times hold at SS and
setup at FF on the paths out of the block with the other view's arcs, which
are not pessimistic for those checks. ``scripts/view_arcs.sh`` judges both
views against flat timing at SS and at FF.

The timing views carry the block's derates, so a derate of your own on the
instances' cell arcs counts on top of them. ``tpa_dual``'s constraints derate
every cell by 5%, as ``signoff`` asks, which makes its clock-to-output arcs
about 5% pessimistic. No check margin is derated that way.

The first lines of each view give the underated latest insertion delay of
each clock at an ideal pin slew, the figure that a single model carried
before the views were split. ``tpa_dual`` balances its registers against it
(section Clocks).

Constraints
-----------

``tpa_func.sdc`` and ``tpa_scan_shift.sdc`` read without the sign-off
installation. The committed constraints count each port budget from the
register nearest the mean clock arrival, which ``at_mean_arrival`` in
``sdc.tcl`` finds each time they are read. ``flow/scripts/write_handoff_sdc.tcl``
reads each mode on the final database with the flow's own extraction at SS
and writes it back with ``write_sdc``, so that every budget names that
register as its ``-reference_pin``. ``flow/scripts/check_handoff_sdc.tcl`` then
reads the written file in a fresh ``sta`` session on ``tpa.v``, and the
hand-off stops unless it finds the same worst and total slacks, and the same
slack at the ten worst endpoints of each check, within 0.05 ps. The top's
``tpa_dual_func.sdc`` and ``tpa_dual_scan_shift.sdc`` are written and checked
the same way on the top's database with the block's slow views.

Clocks, uncertainties, derates, case analysis, loads, exceptions and budgets
are those of the committed constraints. Only the reference register is fixed.
``signoff`` reads the committed constraints again on its own extraction at
each corner, and may pick another register there. A budget then differs by
the difference between the two registers' clock arrivals. On the block's
global-route database, the registers chosen at SS stood 1.2 ps (``clk``) and
0.2 ps (``axi_clk``) before the mean of their registers at FF (run
``view_setup_hold``).

Placement
=========

Place every instance in orientation R0, at an x that is a multiple of
0.192 um (three M7 tracks) and at a y on the 0.270 um row grid. The x grid
lines the block's reserved M7 tracks up with your own M7 tracks. ``tpa_dual``
stops in its floorplan stage if an instance is off that grid.

``tpa_dual`` stacks its two instances in one column with a channel between
them, and keeps its own cells in the margins and the channel (run
``top_layout``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die of ``tpa_dual``
     - 220.800 um x 333.180 um
   * - ``u_channel0`` (south), R0
     - lower left corner at (10.176, 10.272) um
   * - ``u_channel1`` (north), R0
     - lower left corner at (10.176, 174.192) um
   * - Channel between the instances
     - 15.150 um
   * - Rows of the top's cells
     - cut 1 um from each instance, tap cells every 25 um

Pins
====

Every signal pin lies on the block's edge, 0.192 um long, on M4 on the west and
east edges and on M5 on the north and south edges. The spans below are those
of the abstract of run ``block_closure``. The outline is frozen, so they
move only if the pin scripts change.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 8 30

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge
   * - West
     - M4
     - ``smp_valid``, ``smp_sample[27:0]``, ``smp_decision[3:0]``
     - 33
     - y 71.388 to 77.532 um, in the corridor between the buffer banks
   * - East
     - M4
     - ``coef_valid``, ``coef_index[7:0]``, ``coef_value[15:0]``,
       ``coef_ready``
     - 26
     - y 70.716 to 77.916 um, in the gap between the stores
   * - North
     - M5
     - ``s_axi_*``, ``irq``, ``axi_clk``, ``axi_aresetn``
     - 113
     - x 4.380 to 117.276 um
   * - South
     - M5
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 20
     - x 81.516 to 118.908 um

In ``tpa_dual`` the north pins of ``u_channel0`` and the south pins of
``u_channel1`` face the channel. The top therefore puts the ports of
``axi_clk``, ``axi_aresetn`` and scan chains 8 to 15 on its side edges at the
channel's height, so that their paths run along the channel and cross no
instance (run ``top_clock_rework``).

Power
=====

The block's supply pins are its M8 straps. Each rail has 16 horizontal
straps 1.6 um wide on a pitch of 9.216 um, from x = 1.728 um to 198.720 um,
the first VSS strap at y = 2.820 um and the first VDD strap at y = 5.420 um.
Your M9 straps must cross them and land on them through V8 arrays. The
block's grid has no other supply connection.

``tpa_dual`` repeats the block's grid up to M8 in its own rows, runs M9 straps
1.6 um wide on a pitch of 6.4 um across both instances, and joins M9 to the
instances' M8 pins with V8 arrays on a cut pitch of 0.114 um. Bumps stand
every 50 um in both directions, the two rails offset by half a pitch, which
gives 35 VDD and 24 VSS bumps on its die (run ``top_layout``).

The specification's static IR drop limit of 3% per rail is shared between the
levels, because their drops add. The block takes 1.0% from its M8 pins down,
and its analysis holds the pins at the ideal supply. Everything above the pins
belongs to your 2.0%.

.. list-table:: Static IR drop at TT (percent of the supply)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block, limit 1.0
     - Top, limit 2.0
     - Sum, limit 3.0
   * - VDD
     - 0.768
     - 0.247
     - 1.016
   * - VSS
     - 0.660
     - 1.924
     - 2.584

The block's figures come from the ``signoff`` run on the database of run
``block_closure``, the top's from the run on the database of run
``top_closure``, and the sums from ``scripts/ir_drop_sum.py`` over both. The
IR analysis takes the specification's estimates of 3 mW for each 256x64 SRAM
and 2 mW for each 256x32 SRAM, so these drops are estimates. The sum leaves
0.4% of margin on VSS, so a top with fewer or farther bumps has little room
there.

Reserved M7 tracks
==================

M7 runs vertically on a pitch of 0.064 um. Every third M7 track over the
block, counted from the block's origin (x = 0, 0.192, 0.384 um and so on), is
yours. The block has 1,044 of them (run ``placement_taps12``), and its flow
keeps its own wires and vias clear of them. The check of the abstract in run
``block_closure`` found all 1,044 reserved tracks open and the other 2,088
tracks obstructed.

The abstract obstructs M1 to M6 over the whole outline and covers each of the
block's own M7 tracks with a rectangle one wire wide over the full height. On
a reserved track you may route a vertical M7 wire of the minimum width
(0.032 um) across the whole block. You cannot drop a via from it inside the
outline, widen it or place a repeater on it. A wider wire, or an obstruction of
your own wider than one wire, asks the layer's wide-metal spacing of 0.072 um,
which the track pitch does not leave.

Two points from ``tpa_dual`` apply to any top:

* The global router blocks the whole outline of a hard macro on every layer
  where its abstract has an obstruction, which would close the reserved
  tracks. ``tpa_dual`` marks the block's master as a core cell while the
  router builds its grid, so that it reads each obstruction shape, and marks
  it as a block again after (run ``top_layout``).
* Blockages of your own over the block's M7 tracks must each be one track
  wide and slightly narrower than a wire. Strips across both blocked tracks
  left 17 M7 spacing violations beside the reserved tracks, and single-track
  strips 2 nm narrower than a wire left none (runs ``top_layout`` and
  ``top_clock_rework``).

``tpa_dual`` routes every net of the AXI bus and interrupt of ``u_channel0``
across ``u_channel1`` on the reserved M7 tracks, one track a net, and no
repeater stands over the instance. Each crossing is about 165 um of M7, 148.8
um of it over the instance, between the north margin and the channel between
the instances. The top drives each of the 69 inputs of the bus from a BUFx2
(an INVx2 on three valid signals) beside its register slice in the north
margin. Each output is driven by the block's own BUFx8 at its pin, which
reaches a repeater (a BUFx3, on one net a BUFx2) in the channel's top row
above the pin, and that repeater drives the crossing. Two outputs drive the
crossing straight from the BUFx8. On early views of the block, the worst slew
on the bus was 251.0 ps at ``u_channel0/s_axi_awaddr[13]`` at SS with the
global route's parasitics, and the routed top's worst slew on its own
extraction was 285.3 ps, against 320 ps (run ``top_axi_reserved``). These are
estimates, since the top has not yet been built on the block's final views. A top with a longer crossing or a weaker
driver must size the driver on its own extraction, because no repeater can
stand over the instance.

OpenROAD's global router counts an instance's blocked M7 tracks as use, so it
prices an empty gcell over the instance (3 of about 30 vertical tracks open)
like a nearly full one, and its overflow rounds send the nets nearest a side
channel round the instance: 19 of the bus's 71 inputs after eight rounds, up
to 227.9 um (run ``top_axi_routes``). Route such a bus again on its own at
the end of the global route, with the vertical layers closed beside the
crossed instance, and keep any repeater that the placement puts on it out of
the side channels (run ``top_axi_reserved``). ``tpa_dual`` stops after
detailed routing if a net of the bus leaves the reserved tracks over
``u_channel1`` or goes round it (``make -C flow/tpa_dual axi_routes``). The
wire from the ``clk`` port to the root of the ``clk`` register tree crosses
``u_channel0`` on the reserved tracks.

Clocks
======

``clk`` enters on the south edge and ``axi_clk`` on the north edge. Each must
reach the block as described in *Parana-TPA interface*, section Ports, with
``axi_clk`` divided by two from ``clk`` and its rising edges on every other
rising edge of ``clk``. The block allows at most 25 ps between the arrivals at
its ``clk`` and ``axi_clk`` pins, and its constraints add that skew to the
uncertainty of every path between the two clocks (55 ps for setup and 33 ps
for hold). You must hold that skew at every corner, because paths between the
two domains inside the block see it whole.

``tpa_dual`` drives each instance pin from a BUFx12 of its own at the port,
and balances the pins with BUFx4 delay buffers on the extracted route in its
detailed-route stage. Measured on its final database with the parasitics of
its ``signoff`` run (run ``clean_signoff``, the build of release 1.0):

.. list-table:: Skew from ``clk`` to ``axi_clk`` at the instance pins (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Instance
     - SS
     - FF
   * - ``u_channel0``
     - 11.2
     - 7.9
   * - ``u_channel1``
     - -6.9
     - -9.5

The build at ecedd8f, with the global route at eight overflow rounds, gave
11.1 and 0.6 ps at SS and 7.9 and -3.0 ps at FF (run ``top_axi_routes``).

A balance on the global route's estimate does not hold. In run
``top_clock_rework`` the pins moved by up to 40 ps between the global route and
the extraction, and ``u_channel1``'s pins ended 59.2 ps apart.

The insertion delay from each clock pin to the block's registers is in the
timing views as ``min_clock_tree_path`` and ``max_clock_tree_path``, the
earliest register early-derated and the latest late-derated, over the slew at
the clock pin. ``tpa_dual`` balances its own registers against the underated
latest insertion delay at SS that the first lines of the slow setup view
give. Its registers' mean arrival is held within 10 ps of the instance pin
arrival plus that delay, and hold is then repaired at SS and FF. The table
below gives the underated figures, as the single timing model of each corner
carried them.

.. list-table:: Underated insertion delay of the models of run ``block_closure`` (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` min
     - ``clk`` max
     - ``axi_clk`` min
     - ``axi_clk`` max
   * - SS
     - 238.4
     - 327.1
     - 301.7
     - 313.9
   * - TT
     - 181.9
     - 251.5
     - 223.7
     - 233.3
   * - FF
     - 149.2
     - 208.6
     - 177.4
     - 185.5

The spread on ``clk`` comes from the block's clock gates, the latest of which
have two buffer levels of their own below the gate. The block's ``clk``
registers spread over 84.5 ps at SS and 57.5 ps at FF on the parasitics of its
``signoff`` run (run ``block_closure``).
The pin capacitance at SS is 10.2 fF on ``clk`` and 2.6 fF on ``axi_clk``,
since neither has a port buffer.

Port budgets and drive
======================

The budgets are the external delays that the block allows at its pins. They
count from the mean clock arrival at the block's registers, not from the clock
at its pins, and every minimum delay is 0. Scan ports get half a period of
their chain's clock in ``func`` and 2.0 ns in ``scan_shift``.

.. list-table::
   :header-rows: 1
   :widths: 42 14 22 22

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``smp_valid``, ``smp_sample[27:0]``, ``smp_decision[3:0]``
     - ``clk``
     - 450 ps
     -
   * - ``coef_ready``
     - ``clk``
     - 400 ps
     -
   * - ``coef_valid``, ``coef_index[7:0]``, ``coef_value[15:0]``
     - ``clk``
     -
     - 400 ps
   * - ``s_axi_*`` inputs
     - ``axi_clk``
     - 0.9 ns
     -
   * - ``s_axi_*`` outputs, ``irq``
     - ``axi_clk``
     -
     - 0.9 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 500 ps in ``func``, 2.0 ns in shift
     - 500 ps in ``func``, 2.0 ns in shift
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``axi_clk``
     - 1.0 ns in ``func``, 2.0 ns in shift
     - 1.0 ns in ``func``, 2.0 ns in shift

The block's own sign-off drives every input from a BUFx2_ASAP7_75t_L and
loads every output with 4 fF. Every input that the logic reads drives one
BUFx4_ASAP7_75t_L placed at its pin, 80 in run ``block_closure``.
The clocks have no port buffer, and the 35 AXI inputs that the register map
leaves unread (``s_axi_awaddr[1:0]``, ``s_axi_wdata[31:2]`` and
``s_axi_wstrb[3:1]``) connect to nothing inside.

Every output is driven by one BUFx8_ASAP7_75t_L at its pin and by nothing
else. The buffer is sized for about 165 um of M7, the length of the AXI bus of
``u_channel0`` over ``u_channel1``. With it, no output of the block is over
the slew limit in run ``top_closure``. The top's own buffers on the inputs of
that bus were: ``place505``, a BUFx3 driving ``s_axi_wdata[28]`` 352 um round
``u_channel1`` to ``u_channel0``, reached 370.6 ps against 320 ps, and eight
more pins 323 to 354 ps, because the channel's extracted capacitance came out
up to 1.4 times the global route's estimate. ``tpa_dual`` now sizes those
drivers on its own extraction after routing, from BUFx2 and BUFx3 up to BUFx3
to BUFx6f, and splits a net with a BUFx12 where its largest driver is not
enough (run ``drc_and_slew``). Drive a route over or round a neighbouring
instance from a buffer sized on the extracted wire, since no repeater can
stand over the instance.

Resets
======

``rst_n`` resets the ``clk`` domain and ``axi_aresetn`` the ``axi_clk``
domain, both active low. Each enters a two-flop synchronizer inside the block
that synchronizes its assertion and its release, so you may drive both pins
asynchronously and from any source that keeps to one limit. Hold
``axi_aresetn`` low for at least four rising edges of ``axi_clk``, at the
block's pin and at that of ``tpa_dual``. A shorter pulse can end before the
synchronized reset takes effect, and a transfer after it can then be lost or
get an old response.
The effect of each pin starts and ends two or three cycles of the domain's
clock after the pin changes, and each domain can be reset alone with the
outcome that *Parana-TPA interface*, section Resets, gives.

The block's constraints bound the path from each reset pin to its first
synchronizer stage to 500 ps in ``func`` and 5 ns in ``scan_shift``, with no
hold requirement. With ``test_mode`` at 1 the synchronizers are bypassed and
the pins reach every register's reset logic directly, so the tester changes
them only between shifts.

``tpa_dual`` feeds the raw ``rst_n`` and ``axi_aresetn`` to both instances,
and resets its own flops through synchronizers of its own (``u_reset_core``
and ``u_reset_axi``).

Scan chains
===========

Every register is scanned except the synchronizer stages. The flow stitches
eight chains by placement, each within one clock domain, and ends each on a
flop that no clock gate clocks and that the built tree clocks near its
clock's mean arrival (*Parana-TPA specification*, Design for test). In ``scan_shift`` the
tester holds ``test_mode`` and ``scan_en`` at 1 and drives ``clk`` and
``axi_clk`` at 10 ns. In ``func`` both are held at 0.

.. list-table:: Chains of the block (final netlist of run ``chain_ends_sram_margin``)
   :header-rows: 1
   :widths: 24 18 18 40

   * - Chain
     - Clock
     - Flops
     - Polarity at ``scan_out``
   * - 0, 3 and 6
     - ``clk``
     - 1,046 each
     - true
   * - 1, 2 and 4
     - ``clk``
     - 1,047 each
     - inverted
   * - 5
     - ``clk``
     - 1,043
     - inverted
   * - 7
     - ``axi_clk``
     - 79
     - inverted

The stitch cuts the ``clk`` flops into seven equal runs of 1,046; the lengths
differ where the chains' ends were moved after the clock tree, and follow the
layout.

``scripts/scan_flush.sh`` shifts every chain of a netlist in simulation and
checks each length and polarity. ``tpa_dual`` brings each instance's chains
out on ports of its own and adds two chains of its own flops:

.. list-table:: Chains of ``tpa_dual``
   :header-rows: 1
   :widths: 28 30 42

   * - Top ports
     - Chains
     - Clock
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``u_channel0`` chains 0 to 7
     - chain 7 on ``axi_clk``, the rest on ``clk``
   * - ``scan_in[15:8]``, ``scan_out[15:8]``
     - ``u_channel1`` chains 0 to 7
     - chain 15 on ``axi_clk``, the rest on ``clk``
   * - ``scan_in[16]``, ``scan_out[16]``
     - the top's ``clk`` flops, 168
     - ``clk``
   * - ``scan_in[17]``, ``scan_out[17]``
     - the top's ``axi_clk`` flops, 432
     - ``axi_clk``

The lengths of chains 16 and 17 are those of run ``top_layout``.

Registers at the interfaces
===========================

The block's budgets count from its registers, whose clock arrives 216 to
321 ps after its ``clk`` pin at SS (section Clocks). A top that drives the
block straight from its ports would therefore miss hold at every input by
about that much. Register every
interface at the top, and balance those registers with the block's registers
as in section Clocks. ``tpa_dual`` puts these registers at its ports, once for
each instance:

.. list-table::
   :header-rows: 1
   :widths: 22 36 14 10 18

   * - Interface
     - Register
     - Clock
     - Bits
     - Placed
   * - Sample stream
     - Pipeline register
     - ``clk``
     - 33
     - West margin
   * - Coefficient port
     - ``tpa_register_slice``
     - ``clk``
     - 24
     - East margin
   * - AXI AW, W, B, AR, R
     - ``tpa_register_slice`` each
     - ``axi_clk``
     - 14, 36, 2, 14, 34
     - North margin
   * - Interrupt
     - Pipeline register
     - ``axi_clk``
     - 1
     - North margin

A register slice holds an output register and one skid entry, and its
``ready`` output comes from a flop. That matters most at the coefficient
port, because the block's ``coef_ready`` drives the load enables of its output
register and skid buffer directly, without a register at the pin. The AXI
registers must run on ``axi_clk`` or on the same phase of ``clk``.

Timing across both levels
=========================

The top's sign-off on the block's timing models passes paths that fail when
both levels are timed flat, because a model counts the block's internal paths
only through its arcs. ``scripts/flat_timing.sh`` reads both levels' netlists
and sign-off parasitics and times them as one design, with both SPEFs joined
at the instance pins so that every loaded net is annotated. On the databases
of the build of release 1.0 it passes setup and hold in every session (run
``clean_signoff``):

.. list-table:: Flat hold WNS (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Mode
     - SS
     - FF
   * - ``func``
     - +24.6
     - +10.4
   * - ``scan_shift``
     - +24.6
     - +10.4

The block repairs hold between ``clk`` and ``axi_clk`` against 66 ps and
48 ps, which covers the derates on your two unshared clock trees and the
25 ps pin allowance (*Parana-TPA specification*, section Clocks). Run flat timing on your own top before you sign it off.

In the build of release 1.0 the single timing model of each corner read more
slack than flat timing at the instances' edges: up to 25 ps of hold at SS and
13.4 ps at FF, and a median of 25.6 ps of setup at the block's inputs at SS
(run ``clean_signoff``). ``scripts/view_arcs.sh`` now judges the views. It
times the top in mode ``func`` at SS and FF flat and on each view, compares
setup on the setup views and hold on the hold views with flat timing net by
net at the instances' edges, and fails when any net reads more than 1 ps more
slack on the views, or is timed flat and not on the views.
``scripts/view_arcs.sh --single DIR`` runs the same comparison on one model a
corner, as the views were before the split.

The comparison reads the slack of the worst path through each net, as a
path report gives it with its clock reconvergence credit. In the release 1.1
build (run ``release_1_1``) it failed at SS: the hold views of that build,
which gave each data input its whole net's capacitance, read up to 1.24 ps
more hold slack than flat timing on 15 inputs of ``u_channel1``, on the
paths that the top's drivers of those inputs start inside the top; read from
the pins' slack properties, as the comparison then did. On paths it is up to
1.2 ps on two of them, ``coef_ready`` and ``s_axi_araddr[8]``. With the
least pin capacitance on the hold view, written from the same build, the
comparison passes at both corners: on hold the views read at most 0.0 ps
more than flat, and on setup at most 0.3 ps at SS and 0.1 ps at FF. With the
views of release 1.1 itself, keep 1.2 ps of hold margin on the paths through
your drivers of the block's inputs, or sign off with flat timing.
