.. ======================================================================
.. top_route_8.rst  Offset record regions, channel straps, routed ECO
.. ======================================================================

=====================================================================
Run top_route_8: offset record regions and a routed ECO that holds
=====================================================================

The top's flow ran with ``make top-final TOP_CORES=12`` from the top's
floorplan: the floorplan and placement were cleaned by the placement
stamp (their hooks had changed since run top_route_7), and the top's
synthesis and the partition views were reused. The floorplan, placement,
tree stage, global route, global-route ECO and detailed route ran with
the files of commit 1b8a8fb. The make was then stopped as its routed ECO
began and started again, so that the ECO's stage hash is that of the
``route_eco.tcl`` of commit 2f4d5c3, which ran; nothing before the ECO
was built again. The final stage and GDS followed, and the whole
sign-off ran on the final database with ``--record``; the README's top
figures come from this run.

Changes
=======

- Floorplan (commit 9d4ee79, first used here): the south record regions
  lie half their width (24 um) west of the north ones, so that the
  sorter piles of partitions 2 and 5 (and those at x 110 and 300 um) no
  longer share a spine column.
- Power grid (commit 1b8a8fb): a pair of M7 straps near each channel end
  that has no regular pair within 4 um, 2 um inside the partition's
  edge: x 190.40 to 191.97 um (west channel, east end) and 373.95 to
  375.52 um (east channel, west end). Run top_route_7's final database
  with this grid in place of its own read 1.56% (VDD) and 1.57% (VSS) in
  the sign-off command's own drop script, against 2.43% and 3.15% at the
  clock feed's chain buffer at (192.4, 95.0) um, where the rails of the
  channel's top rows drew their current over 6 um of M1 and M2 from the
  channel's one strap pair.
- Routed ECO (commit 2f4d5c3): its incremental global route leaves out
  the layer adjustment of 0.25, the clock network's cells (those that
  drive a clock net and are not resized) are locked in legalization, and
  the log lists every changed net whose guides are longer than three
  times its pins' half perimeter plus 40 um.

Routed ECO: what made run top_route_7's incremental route detour
=================================================================

