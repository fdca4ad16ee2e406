.. ======================================================================
.. top_route_7.rst  Strip clock feeds in the flow, incremental ECO routes
.. ======================================================================

=====================================================================
Run top_route_7: strip clock feeds in the flow (not finished)
=====================================================================

The top's flow ran again with ``make top-final TOP_CORES=12``, first at
commit 1e20d48 and then from the global route at commits 8cbdf87 and
484db3b.
That first attempt turned out to be placed on the partition estimate's
abstract (see Stops) and was stopped; its figures are not kept, except
the global route's overflow, which led to two flow changes. The second
attempt ran from the top's synthesis at commit 50ee13f (the commits up
to 2a43815 change comments only). This record was
written while it was still going; the stages that it had not finished
have no figures here. No sign-off run has been made on it. The README's
top figures are still those of run top_route_6.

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

Results so far
==============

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
=====================================  ==============================

The global-route ECO was running when this record was written. From the
same figures before its repair, the trial copy's run of the same script
(above) ended at setup -78.4 ps; the detailed route, the routed ECO, the final stage and
the sign-off run follow it.
