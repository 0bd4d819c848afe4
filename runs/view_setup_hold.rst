Setup and hold views of the block
=================================

The top times the block on its Liberty views, so a view must never read more
slack than flat timing for the check that it serves. In `clean_signoff`_ the
single view of each corner was optimistic at the instances' edges: on hold by
up to 25.0 ps at SS and 13.4 ps at FF, and on setup at the block's inputs by
a median of 25.6 ps at SS. `view_derates`_ then derated the check margins, but
the comparison after it was not read.

Cause
-----

Three things in ``write_timing_model``'s model make it optimistic:

- It keeps one arc from a clock to each output edge, the latest path and
  without derates. Hold at the block's outputs reads that path, where flat
  timing reads the earliest one.
- It times every pin at an ideal slew. A top brings tens of picoseconds, and
  each figure moves with it. On the clock tree database of the build below
  (SS, estimated parasitics), 35 ps more slew at a data pin (5 to 40 ps) adds
  a median of 10.6 ps of setup margin and takes 9.6 ps of hold margin, and the
  same at a clock pin takes 7.0 ps of setup margin and adds 7.6 ps of hold
  margin. The old views were timed at none of the slews that a top brings.
- It counts the resets' margins from the clock, as for any input. The top
  bounds each reset up to the block's first synchronizer stage without the
  clock's latency, so on the views that bound read the whole insertion delay
  as slack (353.5 ps at ``u_channel1/axi_aresetn`` in `clean_signoff`_).

``scripts/view_arcs.sh`` printed the differences but gave no verdict, so none
of this stopped a build.

Fix
---

- Each corner now has a setup view and a hold view (``tpa_slow_setup.lib``,
  ``tpa_slow_hold.lib`` and so on), written in one session with that corner
  alone. ``flow/scripts/write_liberty.tcl`` times the model's arcs again,
  once underated at an ideal slew, where every figure must equal the model's
  within 0.05 ps, and once with the block's derates at every pin slew of the
  tables: 5 to 320 ps at the data pins and 5 to 160 ps at the clock pins, on
  the kit's own table points. ``flow/scripts/derate_liberty.py`` writes both
  views from those figures. Check margins become tables over the data and the
  clock pin slew, clock-to-output arcs tables over the clock pin slew and the
  load (latest path late-derated in the setup view, earliest path
  early-derated in the hold view), and the insertion delay a table over the
  clock pin slew (earliest register early-derated, latest late-derated).
- The resets' setup margin is their delay to the first synchronizer stage
  with its setup time, which is what a bound without the clock's latency
  needs.
- The top's flow reads both views of each corner (``read_liberty -corner X
  -max`` the setup view, ``-min`` the hold view), which OpenROAD was seen to
  honour on a small test: late paths took the ``-max`` library's arcs and
  margins and early paths the ``-min`` library's, with one corner and with
  two. ``signoff/tpa_dual.toml`` reads the setup view at SS and TT and the
  hold view at FF. The top balances its registers against the underated
  latest insertion delay, which each view gives in its first lines, so the
  balance target is the one the single views carried.
- ``scripts/view_arcs.sh`` compares setup with the setup views and hold with
  the hold views at SS and FF, and fails when any net reads over 1 ps more
  slack on the views than flat, or is timed flat but not on the views.
  ``--single DIR`` runs it on one view per corner for both checks, as the
  views were before. The sessions on the views now take the flat session's
  port budgets, so that a port's paths count from the same register on both
  sides. Before, the session on the views resolved the budgets itself, where
  the instances' clock pins can count among the registers whose mean sets the
  reference.
- The hand-off's ``tpa_func.sdc`` and ``tpa_scan_shift.sdc`` (and the top's)
  are written from the final database with every port budget resolved, and
  read alone on the netlist to the same slacks.

Runs
----

