Block route to convergence
==========================

The block was rebuilt from synthesis on the RTL of ab0a8da with the flow of
c435dda. Four changes set this run apart from
`block_single_route`_: the gates whose pins the router could not reach are
barred from synthesis, every output has a port buffer, the clock tree's
register groups are balanced both ways, and both routing stages run the
router to the end.

Where the violations lay
------------------------

scripts/route_violations.tcl sorts the router's report by type, by the class
of the nets named in it, by the cell masters under each marker and by 10 um
region. On the route of `block_single_route`_ after two passes (3,396
violations) it gave::

   route_violations: by cell master under the marker (a marker over several masters counts for each)
      1168  AO221x1_ASAP7_75t_L              of   1945 placed,  60.1 per 100
       465  SDFHx1_ASAP7_75t_L               of   7318 placed,   6.4 per 100
       274  AO32x1_ASAP7_75t_L               of   1689 placed,  16.2 per 100
       ...
        53  OA33x2_ASAP7_75t_L               of    153 placed,  34.6 per 100
        43  ICGx1_ASAP7_75t_L                of    160 placed,  26.9 per 100
        25  AO222x2_ASAP7_75t_L              of    104 placed,  24.0 per 100
        13  OA222x2_ASAP7_75t_L              of     59 placed,  22.0 per 100

Most markers were M2 end-of-line keep-outs (1,407), and a third of all
markers lay over AO221x1, at 60 for every 100 placed. Its five input pins are
M1 bars 94 nm tall at a 54 nm pitch, all within three M2 tracks, and AO221x2
has the same pins. AO32, OA33, AO222 and OA222 hold four to six pins the same
way. No net class stood out: the clock, tie, port and SRAM nets carried fewer
than 100 markers together, and the supply stacks about 300, most of them M4
spacings to the stacks' pads. The densest 10 um squares held 50 to 104
markers each, over the error unit at (130 to 170, 90 to 120) um, where these
gates are common.

The close-up shows the router's markers (white crosses) in the densest area,
(128, 106) to (146, 120) um, after the second pass of that route:

.. image:: block_closeup_before.png

Fixes
-----

- AO221, AO222, OA222, OA33 and AO32 are barred from synthesis
  (flow/dont_use.mk) and from repair. The netlist grew from 101,595 to 103,671
  cells at the floorplan and from 11,596 to 11,752 um2 before scan, 53.2% of
  the frozen core, and its slack at the floorplan moved from -161.1 to
  -156.6 ps.
- Every output gets a BUFx8 port buffer at the repair stage, 75 of them, two of
  them by insert_buffer where a tie cell drives the port and buffer_ports
  leaves it alone. Slew is repaired with a margin of 10% before routing and 5%
  on the extracted route.
- The clock tree's register groups are balanced both ways (see below).
- The router runs to the end in both routing stages, with a report after
  every pass.

Clock tree
----------

The tree builder balances the clock gates against the free registers only
coarsely. On the last build the gated register groups arrived 304 to 416 ps
against 366 ps for the free registers, and the old balance added delay only
ahead of the early gates, which left 103.3 ps of skew. The new balance in
flow/scripts/cts.tcl treats each clock gate's registers and each free leaf
net's registers as a group. Each pass puts a BUFx2 ahead of every early
group's driver and then moves a late group's driver up the tree, to the
highest net whose arrival is no more than the lateness earlier and whose
driver stands within 40 um. Only a driver that shares its net moves, so that
no buffer is left without a load.

Two attempts failed before it ran. Deleting the buffers that a move left
without a load, and a buffer put in on a net whose pins had moved earlier in
the same pass, both stopped the parasitics estimate (EST-0104). The stage
now inserts first and moves after, and deletes nothing::

   tpa: pass 1, target 365.8 ps, 338 groups 328.8 to 428.3 ps, registers 327.3 to 429.7 ps
   tpa: pass 1, 47 groups moved
   tpa: pass 2, target 365.8 ps, 338 groups 348.6 to 428.3 ps, registers 347.1 to 429.7 ps
   tpa: pass 3, target 365.8 ps, 338 groups 357.9 to 428.3 ps, registers 356.9 to 429.7 ps
   tpa: pass 4, target 365.8 ps, 338 groups 358.6 to 428.3 ps, registers 358.3 to 429.7 ps
   tpa: 4 group drivers moved up the tree, 54 delay buffers ahead of groups
   clock_report: slow clk registers 7325 pins, insertion min 353.2 mean 369.7 max 427.7 ps, skew 74.5 ps

The early groups now sit within half a step of the target, but the late end
stays at 428 ps. Only four late groups could move: the latest are clock gates
whose own subtree has two buffer levels below the gate, and the net whose
arrival would suit them lies more than 40 um away or one level too far up.
The skew of about 50 ps that was aimed for is not reached.

Route and ECO
-------------

