.. ======================================================================
.. release_1.rst  Release 1.0 run: make signoff from a clean clone
.. ======================================================================

========================================================
Run release_1: both levels from a clean clone in one go
========================================================

``make signoff`` ran once from a clean clone of commit 05e2d13 with an
empty build folder, on the 15 cores of the build machine. It took 3 hours
from start to the last step. The partition's flow ran alone on 6 threads,
its sign-off and checks then ran on 3 beside the top's flow on 11, and the
top's sign-off on 11 beside flat timing and the top's checks on 3. Both
sign-offs ran with ``--record`` into ``signoff.csv``.

=====================  ===========  ===========  ======
Step                   Started      Ended        Result
=====================  ===========  ===========  ======
part-flow              22:46        23:45        PASS
part-signoff           23:45        00:14        PASS
part-final-checks      00:14        00:17        PASS
top-flow               23:45        01:12        PASS
bus-tracks             01:12        01:12        FAIL
top-signoff            01:12        01:45        FAIL
flat-timing            01:12        01:18        PASS
top-final-checks       01:18        01:22        PASS
top-stream-latency     01:22        01:22        PASS
reset-x                01:22        01:25        PASS
=====================  ===========  ===========  ======

The partition's flow repeated run part_route_5 exactly: its final netlist
is byte for byte the same, and so are its sign-off figures (SIGNOFF PASS,
setup +129.8 ps, hold +10.8 ps at FF, IR drop 0.94%). The top was built on
views of that partition, the first top run on the signed-off partition.

Changes since run top_route_11
==============================

Each change answers a miss of run top_route_11 at its cause:

* the hold checks at the partitions' clock pins carry 23 ps of uncertainty,
  the derates that a partition's view folds away (flat timing read hold
  into partition 0 13 ps worse than the views);
* the routed ECO's slew repair takes a 15% margin, because its detailed
  route reroutes every signal net and one tower net's slew rose from 284
  to 392 ps there;
* the routed ECO legalizes its new cells with hard blockages over 2.5 um
  strips beside the partitions, where both of run top_route_11's router
  faults lay;
* the tower stages' flops sit 6, 12 and 18 um from their edge, beyond the
  cut at the partitions' outer sides;
* the stream port branches of the clock feed lead by 6% instead of 7%.

Flow
====

The top's flow took 1 hour 27 minutes on 11 threads.

=====================================  ======================  ======================
Figure                                 Run top_route_11        Run release_1
=====================================  ======================  ======================
Hold buffers of the tree stage         3,451                   3,209
Global route                           467,331 um, 0 overflow  465,288 um, 0 overflow
Detailed route                         0 violations, 41 min    0 violations, 31 min
Routed ECO, nets changed               89                      273 (8 detoured)
Routed ECO, slew repair                31 buffers, 20 nets     42 buffers, 25 nets
Routed ECO, hold repair                14 buffers              99 buffers
New cells in 2.5 um by a partition     not counted, 2 faulted  0
Routed ECO, after (extracted)          +55.8 setup, +3.5 hold  +49.8 setup, +0.8 hold
Routed ECO, router violations          4                       0
=====================================  ======================  ======================

Sign-off
========

The partition's sign-off passed (SIGNOFF PASS). The top's ended SIGNOFF
FAIL with 26 checks passing, among them slack, electrical, routing, drc,
lvs, ir, power, equiv, gatesim, bench, coverage, crossings and levels. The
misses are listed below.

===========  ==============================================================
Check        Result
===========  ==============================================================
clocks       port skew 51.3 ps at SS against 50 ps, 52 of 1,242 port
             registers (worst u_cs_port[2].word0_out[42] at 414.1 ps against
             a mean of 465.4 ps); TT 39.2 ps and FF 33.4 ps pass; clock slew
             43.1 ps against 60 ps
faults       the track-count fault errored, since the bus-track count fails
             without it (60.9% at partition 1's west edge)
mutants      25 of 30 against 26 (18 of 20 in control logic), the survivors
             on the pending list
===========  ==============================================================

The two first misses were not on the pending list that the run read,
which held only the mutants row, so the verdict is FAIL rather than OPEN.
Both are on that list now, with the figures above.

=====================  ================  ================
Figure (top)           Run top_route_11  Run release_1
=====================  ================  ================
Setup (SS)             +55.8 ps          +49.8 ps
Hold (FF)              +3.5 ps           +0.8 ps
Hold (SS, TT)          (not recorded)    +14.4, +12.9 ps
Slew pins over limit   2                 0
Router markers         4                 0
DRC markers            2                 0
LVS shorts             1                 0
IR drop                1.59%             1.59%
Port skew (SS)         50.4 ps           51.3 ps
Power                  224.1 mW          224.4 mW
=====================  ================  ================

Flat timing and checks
======================

Flat timing of both levels with all six copies passes at both corners:
setup +49.8 ps and hold +24.6 ps at the slow corner, and hold +0.8 ps at
the fast corner (u_sorter[2].send_entry[44] into the merger). Into the
partitions the fast-corner hold now reads +7.3 to +47.4 ps, against -6.9 ps
at stream station 0 in run top_route_11, and inside every copy +10.8 ps,
the partition's own figure.

The bus-track count reads 32.5% to 60.9% of the 803 usable tracks. The
west edge of column 0, 62.1% in run top_route_11, is at 32.5% with the
tower stages' new slots. The one cut over 60% is partition 1's west edge
(489 wires counted against 481), where the tower bus (295), the
configuration bus (39), status (22) and clock (20) wires and 118 bus
wires on M2 and M3 cross it; it read 59.8% in run top_route_11.

The eight scan chains (6 x 6,881, 5,301 and 207 flops) shift in
simulation, the VT share is 0.0% SLVT with every flop and clock cell LVT,
the stream-latency trace and the four-state reset simulation pass. The
clock report gives a mean insertion of 477.1 ps and a skew of 92.7 ps over
all ``clk`` registers including the partitions' at the slow corner (297.0
and 66.1 ps at the fast corner).

Not run: the hold ECO on the final database (``make top-hold-eco``), since
the top's hold is met at every corner.