The development build of 3d3969b, whose block had reached global routing, gave
the database: ``7_global_route.odb`` with parasitics that OpenROAD estimated
from the global routes (``estimate_parasitics -global_routing -spef_file``),
since the routed and extracted database and the routed top were not ready in
time. On it, ``flow/scripts/write_liberty.tcl`` wrote the new views at SS and
FF, and the committed versions of the two scripts wrote the old single views,
each in a session of its own, 7 to 9 minutes each on one thread::

   derate_liberty: setup margins at the smallest slews less the model's: 156, min +17.3 ps, median +21.2 ps, max +316.4 ps at axi_aresetn axi_clk setup_rising fall_constraint
   derate_liberty: hold margins at the smallest slews less the model's: 156, min +15.6 ps, median +21.0 ps, max +25.2 ps at smp_sample[9] clk hold_rising fall_constraint
   derate_liberty: setup arcs at the smallest slews less the model's: 146, min +21.9 ps, median +24.5 ps, max +31.7 ps at scan_out[7] axi_clk rising_edge cell_fall
   derate_liberty: hold arcs at the smallest slews less the model's: 146, min -44.3 ps, median -35.5 ps, max -32.3 ps at irq axi_clk rising_edge cell_fall

Every underated figure reproduced the model within 0.05 ps, at both corners.
The same checks passed on the clock tree database, with parasitics estimated
from the placement.

Without a routed top, the views were judged on a wrapper: one instance of the
block with a flip-flop of the top behind every input and after every output,
on the clock of the pin's arcs, each input driven by a BUFx4 and each clock
pin by a BUFx12 of its own, in ``sta`` at SS and FF with clocks, uncertainties, derates and reset bounds
as in ``tpa_dual``'s constraints. The flat side read the
block's netlist and its parasitics with every port net joined to the top pin
at the instance's edge, the view side the views. The wrapper, its parasitics
and its session are scripts outside the repository, and their output went
through ``scripts/compare_view_arcs.py`` as ``scripts/view_arcs.sh`` gives it.
Views minus flat, in ps (a positive figure is optimistic):

.. list-table::
   :header-rows: 1

   * - Corner, check, side
     - Release 1.0 top, single models (`clean_signoff`_), median / worst
     - Wrapper, single models, median / worst / nets over 1 ps
     - Wrapper, setup and hold views, median / worst / nets over 1 ps
   * - SS setup, inputs
     - +25.6 / +353.5
     - +0.6 / +300.9 / 35 of 77
     - +0.7 / +3.5 / 38 of 77
   * - SS setup, outputs
     - +6.8 / +8.6
     - +3.9 / +3.9 / 71 of 71
     - -25.6 / -23.7 / 0 of 71
   * - SS hold, inputs
     - +1.1 / +25.1
     - +0.2 / +0.9 / 0 of 75
     - -2.9 / -0.3 / 0 of 75
   * - SS hold, outputs
     - +8.6 / +25.0
     - +10.3 / +19.8 / 71 of 71
     - -20.2 / -15.4 / 0 of 71
   * - FF setup, inputs
     - +15.7 / +225.5
     - +1.8 / +177.6 / 40 of 77
     - +0.4 / +2.3 / 38 of 77
   * - FF setup, outputs
     - +2.9 / +4.5
     - +1.9 / +1.9 / 41 of 71
     - -15.1 / -13.4 / 0 of 71
   * - FF hold, inputs
     - +0.4 / +13.4
     - -1.4 / +0.4 / 0 of 75
     - -2.0 / -0.2 / 0 of 75
   * - FF hold, outputs
     - +4.4 / +11.5
     - +4.9 / +11.5 / 71 of 71
     - -11.8 / -9.0 / 0 of 71

The comparison failed on the single models, as it must, with 177 nets at SS
and 152 at FF over 1 ps::

   view_arcs: SS hold output: 71 nets, views minus flat median +10.3 ps, min +8.2, worst +19.8 ps at u_block/coef_valid (views 394.4, flat 374.6), 71 over 1 ps
   view_arcs: FAIL SS: 177 nets where the views are optimistic by over 1 ps

