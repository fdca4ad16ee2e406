.. ======================================================================
.. top_route_6.rst  Routed ECO with a global route of the whole block
.. ======================================================================

=====================================================================
Run top_route_6: routed ECO with a global route of the whole block
=====================================================================

Only the routed ECO and the final stage ran again, on the detailed route
of run top_route_5, with ``make top-final TOP_CORES=12`` at commit
ec816b1. The whole top sign-off run followed
(``signoff run signoff/sdf_top.toml -j 10 --record``), then the
project's checks on the final database.

Cause
=====

Run top_route_5 left three faults in its routed ECO: the database was
written after an extraction that drops the router's patches, no slew
repair ran, and seven scan outputs reached their ports with no buffer.
The fixes (commits 83dea08 and 46f3c7f) had not been through a run. The
stage script also never set the flow's don't-use list, so its hold
repair used ``HB4xp67`` delay cells.

With those fixes the ECO's incremental global route, after the repair,
was still maze routing on one thread after more than 50 minutes
(``grt::FastRouteCore::mazeRouteMSMD`` under ``updateDirtyRoutes`` in
every sample of the stack). The flow's own global route of the block
takes about 15 minutes. Since every signal net is routed again in
detail anyway, the ECO was changed to route the whole block globally
afresh (commit ec816b1). That route ends with an overflow of 105, mostly
on M6 in four gcells at x 490 um, y 114 to 146 um. The upper two lie
beside the result station of partition 2, where the ECO's buffers are
packed under the partition's edge. The congestion is allowed and left to
the detailed router.

Fixes in this run
=================

- ``route_eco.tcl`` sets the flow's don't-use list (commit 31d5f3c).
  The 259 ``HB4xp67`` cells that remain come from the stages before it.
- The database is written before the extraction of the timing report.
- ``repair_design`` runs ahead of the timing repair (62 buffers in 107
  nets), and each switching output port gets a ``BUFx4`` (the seven
  ``scan_out`` ports).
- The global route covers the whole block, as above.

Results
=======

The repair resized 28 cells, swapped 3 pins and added 321 hold buffers.
The detailed route took 52 minutes and left 13 violations, against 275
in run top_route_5. Timing from the extracted routes:

=======================  =====================  =====================
ECO report               Before                 After
=======================  =====================  =====================
Setup, slow              -78.4 ps (-1.70 ns)    -550.3 ps (-65.53 ns)
Hold, slow               -14.2 ps               -55.5 ps
Setup, fast              +156.2 ps              -134.7 ps
Hold, fast               -35.8 ps               -94.9 ps
=======================  =====================  =====================

The whole sign-off run failed with 22 checks passing:

=====================================  ==============================
Check                                  Result
=====================================  ==============================
routing                                13 markers (11 M3 shorts and 2
                                       M3 spacing, all to the rails),
                                       the router's own 13
drc (285 of 1,425 windows)             passes; only the pending row
                                       failed, since nothing failed
                                       under it
lvs                                    2 shorts, at the router's
                                       violations
slack                                  setup -550.3 ps (SS, 983
                                       endpoints, TNS -64.65 ns), hold
                                       -86.3 ps (FF, 315 endpoints)
electrical                             332 pins over the slew limit
                                       (SS, worst 1.612 ns), 26 over
                                       the capacitance limit
clocks                                 port skew 79.9 ps (SS), 499 of
                                       1,236 port registers over
ir, power, grid, equivalence,          pass
function and the rest
mutants                                25 of 30 (as before)
faults                                 9 of 10; ``spine_crowded``
                                       errored because the bus-track
                                       check fails without the fault
=====================================  ==============================

The write order is confirmed: the routing markers fell from 35,241 to
the router's 13, and the deck's V1 enclosure and corner markers are
gone. Nine of the 13 violations lie on M3 at x 488 to 489 um, y 102 to
141 um, in the east part of the spine.

