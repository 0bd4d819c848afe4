Release 1.1 build
=================

Release 1.1 is built by one ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone with an empty build folder and the locked limits beside it
(``signoff lock``: ``LOCK PASS``, 0 of 2 locked files missing or changed),
followed by ``signoff run --release`` at both levels and ``make handoff``.
This record holds the part of that build that has run.

How it was run
--------------

The clone was made at 65007e6, and ``make signoff SIGNOFF_FLAGS=--record``
started at 02:10 UTC on this machine's fifteen cores. Beside the block's
detailed route, from 04:45 to 05:35 UTC, ran single-thread sessions of the
view scripts on a development database and one ``.ci/run`` at ``nice -n 15``.
The machine ran every stage 1.3 to 2.6 times slower than the machine of
release 1.0 (table below), so the whole run takes about eleven hours here.
The run was stopped during the block's ECO stage, with the block's stages up
to ``8_detail_route.odb`` complete and stamped.

7cf5098 came after 65007e6 and changes only the scripts of the Liberty views
(``flow/scripts/clock_pin_load.tcl``, ``write_liberty.tcl``,
``derate_liberty.py``, ``flow/views.mk``) and documents. No stage of the
block's layout reads those files, so the stamps of the block's stages stay
current when the clone is brought up to the release commit, and the run goes
on from the ECO stage. The release's figures are to come from that commit.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage of the block
     - Seconds, this build
     - Seconds, release 1.0 (`clean_signoff`_)
   * - synthesis (ORFS)
     - 457
     - about 250
   * - floorplan
     - 25
     - 15
   * - placement
     - 1,407
     - 1,077
   * - repair
     - 274
     - 166
   * - detailed placement
     - 38
     - 23
   * - clock tree
     - 1,160
     - 646
   * - global route
     - 1,585
     - 855
   * - detailed route (12 threads, 7 passes to 0)
     - 9,407
     - 3,597
   * - ECO
     - stopped after 5,800, in the third pass of its route
     - 3,320

Figures against release 1.0
---------------------------

Every line of the block's ``figures.txt`` from the floorplan to the global
route, 82 figures with the runtimes left out, is equal to that of the
development build of 3d3969b, whose block stages have the same inputs, and
the router and the route's timing came out as in `block_closure`_, the route
of release 1.0::

   pass        0       1      2      3   4   5   6
   violations  22,369  2,029  1,030  33  3   3   0

   detail_route setup_slow_wns_ps 5.4
   detail_route hold_slow_wns_ps -1.1
   detail_route hold_fast_wns_ps -5.8

The ECO stage started from the same state and made the same repair as in
`block_closure`_::

   tpa: eco starts from 0 routing violations and 2 failing checks
   [INFO RSZ-0046] Found 372 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 456 hold buffers.
   tpa: eco changed 458 cells on 950 nets

Its route then counted 1,517 and 1,067 violations after its first two passes,
as in `block_closure`_, and was stopped in its third pass at 07:47 UTC, after
5,800 s of the stage. The ECO stage is therefore run again in full when the
build goes on.

Some of the figures at the stages before the route::

   floorplan die_um 200.448x148.770
   floorplan cells 103671
   repair tie_cells 857
   cts cells 108806
   cts setup_slow_wns_ps -7.8
   global_route congested_gcells 0
   global_route setup_slow_wns_ps -19.3
   global_route cells 109287

Not yet run
-----------

The block's ECO, finish and views, the top's layout, ``signoff`` at both
levels with ``--record``, the own checks (among them flat timing, the scan
flush and the view comparison), ``signoff run --release`` at both levels and
``make handoff``. Until they have run, runs/signoff.csv holds release 1.0's
figures, and the top's record check fails against a top built since ecedd8f.

.. _clean_signoff: clean_signoff.rst
.. _block_closure: block_closure.rst
