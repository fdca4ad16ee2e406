.. ======================================================================
.. top_route_11.rst  Top with the list bus, the new clock feed and M7 open
.. ======================================================================

==============================================================
Run top_route_11: the top with this round's fixes at its cause
==============================================================

The top was built from its views to GDS with ``make top-final`` on 8
threads in a clone of commit b21d967, on the partition of run part_route_4
(hit count, 16 ps hold margin). That partition failed its own sign-off on
scan_en slew and chain balance, which run part_route_5 fixed inside the
partition only, so the top's views and ports are the same in kind but the
partition in this run is not the signed-off one. The sign-off, flat timing
and the project's checks ran on the final database at commit d74d104 (no
flow file changed between the two commits). Each fix below comes from a
finding on run top_route_10:

* the sorters' lists share one 52-wire bus (finding U1), so the spine
  carries one list instead of up to four;
* the top's clock feed is a common delay line with every branch on a tap,
  each sorter and spine column has its own driver, the clock wire
  estimate is on M6 and chain 6 visits one clock branch at a time
  (finding R14);
* every global route runs with M8 as the top layer at no capacity, so M7
  is open over the partitions, and each stream run of streams 3 to 5 has
  a fixed repeater in the spine (finding R12);
* the record regions' edges lie midway between M7 strap pairs, where run
  top_route_10's router violations had gathered at one pair.

The whole flow took about 1 hour 55 minutes from the views to GDS, against
about 3 hours 50 minutes for the stages of run top_route_10 at 12 threads.

=====================================  ==============================  ==============================
Figure                                 Run top_route_10                Run top_route_11
=====================================  ==============================  ==============================
Top's own cells at synthesis           22,251                          21,660
Hold buffers of the tree stage         7,680                           3,451
``clk`` spread after global route      102.3 ps (slow)                 73.5 ps (slow), 35.7 ps (fast)
Mean insertion after global route      624 ps (slow)                   500 ps (slow)
Global route                           605,293 um, 0 overflow          467,331 um, 0 overflow
Stream half runs over 1.2 times HPWL   (not counted; 94 slew misses)   16 of 600
Global-route ECO, before its repair    -100.9 ps setup, -14.7 ps hold  +8.3 ps setup, +7.1 ps hold
Global-route ECO, nets routed again    4,818                           606
Detailed route                         13 violations, 17 iterations,   0 violations, 4 iterations,
                                       101 minutes                     41 minutes, 419,310 um
Routed ECO, before (extracted)         +5.0 ps setup, -15.8 ps hold    +50.4 ps setup, +0.3 ps hold
Routed ECO, nets changed               216                             89
Routed ECO, after (extracted)          +12.8 ps setup, -3.2 ps hold    +55.8 ps setup, +3.5 ps hold
Routed ECO, router violations          19                              4 (two nets)
=====================================  ==============================  ==============================

The routed ECO's four violations are two nets that its slew repair gave a
BUFx12 in a channel of the south row (at x 373.1 um, y 54.0 um and at x
183.4 um, y 65.9 um, nets ``net13643`` and ``net13647``). Each reaches
its channel buffer on M6 and touches the partition's obstruction and the
channel's VSS strap at the channel's edge (M6 shorts at x 182.2 and
371.9 um).

Sign-off and checks
===================

The sign-off run (``--record``) ended SIGNOFF FAIL with 19 checks passing.
Setup and hold are met at all three corners in both modes (+55.8 ps at
SS, +3.5 ps at FF), and so is the clock slew (35.8 ps). The rest is
listed below.

=====================  ==================================================
Check                  Result
=====================  ==================================================
``routing``, ``lvs``,  the two channel nets above: 4 router markers, 1
``drc``                short, 2 DRC markers at x 182.30 um
``clocks``             port skew 50.4 ps at SS against 50 ps, 7 of 1,242
                       port registers
``electrical``         2 pins over 0.32 ns at SS (0.419 ns on a 180 um
                       spine net between two BUFx3 cells)
``mutants``            25 of 30 against 26, survivors listed as pending
``faults``             the track-count fault errored, since the count
                       fails without it (62.1% at column 0's west edge)
``structure``          an allowance for candidate bits [6:0], which now
                       carry the hit count; dropped after the run
``slack``              the pending row for slack matched nothing; removed
                       after the run
``levels``             the partition's own sign-off in that clone was
                       run part_route_4's, which failed
=====================  ==================================================

Flat timing of both levels with all six copies meets setup (+55.8 ps) and
hold at the slow corner (+15.4 ps), and misses hold at the fast corner by
6.9 ps at 35 endpoints, from stream stations 0 and 1 into partitions 0 and
1. The top's own sign-off, which times the partition through its views,
meets hold there, so the views and the flat netlist disagree on this
boundary by about 7 ps; not traced. The partition here is run
part_route_4's, with its 16 ps hold margin.

The bus-track count reads 46.0% to 62.1% of the 803 usable tracks with bus
wires on M2 and M3 charged (run top_route_10 counted so: 56.4% to 83.8%).
The one cut over 60% is column 0's west edge, where the tower's west stage
sits and 487 tower segments cross it. The eight scan chains shift in
simulation, the VT share is 0.0% SLVT, and the clock report gives 476.1 ps
of mean insertion and 96.7 ps of skew over all ``clk`` registers including
the partitions' (slow).

Not run: a hold ECO (its trial on run top_route_10 is recorded in
``hold_eco_trial.rst``; its scripts are not in the flow yet), a second sign-off after the
stale entries were mended, and the reset simulation on the final netlists.
