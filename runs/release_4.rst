.. ======================================================================
.. release_4.rst  Release 1.3 run: make signoff with the port offsets of the hold ECO
.. ======================================================================

========================================================
Run release_4: both levels from a clean clone, in one go
========================================================

``make signoff`` ran once from a clean clone of commit 357a577 with an empty
build folder, on the 15 cores of the build machine, in 4 hours 19
minutes. It was set up as the earlier release runs were: the partition's flow alone on 6
threads, its sign-off and checks on 3 beside the top's flow on 11, the hold
ECO on the top's final database on 11, and the top's sign-off on 11 beside
flat timing and the top's checks on 3. Both sign-offs ran with
``--record``. Nothing ran by hand between its steps, and no step ran again
in a copy of the build folder.

=====================  ===========  ===========  ======
Step                   Started      Ended        Result
=====================  ===========  ===========  ======
part-flow              21:02        22:19        PASS
part-signoff           22:19        23:08        PASS
part-final-checks      23:08        23:13        PASS
top-flow               22:19        00:29        PASS
top-hold-eco           00:29        00:46        PASS
bus-tracks             00:46        00:47        PASS
top-signoff            00:47        01:21        FAIL
flat-timing            00:46        00:53        PASS
top-final-checks       00:53        00:57        PASS
top-stream-latency     00:57        00:57        PASS
reset-x                00:57        01:00        PASS
=====================  ===========  ===========  ======

The step top-signoff is FAIL because ``make signoff`` passes a sign-off
step on SIGNOFF PASS alone; the top's sign-off ended SIGNOFF OPEN (below).
The steps took longer than in run release_3 (the partition's flow 1 hour
16 minutes against 1 hour 12, the top's flow 2 hours 10 minutes against 1
hour 29, with equal results): the top's detailed route took 21.6 minutes
for its first pass against 11.7, with the same violation counts after
every pass, on a machine of the same kind.

Changes since run release_3
===========================

* The hold ECO on the final database times paths from input ports against
  the register that sign-off takes as each clock's reference at each
  corner (commit 357a577). The SDC times every port against one register
  of its clock, the one nearest the mean arrival (``at_mean_arrival``).
  The ECO reads the SDC with three corners loaded and before the SPEF, so
  its register, ``u_sorter[5].working[102]``, was the one nearest the mean
  at all three corners at once on arrivals without the routed
  parasitics. Sign-off reads
  one corner a run, with its parasitics, and takes the register nearest
  that corner's mean. On run release_3's final database the ECO's register
  arrived 9.7 ps later at FF than sign-off's (``u_sorter[3].held_entry[176]``),
  so a path from an input port read 9.7 ps more hold in the ECO than at
  sign-off: 11.4 ps against +1.6 ps at ``u_cs_port[5].word1_out[0]``,
  which was the worst hold of run release_3's top. The ECO now takes the
  offset of each clock at each corner, the early arrival of its own
  register less that of the register that sign-off's rule takes there
  (clk +23.4, +12.5 and +9.7 ps at slow, typical and fast; hclk -1.0, 0.0
  and +0.3 ps), and subtracts it from the hold of every path from that
  clock's input ports (896 for clk, 46 for hclk); a hold check at an
  output port gains it. The registers that it names as sign-off's are
  those in sign-off's own timing reports of run release_3 at SS, TT and
  FF.
* ``make top-hold-eco`` hashes the ECO's scripts, the constraints and its
  thread count. Where the top's final database is already the ECO's output
  but that hash differs from the one kept with it, the flow's database
  comes back from ``6_final_before_hold_eco`` and the ECO runs again, so a
  change to the ECO alone reruns it in a built folder. The four cases
  (fresh, unchanged, inputs changed, flow output changed) and a missing
  kept database (the step fails) were run on stand-in files, not on a
  layout.
* The interface specification, section 7.1, now states which writes the
  resend after ``rst_n`` carries and what a counter read returns when
  ``rst_n`` falls (commit 2a40221); documents only.

Before this run, the new ECO ran on a copy of run release_3's build folder,
from the flow's final database (the one that this run rebuilt, below), on
4 threads: 16 buffers, 7 routing runs, and ``signoff run --only timing``
of the result read setup +71.5 ps and hold +5.0 ps (+4.975) at FF, with
``electrical`` passing.