The detailed router ran to the end on twelve threads: seven passes in
52.5 minutes, peak 33.1 GB::

   pass        0       1      2     3    4    5    6
   violations  22,369  2,029  1,030  33   3    3    0

After the second pass the count was 2,029 against 3,396 on the last build,
and M2 end-of-line keep-outs 450 against 1,407. The densest area of the last
build, drawn again after the last pass:

.. image:: block_closeup_after.png

The ECO stage extracted the converged route (setup +5.4 ps, hold -1.1 ps at
SS and -5.8 ps at FF), repaired it and routed it again to the end. Its router
again passed over the whole block, but from a clean route it took six passes
and 28 minutes::

   tpa: eco starts from 0 routing violations and 2 failing checks
   [INFO RSZ-0046] Found 372 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 456 hold buffers.
   tpa: eco changed 458 cells on 950 nets
   pass        0      1      2      3   4   5   6
   violations  1,517  1,067  1,053  4   4   2   0
   tpa: eco violations 0

The hold repair counts 66 ps from ``clk`` to ``axi_clk`` and 48 ps back,
which the specification derives from the top's part (see the specification,
section Clocks), so it inserted more buffers than the SDC's 33 ps needs.
The converged route before the ECO is kept as 8_detail_route.odb, so that an
ECO change restarts from it.

Sign-off
--------

Finishing, the GDS and the views took 9 minutes. ``signoff run
signoff/tpa.toml --record`` (five cores, 24 minutes) passed every check that
the route had failed::

   FAIL  routing      6 of 7 items passed, 1169 s
           fail pending/*: nothing fails under the pending row tpa:routing:*: remove the row
   FAIL  drc          3 of 4 items passed, 1297 s
           fail pending/rule/*: nothing fails under the pending row tpa:drc:rule/*: remove the row
           note: 26472 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  lvs          7 of 8 items passed, 476 s
           fail pending/shorts: nothing fails under the pending row tpa:lvs:shorts: remove the row
   FAIL  electrical   13 of 15 items passed, 550 s
           fail pending/slew/*: nothing fails under the pending row tpa:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row tpa:electrical:port_buffers: remove the row
   OPEN  mutants      1 of 2 items passed, 1409 s
   SIGNOFF FAIL tpa (not signed off): 23 passed; failed: routing, drc, lvs, electrical; open: mutants; ...

The five pending rows were removed and the run repeated on the same
databases (five cores, 28 minutes)::

   PASS  routing      6 of 6 items passed, 1109 s
   PASS  drc          3 of 3 items passed, 1310 s
   PASS  lvs          7 of 7 items passed, 323 s
   PASS  electrical   13 of 13 items passed, 480 s
   OPEN  mutants      1 of 2 items passed, 1413 s
   SIGNOFF OPEN tpa (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - `block_single_route`_
     - This run
   * - Router violations, after two passes
     - 3,396
     - 2,029
   * - Router violations, end of the route stage
     - 3,396 (stopped)
     - 0 (seven passes)
   * - Router violations, end of the ECO stage
     - 4,000 (stopped)
     - 0 (seven passes)
   * - signoff routing, DRC, LVS
     - 2,933 violations, 162 markers, 184 shorts
     - clean
   * - Slew misses, outputs without a port buffer
     - 2, 2
     - 0, 0
   * - Setup at SS, hold (signoff)
     - +9.7 ps, +9.6 ps
     - +5.4 ps, +11.7 ps (FF)
   * - ``clk`` register skew, SS and FF, signoff's parasitics
     - 103.4 ps, 55.6 ps
     - 84.5 ps, 57.5 ps
   * - Cells, utilization
     - 107,369, 56.7%
     - 109,745, 57.8%
   * - Die area (goal 29,821 um2 at most)
     - 29,821
     - 29,820.6
   * - IR drop, VDD and VSS
     - 0.77%, 0.66%
     - 0.77% (signoff's worst rail)
   * - SLVT share
     - 1.37%
     - 1.47%

Scan flush passes on the final netlist (scripts/scan_flush.sh, 8 chains).
The clock report on signoff's parasitics::

   clock_report: slow clk registers 7325 pins, insertion min 317.7 mean 347.6 max 402.2 ps, skew 84.5 ps
   clock_report: fast clk registers 7325 pins, insertion min 185.9 mean 201.2 max 243.4 ps, skew 57.5 ps

What this run leaves open
-------------------------

- The mutants check stays open at 25 of 30 (pending row ``tool:``, see
  `mutants`_).
- The register skew is 84.5 ps at SS, not the 50 ps that was aimed for. The
  latest groups are clock gates with two buffer levels of their own below the
  gate, which the balance could not pull up within 40 um.
- The ECO's router still passes over the whole block, 28 minutes here.

.. _block_single_route: block_single_route.rst
.. _mutants: mutants.rst
