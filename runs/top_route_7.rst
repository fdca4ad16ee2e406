.. ======================================================================
.. top_route_7.rst  Strip clock feeds in the flow, incremental ECO routes
.. ======================================================================

=====================================================================
Run top_route_7: strip clock feeds in the flow
=====================================================================

The top's flow ran again with ``make top-final TOP_CORES=12``, first at
commit 1e20d48 and then from the global route at commits 8cbdf87 and
484db3b.
That first attempt turned out to be placed on the partition estimate's
abstract (see Stops) and was stopped; its figures are not kept, except
the global route's overflow, which led to two flow changes. The second
attempt ran from the top's synthesis at commit 50ee13f (the commits up
to 2a43815 change comments only). It stopped in its global-route ECO
and went on from the start of that stage at commit 62d8aa6, whose
changes to the flow since 50ee13f are comments in the stage scripts and
config.mk and the synthesis check in top.mk; the stage gave the same
figures as the trial copy's. The run reached the final stage and GDS,
and the whole sign-off ran on it with ``--record``; the README's top
figures come from it.

Changes
=======

- The strip clock feeds of run top_route_6's trial are in the tree
  stage (``clock_feed.tcl``, commit 1e20d48). ``pre_cts.tcl`` gives
  every strip segment and tower stage a tree of its own under a
  temporary clock; ``post_cts.tcl`` joins each feed root to the clock
  root through a buffer chain whose length comes from the measured
  arrivals, then reads the constraints again.
- Both ECOs route globally by the incremental route again, with
  ``-resistance_aware`` (without it the incremental route assigns layers
  by congestion alone, as in every earlier global-route ECO) and with
  ``-allow_congestion``. The routed ECO's route of the whole block, which
  detoured 67 nets in run top_route_6, is gone.
- The flow's global route allows overflow (``GLOBAL_ROUTE_ARGS``) and
  runs from a stage script of the project (``global_route.tcl``).

Stops
=====

- The first attempt's global route ended with an overflow of 362 (290
  on M6, 37 on M4, 34 on M2, 1 on M5) after 30 extra iterations and
  stopped the flow (GRT-0116). The congestion report lists 69 gcells (42
  one track over, 23 two, 4 three), nearly all in the gcell column at x
  109.4 um across the spine beside partition 3's sorter (y 95 to 146 um)
  and at x 488.5 um beside partition 5's sorter. Both columns lie under a
  pair of M7 straps (VSS and VDD at x 109.7 to 111.3 um and 487.7 to
  489.3 um), whose via stacks take M6 tracks. The overflow is now
  allowed for the detailed router to clear (commits 8cbdf87 and 484db3b).
  The same route on the partition's own abstract, in the second attempt,
  ended with none: the estimate's abstract gives the router other
  resources (M6 718,077 and M7 869,688 against 705,204 and 623,052), so
  the overflow came with the wrong abstract, and the allowance has not
  been needed since.
- With the overflow allowed, the first route passed, and the flow's
  script then stopped in its closing incremental route for power
  recovery, which takes no ``-allow_congestion`` and checks the whole
  block (GRT-0116 again, 21 minutes in). ``global_route.tcl`` does the
  flow script's steps without that route (power recovery is off at the
  top, so it changes nothing).
- During that third global route, the partition's abstract in the top's
  database was found to be the estimate's (``cfg_addr[0]`` at x 6.912 um
  on the partition's south edge, where the partition's views put it at
  4.800 um). CI's early check had synthesized the top from the estimate
  into the flow's own build folder, and the flow's synthesis looks only
  at the dates of its sources, so the floorplan and placement that
  followed read the estimate's abstract. The run was stopped. The CI
  check now works in a folder of its own, and the top's synthesis is
  cleaned when the hash of the views it read differs (commit 50ee13f).
  The final database of run top_route_6 has the partition's own abstract
  (``cfg_addr[0]`` at 4.800 um); its placement predates the CI step.

Global-route ECO on the trial's copy
====================================