Flow
====

Both flows gave run release_3's results byte for byte: the partition's
final database (SHA-1 460f0298694c505f8c28553d59d396a7f156f037, final
netlist d8486fc65e8205ea5c0443fe87f05317b7e63904) and the top's final
database before the hold ECO (206706f0930290218d3c497ec1c1bc88bf3e8232).
The flow figures of run release_3 therefore stand for this run: 4,374 hold
buffers at the tree stage, a global route of 468,597 um with no overflow,
a detailed route with no violation, and a routed ECO of 45 slew and 77 hold
buffers with 233 nets changed (11 detoured), after which the extracted
routes read +70.3 ps setup and -4.6 ps hold at FF.

Hold ECO on the final database
==============================

The hold ECO step took 17 minutes on 11 threads. It named the same
reference registers and offsets as on the copy of run release_3's build
folder, buffered the port ``scan_in[7]``, and put 16 BUFx2 cells at 14
endpoints: the 12 of run release_3 (eight bits of ``u_merger.cand_data``,
two buffers at bit 18; three bits of ``u_result_station[5].res_data_out``;
the scan inputs of ``u_sorter[3].list_valid`` and
``u_sorter[5].working[119]``) and the stream port registers
``u_cs_port[5].word1_out[0]`` and ``word1_out[47]``, which its offsets put
under the margin at FF (run release_3's sign-off read them at +1.6 and
+4.5 ps), at 10.6 and 13.6 ps after their buffers.
Setup at those endpoints is 168.1 ps or more. Its 31 changed nets were
routed in detail one cluster a run, in six routing runs and a seventh that
found none left and wrote the output; the router changed no other net's
wires in any of them. The ECO's path with no endpoint under its margin has
still not run.

Sign-off
========

The partition's sign-off passed (SIGNOFF PASS) with run part_route_5's
figures. The top's sign-off ended SIGNOFF OPEN: 28 checks pass and mutants
are the one open check (25 of 30 caught against 26, each survivor on the
pending list). ``signoff.csv`` holds both levels' recorded figures from this
run.

=====================  ================  ================
Figure (top)           Run release_3     Run release_4
                       (second pass)
=====================  ================  ================
Setup (SS)             +71.5 ps          +71.5 ps
Hold (SS, TT, FF)      +20.1, +11.2,     +21.6, +11.2,
                       +1.6 ps           +5.0 ps
Worst hold at FF       u_cs_port[5].     u_sorter[5].
                       word1_out[0]      working[170] (SI)
                       (SS too)
Port skew (SS)         28.8 ps           28.8 ps
Clock slew (TT)        32.0 ps           32.0 ps
Port buffers           pass              pass
Router markers         0                 0
DRC markers            0                 0
LVS shorts, opens      0, 0              0, 0
IR drop (VDD, VSS)     1.58%, 1.59%      1.58%, 1.59%
Power (TT)             224.8 mW          224.8 mW
Faults                 10 of 10 caught   10 of 10 caught
=====================  ================  ================

The worst hold at FF (+4.975 ps) lies at a scan input inside sorter 5,
which the hold ECO read at 5 ps or more before its new wires were
routed. DRC ran 258 rules on 285 of the die's 1,425 windows and does not
judge the 110,865 markers in 19 rules that stock blocks break too, as in
the earlier runs.

Flat timing and checks
======================

Flat timing of both levels with all six copies passes at both corners:
setup +71.5 ps and hold +21.6 ps at the slow corner, and hold +1.9 ps at
the fast corner, from partition 2's emitter to
``u_result_station[2].res_data_out[35]``, which sign-off on the views
reads at +5.0 ps (rounded). These equal run release_3's figures.

The bus-track count passes with run release_3's counts: 29.9% to 53.9% of
the usable tracks, the fullest cut being partition 0's east edge. The top's
final checks (scan chains shifted in simulation, clock report, utilization,
VT share), the stream-latency trace and the four-state reset simulation
pass.

Hand-off
========

``make handoff`` ran in the same build folder after ``make signoff``, from
01:21 to 01:25: 43 files under ``build/handoff`` with the manifest
``manifest.tsv`` (245 s). It notes that the top's sign-off says OPEN, so
the hand-off is not signed off.
