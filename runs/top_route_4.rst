.. ======================================================================
.. top_route_4.rst  Top to GDS and its first whole sign-off run
.. ======================================================================

=====================================================================
Run top_route_4: top to GDS with a timing ECO at global route
=====================================================================

``sdf_top`` was taken from the clocked database of run top_route_3 (same
placement and tree) through global routing, a timing ECO on the global
routes, detailed routing, the final report and the GDS, against the views
of run part_route_2. The sign-off command then ran every check on it in
both modes. It was built from commit 8e1fd85 on 12 threads. The routed
ECO of commit 3b9fde2 ran on its routed database but did not finish, so
the final database is the filled detailed route without it (copied to
``5_route.odb`` by hand for this run). The picture is
``runs/top_final.png``.

Cause
=====

Run top_route_3's timing ECO on the routed database stopped with RSZ-0074.
The same repair on the global routes had worked in a probe, so it became
a stage of its own. Run in the global route stage's hook instead, the
repair read setup -630.5 ps after its reroute: with the stage's cell
padding set, the legalizer moved cells up to 34.6 um (3,740 um in all)
and hold buffers ended on long wires (one ``BUFx2`` of 368 ps).

Fixes
=====

- ``flow/sdf_top/route_eco.tcl`` serves two stages. ``ECO_STAGE=global``
  reads the flow's global route (kept as ``5_1_0_grt.odb``) in a session of
  its own, repairs from the router's parasitics (setup with a 20 ps
  margin, hold with 5 ps, a last setup pass that keeps the hold buffers),
  legalizes, reroutes the changed nets incrementally and writes
  ``5_1_grt.odb``. ``ECO_STAGE=detailed`` does the same on the filled
  database from extracted parasitics and then routes in detail.
- On the routed database setup is repaired by sizing and pin swaps only,
  since the resizer's buffering builds trees from global routes read back
  from guides (RSZ-0074).
- The carry nets of the ``FAx1`` and ``HAxp5`` adders are dont_touch during
  repair. Hold repair took a half adder's ``CON`` output for a load of its
  own ``SN`` pin and stopped (ODB-1200) in a probe with other margins.

Results
=======

The figures at each stage are below (flow's estimate until the final
database, sign-off command after it).

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Global route                           0 overflow, 14.7 minutes; usage
                                       M2 to M7 28.5 / 14.5 / 26.2 /
                                       6.8 / 25.6 / 4.9%
Global-route ECO                       setup -158.7 to -15.9 ps (TNS
                                       -13.98 to -0.15 ns), hold -56.5
                                       to -5.6 ps; 2,788 nets rerouted
Detailed route, 16 iterations          79 violations, 103 minutes
Extracted, before the routed ECO       setup -94.0 ps (TNS -21.86 ns),
                                       hold -28.8 ps (fast)
Routed ECO, before its detailed        setup -26.5 ps (136 cells
route (not in the final database)      resized), hold +5.0 ps (160
                                       buffers); 2,500 nets to route
``clk`` registers, final, slow         494.8 / 558.0 / 644.2 ps, skew
(min / mean / max)                     149.4 ps, 931 buffers, 16 levels
``clk`` registers, final, fast         304.9 / 342.8 / 418.8 ps, skew
                                       113.9 ps
=====================================  ==============================

The detailed route left its violations at three spots, each at the west
edge of a record region where a pair of M7 straps comes down to the rails
through stacked vias, and each among the nets of a sorter's gated clocks,
which carry double spacing:

.. code-block:: text

   x 110 um (records_0 and 3)   26 violations
   x 350 um (records_4)         22
   x 490 um (records_2 and 5)   31

The routed ECO ran twice. The first stopped at the router on its
deprecated layer options (DRT-0509), the second crashed in the detailed
route with a segmentation fault after its repair.

Sign-off
========

``signoff run signoff/sdf_top.toml`` ran every check on the final
database in 58 minutes on 6 cores, DRC on 285 of the die's 1,425 windows.
Its verdict was SIGNOFF FAIL: 20 checks passed (faults 8 of 8), and
structure, crossings, ir, drc, lvs, clocks, electrical and record failed,
with mutants, routing and slack open. It reported 224.9 mW. The misses are
listed in ``signoff/pending``.

=============  ======  ============================================================
Check          Result  Figure
=============  ======  ============================================================
slack          open    setup -94.0 ps (func, SS, 695 endpoints, 21.86 ns); hold
                       -41.1 ps (FF, 227 endpoints, ``cs*_word1`` into the port
                       registers)
clocks         fail    port skew 87.3 ps against 50 (165 of 1,236 port registers)
electrical     fail    slew 1.007 ns against 0.32 at 593 pins (SS); one pin at
                       26.0 fF against 23.04
ir             fail    static drop 25.9% (VDD) and 21.6% (VSS) against 2%, worst
                       in the south strip at x 89.5 um
routing        open    the router's violations above
lvs            fail    9 shorts, those of the router's violations
structure      fail    8 reserved candidate bits, two ``hrdata`` bits, ``htrans[0]``
                       and six ``hwdata`` bits not yet listed
crossings      fail    the partitions' tied-low ``sts_queue_drop[1]`` not yet listed
drc            fail    38,361 V6 spacing markers in the sampled 285 of 1,425 windows,
                       in the rails' via stacks to the M7 straps (no cut pitch on
                       that connection); 4 M4 spacing markers at the router's
                       violations
mutants        open    25 of 30 against 26, as in run top_route_3
record         fail    the run was made without ``--record``
=============  ======  ============================================================

The checks not listed in the table passed, or had nothing to judge. The
constant and unread bits are those that the interface specification
gives, and were listed under ``[[allow]]`` after the run. A run of these
two checks alone then passed (``runs/top_route_4_signoff.txt``).

Checks of the project's own
===========================

=====================================  ==============================
Check                                  Result
=====================================  ==============================
Scan shift simulation, final           PASS, 8 chains of 6,719 (six),
netlists                               4,631 and 207
Reset simulation, RTL, synthesized     PASS at every level
and final netlists
Utilization at the floorplan           74.1% of the core (cells and
                                       partitions)
SLVT share                             0.0%, every flop and clock
                                       cell LVT
Flat timing, slow                      setup -94.0 ps (707 endpoints),
                                       hold -48.2 ps
Flat timing, fast                      hold -66.7 ps (539 endpoints);
                                       inside the partitions -2.6 to
                                       +1.6 ps
Bus tracks                             PASS, 37.2 to 55.5% of the
                                       spine's 803 usable tracks
=====================================  ==============================

Flat timing shows hold inside three of the six partitions below zero at
the fast corner (worst -2.6 ps in partition 5), where the partition alone
had +1.9 ps. Its worst hold misses are on the stream ports of columns 0
(-66.7 ps on streams 0 and 3), where the port registers' clock arrives
late.

Not reached
===========

The routed ECO, and with it a final database that meets timing. The
electrical misses need ``repair_design`` in the ECO, which neither stage
runs. The drop needs the grid in the strips and its feed from the M9 pins
looked into; it was not analysed in this run. The top grid's connection
from M2 to M7 needs a cut pitch, as its M7 to M8 connection has. The port skew and most of
the hold misses follow from the tree's spread, which the tree builder
leaves at 149 ps.
