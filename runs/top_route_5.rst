.. ======================================================================
.. top_route_5.rst  Top rebuilt with the grid and ECO fixes
.. ======================================================================

=====================================================================
Run top_route_5: top rebuilt with the grid and ECO fixes
=====================================================================

Both levels were rebuilt from an empty build folder: the partition with
``make part-final`` and the top with ``make top-final``, on 12 threads.
The partition came out the same as run part_route_2, and its sign-off run
passed again with the same figures (below). The top was built from commit
d18b0b4 with the later flow changes that this record names, which rerun
only the global-route ECO. Its routed ECO ran twice: at commit 4d3b164
it crashed, and at commit 36b4891, which routes every net again, it
finished; the final stage and the top's whole sign-off run
(``signoff run signoff/sdf_top.toml -j 10 --record``) followed.

Cause
=====

The sign-off run of run top_route_4 failed the static drop (25.9% on VDD,
21.6% on VSS) and the deck's V6 spacing (38,361 markers), and the router
left 79 violations. A drop analysis on a placed copy of the top
(``analyze_power_grid``, the flow's placement power, M8 and M9 given the
extraction rules' resistance) read 11.1% and put the worst cells on the
rails next to the partitions, at y 3.78 um in the south strip and at
y 236.79 um in the north strip:

.. code-block:: text

   u_cs_station\[4\].word0_out\[46\]$_SDFF_PN0_,VDD,M1,283.7970,3.7800,0.560024
   u_cs_station\[1\].word0_out\[46\]$_SDFF_PN0_,VSS,M1,283.7970,236.7900,0.073025

The partitions' grid halo of one row kept the rails' stacks to M7 off
the row next to each partition, so those rails drew their current along
about 90 um of M1 and M2 from the channels between the partitions. The
same stacks used the stock V6 arrays at a 66 nm pitch, where the deck
wants 45 nm between cuts.

Most of the router's violations in run top_route_4 lay beside the
double-spaced roots of the sorters' gated clock trees. Those trees span
about 17 x 14 um inside the record regions.

Fixes
=====

- The partitions' grid halo is zero in y, so that every rail row has its
  stacks. The same analysis then read 1.14% (VDD) and 1.15% (VSS).
- The rails' connection from M2 to M7 has a cut pitch of 80 nm.
- The sorters' 24 gated clock nets lose the tree's non-default rule after
  the tree is built (``post_cts.tcl``).
- The ECO on the global routes is a script of its own (``grt_eco.tcl``)
  with a ``repair_design`` pass ahead of the timing repair and a setup
  margin of 40 ps. The routed ECO keeps ``route_eco.tcl``, and their
  shared procedures are in ``eco_common.tcl``, so that an edit to one
  stage no longer reruns the other.
- With a hold margin of 20 ps the ECO's hold repair fixed all but one
  endpoint within about 200 iterations and then added one buffer an
  iteration without moving it (a scan input at -19.2 ps), past
  ``-max_iterations 300``. The stage was stopped twice and runs with
  the margin of 5 ps that run top_route_4 used.

Results
=======

The figures of the stages that finished are below (flow's estimate,
slow corner for setup and fast for hold).

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Partition, ``make part-final``         93 minutes; sign-off SIGNOFF
                                       PASS, 28 checks, setup +136.8 ps,
                                       hold +1.9 ps, 34.1 mW, the same
                                       figures as run part_route_2
Top utilization after the tree         74% (101,348 um2)
Tree, ``clk`` registers, slow          573.8 / 621.5 / 686.5 ps, spread
(min / mean / max)                     112.7 ps (149.4 ps in run
                                       top_route_4)
Tree, ``clk`` registers, fast          310.6 / 339.0 / 391.2 ps, spread
                                       80.5 ps
Hold buffers after the tree            8,608
After the tree and its repair          setup -111.6 ps (TNS -2.60 ns),
                                       hold +9.8 ps
Global route                           0 overflow, 14.6 minutes; usage
                                       M2 to M7 25.6 / 13.9 / 27.1 /
                                       7.8 / 27.7 / 4.8%
Global-route ECO                       setup -118.7 to -44.0 ps (TNS
                                       -11.71 to -0.12 ns), hold -55.4
                                       to -19.4 ps; 593 buffers for
                                       slew, 4,941 nets rerouted
Tree after the ECO, slow / fast        spread 162.9 / 120.4 ps
=====================================  ==============================

The worst setup path after the tree ran from partition 0's scan output
to the ``scan_out[0]`` port through 508 ps of unbuffered wire; the ECO's
``repair_design`` buffered it. The hold miss that the ECO leaves is the
one scan input that its repair cannot move:

.. code-block:: text

   Startpoint: u_cs_port[4].valid_out[1]$_SDFF_PN0_
   Endpoint: u_cs_port[1].start_out$_SDFF_PN0_
    49.0  343.8 ^ clkbuf_leaf_83_clk_regs/Y (BUFx12_ASAP7_75t_L)
   118.2  431.6 ^ clkbuf_leaf_87_clk_regs/Y (BUFx12_ASAP7_75t_L)
                             -55.4   slack (VIOLATED)

The two registers sit side by side in the north strip, and their leaf
buffers are 88 ps apart.

Clock tree
==========

The tree builder gives the partitions and the sorters' 12 clock gates a
tree of their own (18 sinks, four levels) and delays the register tree
(2,524 sinks after the gates) to match the partitions' insertion, so a
register sits 15 to 16 buffers from the root. A probe of the clocked
database of a placement trial with the same views gave these arrivals
(slow corner, placement parasitics):

=================================  =======  ==============================
Registers                          Count    Arrival min / mean / max (ps)
=================================  =======  ==============================
``u_cs_port`` (stream ports)       600      679 / 763 / 839
``u_tower_west``                   288      632 / 668 / 679
``u_tower_east``                   288      671 / 694 / 783
Sorters, behind their gates        2,118    638 / 700 / 788
Partition clock pins               6        377 / 409 / 433
=================================  =======  ==============================

The stream port registers all lie in the north strip, and their leaf
buffers differ by up to 150 ps along it. The tree's branch points fall
inside the partitions, and the buffers that the tree builder moves out of
them into the strips leave long leaf wires: in the global routes of this
run one leaf buffer (``clkbuf_leaf_87_clk_regs``) took 118 ps at the fast
corner behind a 54 fF net. The port skew check needs these registers
within 50 ps of their mean. That needs a tree of its own for the strips,
or leaf buffers re-driven from nearer branch points.

One trial was made on the placement trial's database, outside the flow:
before the tree, the clock pins of the registers in each strip (900 in
the north, 302 in the south) were moved onto a net of their own behind a
``BUFx12`` at the middle of the strip. The tree builder then took the two
buffers onto its macro tree and built a tree for each strip.

=================================  ============  ============
Registers, slow (min / max, ps)    Stock tree    Strip trees
=================================  ============  ============
``u_cs_port``                      679 / 839     691 / 780
``u_tower_west``                   632 / 679     754 / 814
``u_tower_east``                   671 / 783     818 / 830
All ``clk`` registers, spread      132.7         113.0
=================================  ============  ============

The stream port registers came within 89 ps of each other, against 160,
but the tower stages at the two ends moved late, so the port registers
as a whole still spread over 139 ps (207 with the stock tree). The
trial is not in the flow. Trees of their own for the two ends as well,
and a balance of the leaves within each strip, are the next steps.

Port registers on the global routes
===================================

A probe of this run's globally routed database after its ECO
(``runs/trials/port_register_probe.tcl``, global-route parasitics) gave
the arrivals of the 1,234 ``clk`` registers on the stream, tower and
candidate ports. The mean of all 4,642 ``clk`` registers was 605.2 ps
(slow, late) and 323.6 ps (fast, early).

=================================  =======  =====================  =====================
Registers                          Count    Slow, min / max (ps)   Fast, min / max (ps)
=================================  =======  =====================  =====================
``u_cs_port`` (stream ports)       600      563.1 / 690.3          304.2 / 389.5
``u_tower_west``                   288      564.4 / 584.1          302.4 / 318.1
``u_tower_east``                   288      567.9 / 588.8          302.7 / 314.2
``u_merger`` (candidate port)      58       572.6 / 597.0          308.1 / 325.0
=================================  =======  =====================  =====================

Only the stream port registers fall outside the window of 50 ps. Each
leaf buffer sits next to its eight to ten registers (about 1 ps of leaf
wire); the spread lies in the branches above them. The latest leaves
(x 276 to 368 um, 666 to 690 ps) hang on branch buffers in the spine at
y 144 um, 94 um below the strip, whose nets the global router took 180
um along M6 and 93 um up M7 (the partitions block M1 to M6, and the
power grid's via stacks take most of the spine's M6 tracks). The
earliest (x 385 to 445 um, 563 to 575 ps) hang on a branch buffer that
the tree builder placed in the channel at y 200 um. The tree builder
balances with the M5 wire model of the pre-tree hook, so its estimate
of those long branches is short by up to about 120 ps.

Two further trials moved leaf buffers onto other branch nets
(``runs/trials/port_skew.tcl``): each leaf whose port registers lay
more than 30 ps from the mean was tried on the five nearest branch nets
that reach the clock port through buffers only, and kept on the one
that brought it and its new siblings nearest the mean at both corners.

- After the tree, with placement parasitics (a copy of the tree stage
  with the procedure in its post-tree hook): 32 moves, worst port
  register 35.8 ps from the mean, against 63.2 before. On the global
  routes of that copy the stream port registers still reached 684.5 ps
  (mean 605.3), and the spread of all ``clk`` registers was 148.8 ps
  against 136.5 without the moves: the placement estimate of the moved
  branches was as short as the tree builder's.
- On the global routes of that copy, inside an incremental global route
  (``runs/trials/port_skew_grt_trial.tcl``): 17 moves, worst 78.7 ps by
  the parasitics inside the incremental session; once the routes were
  rebuilt and estimated again, the moved leaves read up to 125.0 ps
  from the mean. The parasitics of a moved net are not current inside
  the incremental session, so the procedure judged its moves on stale
  routes.

Neither is in the flow. With the strip trees of the earlier trial,
three attempts have missed the port window; what limits them is the
route of the branches from the spine to the north strip, which runs
over the partitions on M6 and M7 alongside the grid's via stacks. The
next attempt is a driver for each strip segment placed at the strip
before the tree is built, fed through the channels, so that no branch
crosses a partition.

Detailed route, routed ECO and sign-off
=======================================

The flow's detailed route (77 minutes on 12 threads) left 146
violations. The routed ECO then read setup -78.4 ps and hold -35.8 ps
from the extracted routes, resized 41 cells, swapped 5 pins and added 38
hold buffers, and destroyed the wires of the 1,633 nets that had
changed. Its detailed route took every net's global route as a guide,
while the unchanged nets kept their wires: its first pass read 1,377,328
violations and the router crashed (a segmentation fault after repeated
"bp.y() >= ep.y()"), as in run top_route_4. With every signal net's
wires destroyed (commit 36b4891) the same repair was routed again;
the stage took about two hours and left 275 violations; timing after it was setup
-52.1 ps (TNS -0.34 ns) and hold -0.9 ps.

The sign-off run on the final database (SIGNOFF FAIL, 21 checks pass):

=====================================  ==============================
Check                                  Result
=====================================  ==============================
slack                                  setup -52.1 ps (func, SS, 45
                                       endpoints, TNS -0.34 ns), hold
                                       -0.9 ps (FF, 4 endpoints, scan
                                       inputs)
clocks                                 port skew 92.6 ps (SS), 262 of
                                       1,236 port registers over; 13
                                       of 16 items pass
ir                                     1.56% (VDD), 1.58% (VSS); failed
                                       only on its pending row
electrical                             141 pins over the slew limit
                                       (SS, worst 0.622 ns); 7 scan
                                       outputs without a port buffer
routing                                35,241 markers: 29,191 minimum
                                       area, 5,795 corner spacing, 160
                                       short, 95 others
drc (285 of 1,425 windows)             23,766 V1 enclosure, 2,457 M3
                                       and 433 M2 corner, 16 others; no
                                       V6 spacing marker
lvs                                    15 shorts, 9 wires missing
                                       from the GDS
mutants                                25 of 30 (as before)
faults                                 9 of 10; the flat-timing fault
                                       errored (below)
=====================================  ==============================

The routing and DRC markers have one main cause: the routed ECO wrote
``5_route.odb`` after the extraction of its timing report, and
``extract_parasitics`` drops the router's patches, so the final DEF has
no patch at all (the sign-off command notes "no wire has a patch"). The
ECO writes its database first since commit 83dea08. The slew misses are
nets that the routed ECO, with no ``repair_design``, left as the routes
came out; the scan outputs ``scan_out[0]`` to ``[6]`` are driven straight
from a partition pin or a flop. The routed ECO now repairs both (commit
46f3c7f). The flat-timing fault errored because make echoed the check's
recipe, whose text holds the fault's message; with the recipe silent,
``signoff run signoff/sdf_top.toml --only faults`` on the same final
database passed all 10 faults.
The first two fixes have not been through a top run.

Project checks on the final database:

=====================================  ==============================
Check                                  Result
=====================================  ==============================
Flat timing, slow                      setup -53.6 ps (51 endpoints),
                                       hold -7.0 ps
Flat timing, fast                      hold -26.5 ps (378 endpoints);
                                       inside the partitions down to
                                       -3.0 ps
Bus tracks                             spine cuts 32.5 to 57.4% of 803
                                       usable tracks; PASS
Scan shift                             8 chains, 6 x 6,719, 4,631 and
                                       207; PASS
Clock, slow                            clk 508.3 / 564.6 / 690.8 ps,
                                       skew 182.6 ps; hclk skew 24.9 ps
VT share                               SLVT 0.0%; all 5,849 flops and
                                       clock cells LVT
=====================================  ==============================

The track script crashed on this run's DEF, whose paths continue through
vias with ``*`` taken from the via's point, and it had dropped every
segment after a via (about 1% counted); it follows the paths through
their vias since commit b40887a.

The layout picture ``runs/top_final.png`` is this run's final database.