Before the run, the changed global-route ECO ran on the trial copy's
global route from run top_route_6 (outside the flow, two threads, about
60 minutes). Its incremental route finished at once: 6,498 nets changed,
1,356 of them routed again, no overflow on them. Its repair did worse
than the trial's earlier ECO, which ran before the ECO set the
don't-use list:

======================================  ===============  ===============
Figure                                  earlier ECO      this ECO
======================================  ===============  ===============
Setup before / after (slow)             -142.0 / -49.1   -142.0 / -78.4
Hold after (slow / fast)                not reached      +8.0 / -11.1
Slew buffers                            660              690
Hold buffers                            6                8
Largest legalization move               4.8 um           35.4 um
Route                                   GRT-0116         no overflow
======================================  ===============  ===============

The cause of the worse setup and the 35.4 um move has not been traced.

Detours in the global route
===========================

The global-route ECO's worst path after its repair, in the trial copy and
in this run alike, ends at the candidate port ``cand_data[19]`` (setup
-78.4 ps; ``cand_data[37]`` -58.5 ps and four more ports below -18 ps).
The path runs from the merger's output register at x 375 um through two
placement buffers to x 458 um, and then through two buffers that the
ECO's slew repair put at (379.9, 62.9) and (489.9, 0.8) um, to the
output buffer at the port (564.6, 118.8) um; the slews at their inputs
are 187, 287 and 327 ps. The repair placed those buffers along the net's
global route, which the stage's global route had already laid as a
detour: west along M6 to x 380 um, down M7 to the die's south edge, east
along M6 at y 0.6 um and up M7 to the port, about 500 um of route for
106 um between the pins.

A scan of the global route's database (guides against the half-perimeter
of each net's pins) finds 327 nets whose route is more than 100 um
longer than their pins' span, 59 mm of extra route in all, every one of
them through a strip at the die's north or south edge (129 from the east
end of the spine, 106 from the middle, 92 from the west). The route's
congestion reports of its extra iterations give the cause: after
iteration 5 the overflow was spread over 10,055 gcells, after iteration
15 it stood in 717, and from iteration 20 only in the gcell column at x
490.2 um across the spine (horizontal, 17 to 24 tracks a gcell against
one or two more), which the route cleared by iteration 30 by moving
nets out of the spine. That column is the west edge of the record
regions of partitions 2 and 5 (x 489.8 um in both halves of the spine):
the placement piles the two sorters against the edge nearest the merger
(73% and 67% cell area in the 4 um beside it, north and south, and
under 10% in the spine between x 376 and 484 um), and the two piles'
own wiring and the tower bus, the candidate port and the list entries
all cross the same column. At the west edges of the other record
regions (x 110 and 300 um) the guides are nearly as dense, but the
overflow there was gone by iteration 10 (32 and 0 gcells after iteration
5, against 107 and then 149 at x 490 um).

A trial outside the flow took out half of the rails' via stacks to M7
in the spine, staggered (every other rail under each strap), and ran
the same global route on this run's clock-tree database: the router's
M6 resource rose by 0.1% (705,204 to 705,865) and the wire length fell
by 0.2%, so the stacks are not what the router runs short of at that
column.

Floorplan trials
================

Two trials ran outside the flow from this run's synthesis, each through
the flow's floorplan, placement, tree stage and ``global_route.tcl`` and
then ``grt_eco.tcl``, with the project's hooks copied and changed, on
three and two threads (the run itself uses twelve, so placement differs
in detail). Neither went on to detailed routing.

- Offset record regions: the south regions (partitions 3 to 5) start
  half their width (24 um) further west, so that the two sorter piles at
  x 490 um, and likewise at 110 and 300 um, no longer share a column.
- Offset record regions and a region for the candidate output registers
  (58 registers, 12 um wide at x 526 to 538 um in the south half), as
  the architecture places that register near the east edge.

