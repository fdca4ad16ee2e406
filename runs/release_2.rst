.. ======================================================================
.. release_2.rst  Release 1.1 run: make signoff from a clean clone, then
..                the hold ECO on the final database
.. ======================================================================

=============================================================
Run release_2: both levels from a clean clone, and a hold ECO
=============================================================

``make signoff`` ran once from a clean clone of commit 85fa4e2 with an
empty build folder, on the 15 cores of the build machine, in 3 hours 12
minutes. It was set up as release_1 was: the partition's flow alone on 6
threads, its sign-off and checks on 3 beside the top's flow on 11, and the
top's sign-off on 11 beside flat timing and the top's checks on 3. Both
sign-offs ran with ``--record``.

The top's sign-off and flat timing then missed hold at the fast corner by
11.2 ps at two scan inputs that the routed ECO had left (below). In the
same clone and build folder, ``make top-hold-eco`` then ran on the final
database (11 threads), followed by the steps that read it: the bus-track
count, the top's sign-off with ``--record``, flat timing and the top's
final checks. Commit da7e1d5 makes that hold ECO a step of ``make
signoff`` between the top's flow and those steps; a clean ``make signoff``
of that commit has not run.

=====================  ===========  ===========  ======
Step                   Started      Ended        Result
=====================  ===========  ===========  ======
part-flow              03:00        04:03        PASS
part-signoff           04:03        04:36        PASS
part-final-checks      04:36        04:39        PASS
top-flow               04:03        05:37        PASS
bus-tracks             05:37        05:37        PASS
top-signoff            05:37        06:12        FAIL
flat-timing            05:37        05:44        FAIL
top-final-checks       05:44        05:49        PASS
top-stream-latency     05:49        05:49        PASS
reset-x                05:49        05:52        PASS
top-hold-eco           06:13        06:24        PASS
bus-tracks (again)     06:25        06:25        PASS
top-signoff (again)    06:25        06:58        FAIL [1]_
flat-timing (again)    06:25        06:31        PASS
top-final-checks       06:31        06:36        PASS
=====================  ===========  ===========  ======

.. [1] The step passes on SIGNOFF PASS alone; the top's sign-off ended
   SIGNOFF OPEN, with mutants the one open check.

The partition's flow repeated run part_route_5 exactly, as in run
release_1: its final netlist is byte for byte the same, and so are its
sign-off figures (SIGNOFF PASS, setup +129.8 ps, hold +10.8 ps at FF, IR
drop 0.94%).

Changes since run release_1
===========================

Both answer a miss of run release_1 at its cause (commit 81bb550):

* The host side moved. In run release_1 the AHB-Lite port, the
  configuration sender and receiver and the counters shared one region
  70 um wide across partition 1's west edge, and about 65 of their own
  nets crossed that cut on M4 and M6, where the bus-track count read
  60.9%. The port and the sender (``hclk``) now sit in a 6 um region of
  the south row's west channel, below the spine, and the receiver and
  the counters (``clk``) in the spine's south half west of that channel.
  A first trial with the whole channel as the region failed detailed
  placement (DPL-0036, 48 port and repair buffers without a site in
  reach), so the region leaves the channel's east 3.7 um to them. On the
  placed trial the nets across partition 1's west edge fell from 547 to
  416.
* The clock feed sets a port branch by its earliest register, 5% ahead
  of the on-time mean at the slow corner and never more (its tap rounded
  up), instead of by its mean, 6% ahead and rounded to the nearest tap.
  In run release_1 the old rule had put the earliest port register 9.2%
  ahead before routing, and the routed tree moved that branch another
  17 ps ahead (51.3 ps at sign-off). Here the three port branches'
  earliest registers sit 0.4 ps early to 6.5 ps late against their
  target of 481.4 ps (slow corner, with derates).

Flow
====

The top's flow took 1 hour 34 minutes on 11 threads.

=====================================  ======================  ======================
Figure                                 Run release_1           Run release_2
=====================================  ======================  ======================
Hold buffers of the tree stage         3,209                   4,056
Global route                           465,288 um, 0 overflow  463,879 um, 0 overflow
Global-route ECO, after                +31.5 setup, +6.0 hold  +29.1 setup, +4.8 hold
Detailed route                         0 violations, 31 min    0 violations, 35 min
Routed ECO, before (extracted)         +49.6 setup, -7.9 hold  +52.0 setup, -22.9 hold
Routed ECO, slew repair                42 buffers, 25 nets     54 buffers, 34 nets
Routed ECO, hold repair                99 buffers              746 buffers
Routed ECO, nets changed               273 (8 detoured)        1,585 (6 detoured)
Routed ECO, after (extracted)          +49.8 setup, +0.8 hold  +42.4 setup, -11.2 hold
Routed ECO, router violations          0                       0
=====================================  ======================  ======================

