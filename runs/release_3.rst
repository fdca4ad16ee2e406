.. ======================================================================
.. release_3.rst  Release 1.2 run: make signoff with the hold ECO step
.. ======================================================================

=========================================================
Run release_3: both levels from a clean clone, in one go
=========================================================

``make signoff`` ran once from a clean clone of commit ff86e59 with an empty
build folder, on the 15 cores of the build machine, in 3 hours 25 minutes.
It was set up as runs release_1 and release_2 were: the partition's flow
alone on 6 threads, its sign-off and checks on 3 beside the top's flow on
11, the hold ECO on the top's final database on 11, and the top's sign-off
on 11 beside flat timing and the top's checks on 3. Both sign-offs ran with
``--record``. It is the first ``make signoff`` with the hold ECO as one of
its steps.

=====================  ===========  ===========  ======
Step                   Started      Ended        Result
=====================  ===========  ===========  ======
part-flow              15:42        16:54        PASS
part-signoff           16:54        17:25        PASS
part-final-checks      17:25        17:28        PASS
top-flow               16:54        18:23        PASS
top-hold-eco           18:23        18:32        PASS
bus-tracks             18:32        18:33        PASS
top-signoff            18:33        19:07        FAIL
flat-timing            18:32        18:38        PASS
top-final-checks       18:38        18:43        PASS
top-stream-latency     18:43        18:43        PASS
reset-x                18:43        18:46        PASS
=====================  ===========  ===========  ======

The partition's synthesis gave the netlist of run part_route_5 again
(compared, source attributes aside, with a synthesis of the RTL before this
release), and its sign-off the same figures (SIGNOFF PASS, setup +129.8 ps,
hold +10.8 ps at FF, IR drop 0.94%, 44,810 cells at synthesis). Its final
netlist's SHA-1 is d8486fc65e8205ea5c0443fe87f05317b7e63904.

The top's sign-off ended SIGNOFF FAIL on one item, ``port_buffers`` of
``electrical``: the port ``scan_in[7]`` met the scan input of the AHB-Lite
port's ``hrdata[28]`` flop with no buffer between. The top's scan stitch
joins each chain to its port after the flow has buffered the ports, and the
host side's chain had no load at its port then. Run release_2 passed this
item; its netlist was not kept, so why was not read there (its routed ECO
put 746 hold buffers in, this run's 77). Commit 68876db makes the hold ECO
on the final database buffer such a port (BUFx2 at the port) before its hold
repair. In a copy of this build folder, with that commit, the top's final
database was put back to the flow's, and the hold ECO step and the steps
that read its result ran again: the bus-track count, the top's sign-off with
``--record``, flat timing and the top's final checks (the hold ECO on 4
threads from 18:44 to 19:02, the top's sign-off on 11 from 19:02 to 19:38).
The figures below are from that second pass.

Changes since run release_2
===========================

Two RTL changes answer faults found in the RTL after run release_2:

* The configuration sender read each word from its register when the
  word's turn came. A word written again after ``CONTROL.COMMIT``, before
  it had crossed to the ``clk`` domain, therefore went live with that
  commit, and a write accepted during the resend after ``hresetn`` went
  live with the reset's commit. The sender now keeps a copy of the six
  words, taken at the commit write and while a reset is asserted, and
  sends from it while a commit is pending. A word written after the copy
  stays pending and crosses from its register once the commit has gone,
  for the next commit (commit d9fd113). Two bench cases from the
  interface specification, a rewrite of ``WINDOW3`` right after a commit
  and a ``T_START`` write at the first accepted transfer after
  ``hresetn``, fail on the earlier RTL (every candidate word's valid bit
  low) and pass now (commit d10bb61). The sender grows from 56.1 to
  142.9 um2 at synthesis. On a placed trial of the top with the
  partition's estimated views, the host region's cells fill 50.5% of it.
* The five concurrent assertions of the bank queue and the bank slice are
  back, disabled until the module has seen its reset, so that the
  random-start run keeps its random start. With the scan start fault of
  the sign-off's fault list, the scanner and update pipeline check fires
  in the hazards run. Icarus has no concurrent assertions, so the
  four-state reset simulation compiles without them (commit 418622f).

A first run from commit d9fd113 (``make signoff`` in another clean clone)
was stopped during the partition's sign-off. There the assertions' reset
flag stood in the RTL without a guard. No gate of it remains after
synthesis, but the partition's mapped netlist changed (45,122 cells and
8,119.4 um2 against 44,818 and 8,071.8), and its layout missed the slew
limit at 11 to 18 pins of one bank queue (0.344 ns at FF against 0.32).
A synthesis with the assertions but without the flag gave the earlier
netlist exactly, so the flag now stands with the assertions under
``ifndef SYNTHESIS`` (commit ff86e59), and the partition's synthesis again
gives the netlist of run part_route_5 (source attributes aside). The
first run's top flow went on to its routed ECO on views of that
partition. It left two router faults, both one short on M6 at partition
3's east edge, (182.07, 78.40) um: a long buffered net from the west
channel climbed to M7 on a track 0.2 um inside the partition, and its M6
jog to that via crossed the partition's edge onto its VSS strap. Run
release_2 had no router fault, and none of the first run's results are
used here.

