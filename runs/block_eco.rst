Block ECO and second detailed route
===================================

The repair of the routed block from ``block_route.rst`` (RTL ab0a8da, flow of
commit 164f62a), and a second detailed route of the repaired block. The first
sign-off run had failed electrical on two counts that the routed database
could take without a new placement, and routing on a route stopped after two
iterations.

Causes
------

The worst of the 849 pins over the slew limit sit on a tie net, and the
count fits tie nets too: twenty tie cells drove all 905 constant inputs of the
block, because synthesis leaves one tie cell for each constant of a module.
The pins were not matched one by one. One tie cell drove 702 gate inputs
across the error unit::

   u_error_unit/_05262_ driver u_error_unit/_10883_ TIELOx1_ASAP7_75t_L L
   u_error_unit/_05262_ iterms 703 sigtype SIGNAL dont_touch 0

The floorplan stage never ran ``repair_tie_fanout``. Eleven inputs (the two
resets, ``coef_ready``, four AXI valid and strobe bits, ``scan_en``,
``test_mode`` and two scan inputs) met logic with no buffer, because the flow
has no ``buffer_ports``.

The 21,252 M2 minimum-area misses that signoff counted came from the ECO
stage itself. ``extract_parasitics`` drops the router's patches from the
database in memory, and the stage extracted the route before it wrote
``9_eco.odb``. Signoff's routing check notes that no wire of that database
has a patch.

Repair
------

The ECO stage (``flow/scripts/eco.tcl``) now extracts the routed database in a
session of its own (``flow/scripts/extract.tcl``), locks every placed cell,
and then:

* gives each constant input its own tie cell (``repair_tie_fanout``, 20 tie
  cells became 905);
* puts a BUFx4 at each of the 11 inputs;
* repairs slew, setup with 5 ps of margin, and hold with 12 ps of margin and
  ``scan_en`` free (1 slew buffer, 4 resized cells, 326 hold buffers);
* frees the resized cells, legalizes, and routes the changed nets globally.

It changed 1,247 cells on 1,615 nets. A fault of the first version stopped
it. A locked cell that the repair sized up overlapped its neighbour,
and the legalizer could move neither (``DPL-0033``). The resized cells are now
freed before legalization.

The detailed router started over
--------------------------------

The repaired nets were meant to be routed incrementally on the existing
route. In a new session, however, ``detailed_route`` assigned tracks to every
net and ran its first pass at the same pace as the first route::

   [INFO DRT-0184] Done with 459466 vertical wires in 8 frboxes and 313674 horizontal wires in 6 frboxes.
       Completing 10% with 0 violations.
       elapsed time = 00:03:23, memory = 15717.52 (MB).

Inside the repair session, with both corners' parasitics loaded, the router
held 31 GB at 30% of its first pass, against 22 GB in the first route. The
route therefore runs in a stage of its own (``eco_route``) from the repaired
database, ``9_eco_placed.odb``. That database was written by the ECO script of
commit e180731, whose repair commands are those of the committed stage, and
its stamp was renewed by hand after the split.

Second detailed route
---------------------

``make -C flow eco_route`` was started on twelve threads beside the top's
detailed route on eight. It was stopped by hand 26 minutes in, at 60% of the
first pass, to give the machine to the top's route and sign-off run::

       Completing 60% with 3537 violations.
       elapsed time = 00:26:27, memory = 31567.48 (MB).

Even in its own session the router held 31.6 GB at that point, against 25.2
GB at 60% in the first route, so the repair's tie cells and buffers did not
lower its memory. The first route needed about 40 and 50 minutes for its first
two passes alone on an idle machine, so the block needs a run of several
hours before its repaired route, its views and a new sign-off run exist.

Once the top's sign-off run had ended, ``flow/scripts/eco_route.tcl`` was
run again alone on twelve threads (directly, since the stamps of the earlier
stages had changed) to measure its first pass, and stopped by hand at the
start of the second::

   [INFO DRT-0199]   Number of violations = 5857.
   Short                0    323     11    223      1    105      7     28      0      2
   eolKeepOut           0   1788      0    202      0    302      0     12      0      0
   [INFO DRT-0267] cpu time = 08:23:29, elapsed time = 00:48:35, memory = 31487.16 (MB), peak = 34805.09 (MB)

The first pass left 5,857 violations, against 28,358 after the first pass of
the first route, at about the same time and memory. The cause of the drop was
not studied. The repaired block no longer has the 702-input tie net.

Overflow count
--------------

The global-route and detailed-placement stages counted overflow by an older
report format and so always found none. The block's global route had none
(the router's own table reads ``0 / 0 / 0`` on every layer), but the check
could not have failed. Both stages now count the report's entries, the form
that the top's global route was seen to count 35 times. The fix changes both
stages' inputs, so the next ``make`` reruns the block from detailed
placement.

Not done
--------

* The repaired block is not routed, so ``9_eco.odb``, the final database, the
  GDS and the views still come from ``block_route.rst``, and the sign-off
  misses listed there stand, the slew and port-buffer misses among them.
* The repair's timing was not reported on its own. The figures above the
  repair are the extracted route of ``block_route.rst``: setup -2.1 ps at SS,
  hold +6.3 ps at SS and -2.7 ps at FF.
* The cause of the router's many M2 end-of-line violations in the first
  passes, and of its memory, was not studied.