The smaller lead costs input hold: before the routed ECO, 192 stream
port registers, 59 tower stage flops and 46 other endpoints missed hold
at the fast corner (worst -22.9 ps at a scan input, -12.3 ps at a port
register), and the routed ECO's hold repair
put 746 buffers in. It stalled at -4.0 ps (its own estimate) on one scan
input, ``u_sorter[3].list_valid``, whose scan predecessor
``u_sorter[0].working[4]`` is clocked about 70 ps earlier at the fast
corner (the two sorters' clock branches), and it warned that it could
not repair every hold check within its margin (RSZ-0064). Extracted after
the ECO's route, that input read -11.2 ps and ``u_cfg_receiver.cfg_ack``'s
scan input -2.3 ps; every other endpoint read +4.4 ps or more.

Hold ECO on the final database
==============================

``make top-hold-eco`` took 11 minutes on 11 threads. Timed on the final
SPEF at all three corners, it put BUFx2 cells at six endpoints under its
5 ps margin: two at ``u_sorter[3].list_valid``'s scan input (hold 8.4 ps
after), one each at ``u_cfg_receiver.cfg_ack``'s scan input (10.5 ps),
``u_merger.cand_data[28]`` (14.4 ps) and two stream port registers
(14.1 and 14.2 ps), with setup at those endpoints 116.7 ps or more. Its
11 changed nets were routed in detail one cluster a run, in six routing
runs (the first set one net in its way aside for the second) and a
seventh that found none left and wrote the output; the router changed no
other net's wires in any of them. The final
report and GDS followed, and the result replaced the final database
(the previous one is kept beside it).

Sign-off
========

The partition's sign-off passed (SIGNOFF PASS). The top's first sign-off,
on the database before the hold ECO, ended SIGNOFF FAIL on ``slack``
alone (hold -11.2 ps at FF, two endpoints), with mutants open; its clocks,
faults and every other check passed. The second, on the database after
the hold ECO, ended SIGNOFF OPEN: 28 checks pass and mutants are the one
open check (25 of 30 caught against 26, each survivor on the pending
list). Both runs recorded into ``signoff.csv``, the second last.

=====================  ================  ================
Figure (top)           Run release_1     Run release_2
=====================  ================  ================
Setup (SS)             +49.8 ps          +74.5 ps
Hold (FF)              +0.8 ps           +5.1 ps
Hold (SS, TT)          +14.4, +12.9 ps   +13.8, +9.9 ps
Port skew (SS)         51.3 ps           33.9 ps
Port skew (TT, FF)     39.2, 33.4 ps     26.8, 23.2 ps
Clock slew (TT)        43.1 ps           35.6 ps
Slew pins over limit   0                 0
Router markers         0                 0
DRC markers            0                 0
LVS shorts             0                 0
IR drop                1.59%             1.59%
Power                  224.4 mW          225.0 mW
Faults                 error (spine)     10 of 10 caught
=====================  ================  ================

The earliest port register at SS is still ``u_cs_port[2].word0_out[42]``,
now at 435.4 ps against a mean of 469.2 ps (414.1 against 465.4 in run
release_1).

Flat timing and checks
======================

Flat timing of both levels with all six copies passes at both corners:
setup +74.5 ps and hold +13.8 ps at the slow corner, and hold +3.6 ps at
the fast corner (out of partition 5). Into the partitions the fast-corner
hold reads +7.0 ps or more, and inside every copy +10.8 ps, the
partition's own figure. Before the hold ECO, flat timing had failed at
the fast corner on the same two scan inputs (-11.2 ps).

The bus-track count passes: 32.4% to 52.9% of the 803 usable tracks, the
fullest cut being partition 0's east edge. Partition 1's west edge counts
398 tracks (49.6%) against 489 (60.9%) in run release_1, with 60 segments
in the class "other" against 224. The sign-off's faults check, which
errored on the track-count fault in run release_1, catches all ten
faults.

The eight scan chains (6 x 6,881, 5,301 and 207 flops) shift in
simulation, the VT share is 0.0% SLVT with every flop and clock cell LVT,
and the stream-latency trace and the four-state reset simulation pass.
The clock report gives a mean insertion of 481.1 ps and a skew of 93.3 ps
over all ``clk`` registers including the partitions' at the slow corner
(299.2 and 66.1 ps at the fast corner).

``make handoff`` wrote the views of both levels and their manifest from
this run's databases.