The timing is much worse, and the cause is the new global route. A
comparison of each net's guides with its pins on the final database
found 67 nets whose guides span more than twice their pins' half
perimeter plus 10 um. All lie at x 378 to 566 um, where the east part of
the spine has no room left: the router takes them through the north or
south strip and back. One of them carries the reset synchronizer's
fan-out to the east tower stage (``place9896``, a ``BUFx2`` at x 476.6
um, its sink at x 563.2 um on the same row, with guides down to the
south strip and a 112 fF load, 1.612 ns slew at the sink). Two are clock
nets, and the clock report reads 632.4 ps of slew in the tree at
``clkbuf_leaf_190_clk_regs/A``. The clock nets lost their routes with
the rest, so their skew changed as well, which is where the hold misses
come from.

Project checks on the final database:

=====================================  ==============================
Check                                  Result
=====================================  ==============================
Flat timing, slow                      setup -550.3 ps (996
                                       endpoints), hold -54.0 ps
Flat timing, fast                      setup -134.7 ps, hold -86.3 ps
                                       (719 endpoints); inside the
                                       partitions down to -2.5 ps
Bus tracks                             spine cuts 35.1 to 61.0% of 803
                                       usable tracks; FAIL at
                                       partition 0's east edge
Scan shift                             8 chains, 6 x 6,719, 4,631 and
                                       207; PASS
Clock, slow                            clk 518.3 / 583.8 / 796.7 ps,
                                       skew 278.5 ps; hclk skew 26.8 ps
VT share                               SLVT 0.0%; all 5,849 flops and
                                       clock cells LVT
=====================================  ==============================

Neither global route serves the routed ECO. The incremental one does not
finish, and the whole one detours nets and moves the clock routes. The
next step keeps the clock nets and the unchanged signal nets on their
own guides and leaves the router only the changed nets, with the ECO's
buffers kept out of the rows under the partitions' edges at the east end
of the spine. Fewer hold buffers will also leave more room there, once
the clock spread is smaller (below).

Clock feed trial
================

A fourth attempt at the port skew was made on a copy of this run's
placed database, outside the flow (then ``runs/trials/strip_clock_feed.tcl``,
since commit 1e20d48 the flow's ``flow/sdf_top/clock_feed.tcl``; three
threads). It also corrects the cause given in run top_route_5. No
global route enters a partition. A branch from a buffer in the spine to
leaves in the north strip runs along the spine to the nearest channel,
up it and back along the strip (``clknet_5_9_0_clk_regs``: 173 um of M6
and 95 um of M7 for leaves 15 to 52 um east of its buffer), while the
tree builder estimates the straight wire.

In the trial, each strip segment and each tower stage gets a driver of
its own and, during the tree stage, a temporary clock, so that the tree
builder builds these small trees apart and balances the main tree as
before. After the tree the temporary clocks are removed, and each feed
root is joined to the clock root by a chain of buffers up the east
channel and along the spine. Each chain's length and the segments' pads
are set from the measured arrivals, and the new buffers are legalized
before each measurement. Feeds that were sinks of the macro tree
instead were estimated about 55 ps too long, so the builder padded every
other branch and setup fell to -161.9 ps at the tree stage.

Figures on the global routes of the trial copy (``port_register_probe.tcl``
and the stage's clock report):

=================================  =================  =================
Global routes                      Run top_route_5    Clock feed trial
=================================  =================  =================
Router overflow                    0                  0
clk spread, slow / fast            136.5 / 100.0 ps   64.7 / 43.2 ps
Port registers, worst from mean    93.2 / 63.7 ps     14.5 / 10.4 ps
``u_cs_port``, slow min / max      563.1 / 690.3 ps   594.6 / 611.7 ps
Setup, slow (before the ECO)       -118.7 ps          -142.0 ps
Hold, worst corner (before ECO)    -55.4 ps           -30.3 ps
=================================  =================  =================

Setup on the global routes is worse than in run top_route_5. Most of the
loss is the reset synchronizer's fan-out into the strips and the east
tower stage and the result station to sorter paths, which move by about
25 ps between otherwise equal runs. The flow's global-route ECO
(``grt_eco.tcl``, four threads) then ran on the trial's routes. Its
repair took setup to -49.1 ps by the global routes' estimate (worst at
the ``cand_data[19]`` output; -44.0 ps in run top_route_5) and needed
only 6 hold buffers (63 in run top_route_5), but its incremental route
of the 5,879 changed nets ended with congestion (GRT-0116), so the stage
stopped there. Neither the detailed route nor the sign-off command has
run on the trial.