=====================================  ==============  ==============  ==============
Figure                                 this run        offset          offset, cand
=====================================  ==============  ==============  ==============
Global route: extra iterations         27              17              17
Global route: run time                 15 min          5.6 min         5.6 min
Global route: wire length              656,663 um      608,608 um      612,739 um
Detoured nets (over 100 um)            327             251             248
of them between two spine pins         45              0               0
Before the ECO: setup (slow)           -142.0 ps       -122.7 ps       -104.0 ps
Before the ECO: TNS (slow)             -21.39 ns       -10.82 ns       -17.07 ns
After the ECO: setup (slow)            -78.4 ps        -8.9 ps         -230.3 ps
After the ECO: TNS (slow)              -3.38 ns        -0.02 ns        -399.0 ns
After the ECO: hold (slow / fast)      +8.0 / -11.1    +7.7 / +3.1     +11.1 / +2.1
Slew buffers                           690             495             462
Hold buffers                           8               234             1
Largest legalization move              35.4 um         47.0 um         8.4 um
Nets routed again by the ECO           1,356 of 6,498  3,093 of 4,446  4 of 5,152
=====================================  ==============  ==============  ==============

The detoured nets left in both trials all join a strip at the die's
north or south edge to the spine, where the route has to go round a
partition through a channel; none of the spine's own nets goes round
any more.

The second trial's ECO ended at -230.3 ps on a path from the reset
trigger synchronizer to the clock gate of partition 5's sorter, with
293 ps on one placement buffer's net, and its incremental route routed
only 4 of the 5,152 changed nets again. Every net still had a route in
the written database. The cause has not been traced, so the candidate
register region is not taken into the flow; the offset is (commit after
this record), and the next top run is the first to use it in full.

Results
=======

Second attempt, from the top's synthesis:

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Partition abstract in the synthesized  ``cfg_addr[0]`` at x 4.800 um,
database                               the views' position
Global placement                       11 minutes
Tree stage                             4 minutes 57 seconds; the same
                                       figures as the trial's tree in
                                       run top_route_6's record
Strip registers on feeds               1,202, on 6 segments a strip;
                                       chain target 627.4 ps (slow)
Tree, ``clk`` registers, slow          588.7 / 625.2 / 673.9 ps, spread
(min / mean / max)                     85.2 ps (112.7 ps in run
                                       top_route_5)
Tree, ``clk`` registers, fast          313.3 / 338.1 / 370.6 ps, spread
                                       57.3 ps (80.5 ps)
Partition flops against the top's      -7.4 to -43.6 ps (slow), +2.3 to
mean                                   -30.5 ps (fast); partitions 1
                                       and 4 earliest
Hold buffers after the tree            7,894 (8,608)
After the tree and its repair          setup -106.5 ps (TNS -2.66 ns),
                                       hold +8.7 ps (-111.6 ps and +9.8
                                       ps)
Global route (``global_route.tcl``)    0 overflow, 15 minutes; usage
                                       M2 to M7 27.1 / 14.3 / 26.6 /
                                       7.5 / 27.2 / 6.8%; no antenna
                                       violations
Global-route ECO, before its repair    setup -142.0 ps (TNS -21.39 ns),
                                       hold -30.3 ps (slow) and -19.2 ps
                                       (fast), the trial's figures
Global-route ECO, after its repair     setup -78.4 ps (TNS -3.38 ns),
                                       hold +8.0 ps (slow) and -11.1
                                       ps (fast), the trial copy's
                                       figures to the digit; 63 minutes
Detailed route                         262 violations after its 17
                                       iterations (338 after the 15th)
Routed ECO, before its repair          setup -144.4 ps (TNS -17.75 ns),
                                       hold +2.6 ps (slow) and -5.3 ps
                                       (fast), extracted
Routed ECO, repair                     57 slew buffers, 97 cells sized
                                       up, 52 hold buffers; 2,577 nets
                                       changed, largest legalization
                                       move 41.5 um
Routed ECO, incremental route          1,639 nets routed, overflow 540
                                       (M6 174, M2 111, M4 100)