It also failed on the new views, at the block's inputs on setup::

   view_arcs: SS setup input: 77 nets, views minus flat median +0.7 ps, min -41.3, worst +3.5 ps at u_block/scan_in[5] (views 1021.6, flat 1018.1), 38 over 1 ps
   view_arcs: FAIL SS: 38 nets where the views are optimistic by over 1 ps

The path at ``scan_in[5]`` shows why. Its capture clock reaches the instance
pin 2.9 ps later on the views (1026.02 ps) than flat (1023.10 ps): on the views
the top's BUFx12 drives the ``clk`` pin's 15.22 fF as one lumped load, flat it
drives the block's clock wire as a distributed one. The margin itself differs
by 0.6 ps. Every ``clk`` input shares that clock, which is why 38 nets are
over. The outputs are pessimistic by about the top's own 5% derate, which
counts on top of the views' derate.

A session on the wrapper that read both views at once, the setup view with
``-max`` and the hold view with ``-min`` as the top's flow does, gave every
net's setup slack exactly as the session on the setup view alone and every hold
slack as the session on the hold view alone (190 nets at SS).

The hand-off constraints of both modes, written on the same database at SS
and read alone on its netlist, gave the same slacks::

   handoff_sdc: tpa func clk budgets count from u_error_unit/u_square_early/low_q[12]$_DFF_P_/CLK at 355.8 ps, the registers' mean 355.8 ps
   handoff_sdc: tpa func axi_clk budgets count from u_reset_axi/second_stage_n$_DFF_P_/CLK at 358.0 ps, the registers' mean 358.0 ps
   handoff_sdc: views/tpa_func.sdc read alone, 48 slacks within 0.0000 ps of the database session's
   handoff_sdc: views/tpa_scan_shift.sdc read alone, 54 slacks within 0.0000 ps of the database session's

At FF the registers chosen at SS stand 1.2 ps (``clk``) and 0.2 ps
(``axi_clk``) before the mean of their registers, so the budgets of the
hand-off constraints differ from those that the committed constraints give at
FF by that much.

The checks were seen to fail on bad input: ``flow/scripts/derate_liberty.py``
on insertion delays that did not subtract the falling edge's time (the
underated figure differed from the model's by the half period), on reset
margins timed against the other clock (figures that matched no arc), on an
unparsed line, on missing figures and table points, on an underated margin
moved by 0.2 ps (``underated figure 63.99810 ps differs from the model's
63.79802 ps``) and on a model arc of a type it does not time;
``flow/scripts/check_handoff_sdc.tcl`` on a missing SPEF, on a constraint file
that sources another, and on one whose ``scan_out`` budgets were moved by
10 ps (``FAIL setup endpoint scan_out[7] 7785.1831: 7795.1831 ps on the
netlist, 7785.1831 ps on the database``); ``scripts/compare_view_arcs.py`` on
a net optimistic by 1.5 ps, on nets on one side only and on a net untimed on
the views.

Clock pin load
--------------

The last optimism of the first views came from the clock pins. On a view the
top's driver sees the pin's net as one capacitance, so its output rises more
slowly than at the near end of the block's clock wire, which flat timing reads
behind the pin. ``clk``'s net on this database runs from the pin to two
BUFx12 inputs with 12.9 fF of wire (``report_net clk``)::

   Wire capacitance: 12.892-12.892
   Total capacitance: 14.609-15.215

A BUFx12 at the pin with 20 ps at its input gave, at SS with the block's
derates, the earliest ``clk`` register at 260.4 ps through the routed wire.
Into the lumped 15.2 fF the same driver gave 8.4 ps at the pin with a 24.6 ps
slew, and the setup view's earliest insertion at that slew is 255.4 ps, so
263.8 ps, 3.4 ps after flat timing. That is the 2.9 to 3.5 ps seen on the
wrapper.