The incremental route counts the global routes of every net that it
does not route again against each gcell's capacity. Its resources in run
top_route_7 (M2 752,322 against 1,045,489 in the stage's route) are the
stage's resources less the other nets' routes (the stage's demand on M2
was 283,257), not a loss of tracks. Near the spine's full gcells the
changed nets then found no room and took detours. Four trials on a copy
of run top_route_7's filled database (outside the flow, two threads,
each up to the ECO's global route):

======================================  ================  ================  ================
Figure                                  run top_route_7   no adjustment     no adjustment,
                                                                            clock cells
                                                                            locked
======================================  ================  ================  ================
Nets routed                             1,639             1,639             1,536
Wire length of their routes             110,593 um        75,234 um         71,993 um
Overflow                                540               230               149
Nets with guides over 3 x span + 40 um  not counted       186               144
======================================  ================  ================  ================

A global route of the whole block in its place (the ECO of run
top_route_6) gave 718,527 um and setup -1,085.4 ps on the global routes
of that floorplan. With every unchanged cell locked in legalization, two
hold buffers beside the west tower station's registers found no site
(DPL-0033), so only the clock network's cells are locked. In the copy
legalization had moved 1,319 cells, 30 of them clock buffers, and
displaced existing hold buffers by up to 29 um where the ECO's new hold
buffers took their sites.

Results
=======

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Floorplan and placement                16 minutes (global placement
                                       9.7 minutes)
Tree stage                             4 minutes 20 seconds; chains of
                                       9 to 16 buffers; ``clk``
                                       registers 588.8 / 623.3 / 680.8
                                       ps (min / mean / max, slow),
                                       spread 92.0 ps; 59.8 ps fast
Hold buffers after the tree            7,572
After the tree and its repair          setup -115.6 ps (TNS -0.27 ns),
                                       hold +10.0 ps (flow estimate)
Global route (``global_route.tcl``)    0 overflow after 17 extra
                                       iterations, 7 minutes; wire
                                       length 608,940 um (656,663 um in
                                       run top_route_7); usage M2 to M7
                                       25.1 / 15.1 / 27.6 / 8.2 / 19.4 /
                                       3.1%
Detoured nets (guides over the pins'   248, all between the spine and a
half perimeter by 100 um)              strip at the die's north or south
                                       edge; none between two spine
                                       pins (327 and 45 in run
                                       top_route_7)
Global-route ECO, before its repair    setup -94.2 ps (TNS -11.11 ns),
                                       hold -42.0 ps (slow) and -25.6
                                       ps (fast)
Global-route ECO, repair               497 slew buffers, 271 hold
                                       buffers; 4,963 nets changed,
                                       3,603 routed again, no overflow;
                                       largest legalization move 46.7
                                       um; 4 minutes
Global-route ECO, after its repair     setup +22.1 ps, hold +6.4 ps
                                       (slow) and +4.6 ps (fast); ``clk``
                                       registers spread 69.6 ps (slow)
Detailed route                         55 violations after its 17
                                       iterations (262 in run
                                       top_route_7), 60 minutes
Routed ECO, before its repair          setup -131.5 ps (TNS -12.18 ns),
                                       hold -11.1 ps (slow) and -11.2
                                       ps (fast), extracted
Routed ECO, repair                     37 slew buffers, 43 cells sized
                                       up, 80 hold buffers, 7 port
                                       buffers; 708 clock cells locked,
                                       largest legalization move 17.0
                                       um; 1,006 nets changed
Routed ECO, incremental route          682 nets routed, 24,779 um,
                                       overflow 21; 68 of the changed
                                       nets detoured (guides up to 338
                                       um), most beside result station
                                       4 (x 300 to 326 um, y 95 to 97
                                       um) and sorter 3 (x 125 to 135
                                       um)
Routed ECO, detailed route             65 violations after 17
                                       iterations; the stage 73 minutes
Routed ECO, after (extracted)          setup -157.5 ps (TNS -15.94 ns),
                                       hold +10.0 ps (slow) and -1.9 ps
                                       (fast)
=====================================  ==============================

The routed ECO no longer undoes the earlier stages (run top_route_7
ended at -1,750.2 ps), but it does not repair setup either: it repairs
by sizing and pin swaps only, and the worst paths are the reset trigger
synchronizer's synchronous reset into the stream stations' registers.
The placement put that synchronizer in the south strip, at (238.9, 1.6)
um (its ``hclk`` side at x 205 um beside it), between the AHB-Lite pins
in the west channel and ``rst_n`` in the east one. Its reset tree of
placement buffers climbs from there to the spine at y 106 um, then to
the north strip at y 237.6 um, and runs west along that strip from x
275 to 8 um through four buffers 50 to 100 um apart; on the extracted
routes the buffer stages after the first climb and at the start of the run along the
strip take 193 and 301 ps. Every signal net is routed again in detail
by the ECO, and this tree came out slower than before it. A region for
the reset control in the middle of the spine would halve the climb to
either strip; it has not been tried.

Sign-off and checks
===================

``signoff run signoff/sdf_top.toml -j 10 --record`` on the final
database: SIGNOFF FAIL (not signed off). 21 checks pass: lock, size,
placement, structure, design, crossings, grid, equiv, macros,
parasitics, corners, coverage, gatesim, bench, power, rtl, exceptions,
constrained, sdc, levels and goals. ``clocks``, ``ir`` and ``drc``
passed every item but their pending rows, which the command fails when
nothing under them fails; those rows are removed since. Open or failed:

=====================================  ==============================
Check                                  Figure
=====================================  ==============================
slack                                  setup -157.5 ps (func, SS, 216
                                       endpoints, TNS -15.94 ns), all
                                       from the reset trigger
                                       synchronizer to stream station
                                       registers; hold -1.9 ps (FF, one
                                       endpoint, ``ready_all`` to a
                                       sorter's scan input), both modes
routing                                65 markers: 27 at x 1.7 to 3.2
                                       um, y 102 to 107 um (spine's
                                       west end, beside the
                                       ``tower_in`` pins), 22 at x 320
                                       to 330 um (beside result station
                                       4), the rest scattered
lvs                                    4 shorts at the west-end markers
electrical                             60 pins over the slew limit at
                                       SS (31 at TT, 13 at FF), worst
                                       0.712 ns at the ``scan_out[3]``
                                       port buffer's input; none over
                                       the capacitance limit
mutants                                25 of 30 (18 of 20 in control),
                                       the same survivors as before
faults                                 8 of 10 fail as they should; the
                                       scan fault ``scan_sync_end`` did
                                       not give its message (below);
                                       the track-count fault errors,
                                       since the track check fails
                                       without it
=====================================  ==============================

``clocks`` read the port registers within 31.4 ps of the mean at SS
(25.1 ps at TT, 21.9 ps at FF; 57.5 ps in run top_route_7) and the
sinks' slew at TT 35.9 ps against 60 ps. ``ir`` read 1.558% (VDD) and
1.569% (VSS), worst inside partition 2. ``drc`` judged no marker in its
285 sampled windows.

The scan fault drives ``scan_out[6]`` from the trigger reset
synchronizer's first stage. In this run's final database the port's net
carries the port's name (no port buffer was added to that port, whose
driver is a buffer already), so after the fault the written netlist
still had the chain's last buffer drive ``scan_out[6]`` beside the new
``assign``; the scan check traced chain 6 whole and then failed it in
simulation, without the fault's message. The fault script now renames
the old net, and the written netlist has the buffer on a net of its own.
``signoff run signoff/sdf_top.toml --only faults`` on the same final
database then reported 9 of 10 faults failing as they should, this one
with its message (chain 6 reaches the non-scan flop
``u_reset_ctrl.u_trigger_sync_clk.stage[0]``); the track-count fault
errored as before.

Other checks on the final database: flat timing (``make flat-timing``)
reads setup -157.5 ps (slow, 216 endpoints) and hold -16.9 ps (slow, 270
endpoints) and -12.8 ps (fast, 525 endpoints), at the stream input
ports and the tower bus's input stage, with hold inside partitions 2
and 5 at -1.0 ps (fast); the bus-track script (``make bus-tracks``)
finds 38.2 to 61.3% of the usable spine tracks used, one cut over 60%
(column 0's west edge); the scan shift simulation passes on all eight
chains (6 x 6,719, 4,631 and 207); the clock report gives the ``clk``
registers 554.1 / 587.8 / 652.1 ps (min / mean / max, slow), skew 98.0
ps, and 338.7 / 363.2 / 411.2 ps (fast); the VT share is 0.0% SLVT with
every flop and clock cell LVT. The layout picture ``runs/top_final.png``
is of this run's final database.

After the run
=============

- The scan fault's script renames the port's old net (commit 906093c),
  as above.
- The routed ECO inserts the output-port buffers before its slew repair
  (commit 56b88d0), so that the repair sees each driver's wire to its
  port. No run has used it yet.
- The floorplan puts the reset control in a region at x 270.5 to 295.5
  um in the spine's north half (commit cb3c694). A trial copy with the
  region at x 270 to 295 um ran from the top's synthesis through the
  global-route ECO (six threads): the reset paths' slack on the global
  routes read -21.7 ps worst and +130.6 ps mean before that ECO and
  +42.5 ps and +133.1 ps after it, against -21.5 / +20.7 ps and +30.5 /
  +67.0 ps in this run (the 1,000 worst endpoints each). The ECO ended
  at -16.7 ps on paths from ``scan_en`` (+22.1 ps in this run) and hold
  +3.1 ps (slow) and -8.5 ps (fast); the ``hclk`` tree's mean insertion
  rose from 155.0 to 211.4 ps (slow). No routed run has used the region.
- Open from this run: the reset trigger's tree (every setup miss), the
  router's violations at the spine's west end beside the ``tower_in``
  pins (on the die's first M7 strap pair, VSS at x 1.73 to 2.27 um and
  VDD at 2.75 to 3.30 um, whose stacks from every rail put M3 pads in
  the path of the wires from the west edge; read from the markers'
  places and layers, not tested) and beside result station 4, the hold misses at the stream and
  tower input ports in flat timing, and the spine cut at column 0's west
  edge at 61.3% of its usable tracks.