Routed ECO, detailed route             152 violations after 17
                                       iterations, 92 minutes
Routed ECO, after (extracted)          setup -1,750.2 ps (TNS -178.39
                                       ns), hold -500.2 ps (slow) and
                                       -450.4 ps (fast)
=====================================  ==============================

Routed ECO
==========

The routed ECO made the top worse by more than a nanosecond. Its worst
setup path runs from the reset trigger synchronizer to a result station
register of partition 0 through a buffer that drives 129.8 fF and a hold
buffer that drives 103.5 fF, with a slew of 1,572 ps at the register;
the worst hold path ends at a result station register of partition 3
whose clock arrives at 845 ps (fast corner), about 500 ps after the
other registers. The final clock report has the ``clk`` registers
between 540.4 and 1,121.7 ps (slow), a tree slew of 1,354.5 ps, so clock
nets too have routes several hundred micrometres long.

The ECO's incremental global route read M2 and M6 resources of 752,322
and 574,142 against 1,045,489 and 705,204 in the stage's own global
route, and ended with an overflow of 540 on the 1,639 nets that it
routed; then every net's wires were destroyed and routed again from its
guide. A test on the filled database afterwards (outside the flow, two
threads) destroyed every signal net's wires before the incremental
route's end: the resources read the same and the route found no demand
from any other net, so the kept wires are not what takes the resources.
What does, and why the changed nets' routes are long, has not been
traced.

The detailed router left 152 violations. Of the sign-off's 154 routing
markers, 132 lie between x 487 and 489.5 um, in the column of
partitions 2 and 5's sorter piles (see Detours in the global route).

Sign-off and checks
===================

``signoff run signoff/sdf_top.toml -j 10 --record`` on the final
database: SIGNOFF FAIL (not signed off). 21 checks pass: lock, size,
placement, structure, design, crossings, grid, equiv, macros,
parasitics, corners, coverage, gatesim, bench, power, rtl, exceptions,
constrained, sdc, levels and goals. Open or failed:

=====================================  ==============================
Check                                  Figure
=====================================  ==============================
slack                                  setup -1,750.2 ps (func, SS,
                                       781 endpoints, TNS -177 ns);
                                       hold -500.2 ps (SS), -450.4 ps
                                       (FF, 341 endpoints)
routing                                154 markers, 132 between x 487
                                       and 489.5 um
lvs                                    12 shorts at those markers
drc                                    5 judged markers in 285 sampled
                                       windows, at the same places
electrical                             441 pins over the slew limit
                                       (worst 2.679 ns), 43 over the
                                       capacitance limit (119.9 fF)
clocks                                 port skew 57.5 ps, 135 of 1,236
                                       port registers over 50 ps; sink
                                       slew 66.5 ps at TT against 60
ir                                     2.43% (VDD), 3.15% (VSS) at the
                                       last buffer of the south-west
                                       strip feed's delay chain, (192.0,
                                       95.0) um
mutants                                25 of 30 (18 of 20 in control),
                                       the same survivors as before
faults                                 9 of 10 fail as they should;
                                       the track-count fault errors,
                                       since the track check fails
                                       without it
=====================================  ==============================

``ir`` and ``drc`` failed because they were not yet listed as open
when the run started; they are in ``signoff/pending`` now.

Other checks on the final database: flat timing (``make flat-timing``)
reads setup -1,750.2 ps (slow) and hold -452.6 ps (fast), with hold
inside four partitions below zero at the fast corner (worst -6.9 ps, in
partition 5); the bus-track script (``make bus-tracks``) finds 35.6 to
70.2% of the usable spine tracks used, two cuts over 60%; the scan shift
simulation passes on all eight chains (6 x 6,719, 4,631 and 207); the
clock report gives the ``clk`` registers 540.4 / 598.9 / 1,121.7 ps
(min / mean / max, slow), skew 581.3 ps; the VT share is 0.0% SLVT with
every flop and clock cell LVT. The layout picture ``runs/top_final.png``
is of this run's final database.