Flow
====

The partition's flow took 1 hour 12 minutes on 6 threads, the top's flow
1 hour 29 minutes on 11.

=====================================  ========================  ========================
Figure                                 Run release_2             Run release_3
=====================================  ========================  ========================
Hold buffers of the tree stage         4,056                     4,374
Global route                           463,879 um, 0 overflow    468,597 um, 0 overflow
Global-route ECO, after                +29.1 setup, +4.8 hold    +37.1 setup, +6.0 hold
Detailed route                         0 violations, 35 min      0 violations, 33 min
Routed ECO, before (extracted)         +52.0 setup, -22.9 hold   +63.4 setup, -10.6 hold
Routed ECO, slew repair                54 buffers, 34 nets       45 buffers, 31 nets
Routed ECO, hold repair                746 buffers               77 buffers
Routed ECO, nets changed               1,585 (6 detoured)        233 (11 detoured)
Routed ECO, after (extracted)          +42.4 setup, -11.2 hold   +70.3 setup, -4.6 hold
Routed ECO, router violations          0                         0
=====================================  ========================  ========================

The smaller hold repair is the main change in the top's flow. Before
the routed ECO, 63 endpoints missed hold at the fast corner (worst
-10.6 ps at ``u_merger.cand_data[37]``), against 297 in run release_2,
and the ECO's hold repair reached its 5 ps margin on its own estimate
with 77 buffers and no warning. Its legalization placed every new cell
with all unchanged cells locked. Extracted after the ECO's route, which
routes every signal net again, hold read -4.6 ps at the fast corner.

Hold ECO on the final database
==============================

The hold ECO step took 9 minutes on 11 threads. Timed on the final SPEF
at all three corners, it put 13 BUFx2 cells at 12 endpoints under its
5 ps margin: eight bits of ``u_merger.cand_data`` (two buffers at bit
18), three bits of ``u_result_station[5].res_data_out``, and the scan
inputs of ``u_sorter[3].list_valid`` and ``u_sorter[5].working[119]``,
with hold 10.6 to 23.5 ps after them and setup at those endpoints
168.1 ps or more. Its 25 changed nets were routed in detail one cluster
a run, in three routing runs and a fourth that found none left and wrote
the output; the router changed no other net's wires in any of them.

Sign-off
========

The partition's sign-off passed (SIGNOFF PASS). The top's sign-off in ``make
signoff`` ended SIGNOFF FAIL on ``port_buffers`` alone, with mutants open.
The second, after the hold ECO of commit 68876db, ended SIGNOFF OPEN: 28
checks pass and mutants are the one open check (25 of 30 caught against 26,
each survivor on the pending list). ``signoff.csv`` holds the partition's
recorded figures and the second pass's figures of the top.

=====================  ================  ================  ================
Figure (top)           Run release_2     Run release_3     Second pass
=====================  ================  ================  ================
Setup (SS)             +74.5 ps          +71.5 ps          +71.5 ps
Hold (FF)              +5.1 ps           +1.6 ps           +1.6 ps
Port skew (SS)         33.9 ps           28.8 ps           28.8 ps
Clock slew (TT)        35.6 ps           32.0 ps           32.0 ps
Port buffers           pass              1 port            pass
Router markers         0                 0                 0
DRC markers            0                 0                 0
LVS shorts             0                 0                 0
IR drop                1.59%             1.59%             1.59%
Power                  225.0 mW          224.8 mW          224.8 mW
Faults                 10 of 10 caught   10 of 10 caught   10 of 10 caught
=====================  ================  ================  ================

The hold ECO's own timing on the final SPEF put every endpoint at 5 ps
or more at all three corners, while sign-off reads the worst hold at FF
lower (table). The endpoint behind that figure was not traced.

Flat timing and checks
======================

Flat timing of both levels with all six copies passes at both corners on
the second pass: setup +71.5 ps and hold +21.6 ps at the slow corner, and
hold +1.9 ps at the fast corner (out of partition 2). Into the partitions
the fast-corner hold reads +11.5 ps or more, and inside every copy
+10.8 ps, the partition's own figure.

The bus-track count passes: 29.9% to 53.9% of the usable tracks, the
fullest cut again being partition 0's east edge. The top's final checks
(scan chains shifted in simulation, clock report, utilization, VT share),
the stream-latency trace and the four-state reset simulation pass.

Not run on the second pass: ``make handoff``, and the stream-latency trace
and four-state reset simulation, whose inputs (the synthesized netlists
and the RTL) the hold ECO does not change.