``flow/scripts/clock_pin_load.tcl`` now times that lag in a session of its own
at each corner, for a BUFx4, BUFx8, BUFx12 and BUFx16f at each clock pin with
10, 20, 40 and 80 ps at the driver's input. It times the registers through the
routed wire, then reads a SPEF that lumps each clock net into the model's pin
capacitance and times the driver into it. ``flow/scripts/derate_liberty.py``
adds each driver's pin arrival to the views' own insertion table at the pin
slew, takes the largest lag of each clock over drivers, slews and the earliest
and latest register, and adds it to that clock's setup margins in the setup
view and takes it from that clock's clock-to-output arcs in the hold view, the
two checks for which a later clock at the pin is optimistic. On the
global-route database::

   derate_liberty: clock pin load of axi_clk: views +1.00 ps behind flat timing at worst (BUFx4_ASAP7_75t_L at 20 ps, min), added to its setup margins and taken from its hold arcs
   derate_liberty: clock pin load of clk: views +4.23 ps behind flat timing at worst (BUFx4_ASAP7_75t_L at 10 ps, min), added to its setup margins and taken from its hold arcs

and at FF 3.65 ps at ``clk`` and 0.59 ps at ``axi_clk``. The views so written
were set against the same flat figures of the wrapper, at SS and FF, and no
net is now optimistic by over 1 ps::

   view_arcs: SS setup input: 77 nets, views minus flat median -1.4 ps, min -42.3, worst -0.3 ps at u_block/scan_in[7] (views 2008.6, flat 2009.0), 0 over 1 ps
   view_arcs: SS hold output: 71 nets, views minus flat median -21.4 ps, min -28.5, worst -19.4 ps at u_block/coef_value[8] (views 311.4, flat 330.8), 0 over 1 ps
   view_arcs: SS no net optimistic by over 1 ps
   view_arcs: FF setup input: 77 nets, views minus flat median -1.7 ps, min -24.2, worst -0.2 ps at u_block/scan_in[7] (views 1981.6, flat 1981.9), 0 over 1 ps
   view_arcs: FF no net optimistic by over 1 ps

.. list-table:: Wrapper, setup at the block's inputs, views minus flat (ps)
   :header-rows: 1

   * - Corner
     - Views without the lag, median / worst / nets over 1 ps
     - Views with the lag, median / worst / nets over 1 ps
   * - SS
     - +0.7 / +3.5 / 38 of 77
     - -1.4 / -0.3 / 0 of 77
   * - FF
     - +0.4 / +2.3 / 38 of 77
     - -1.7 / -0.2 / 0 of 77

The other six rows of the table above are unchanged but for the hold outputs,
now 0.6 to 4.2 ps more pessimistic. ``flow/scripts/derate_liberty.py`` was
seen to fail, and write neither view, on clock pin figures with a lumped line
missing (``the flat and the lumped figures do not pair up``), with a short
line, without ``axi_clk`` and with no file.

What was not done
-----------------

- The comparison on the routed and extracted block and a routed
  ``tpa_dual`` (``scripts/view_arcs.sh``, and ``--single`` on the old views)
  was not run: the build had not reached it. The figures above rest on
  parasitics estimated from the global routes and on a wrapper in place of the
  top, so they are estimates of the routed comparison.
- The lag of the clock pins is timed for the four buffers above, each right
  at the pin. A top wire between driver and pin, or another driver, was not
  timed.
- The clock pin figures cover the rising edge, the edge of every check and
  clock-to-output arc in the views.
- The typical views were written on the global-route database too, with
  every figure reproducing the model, but were not compared with anything.
- The top's flow was not rerun on the new views. Its balance target is the
  underated insertion delay, unchanged, but its hold repair now reads the hold
  views, which are more pessimistic at the block's outputs.
- ``signoff`` was not run on the new views.

.. _clean_signoff: clean_signoff.rst
.. _view_derates: view_derates.rst
