.. ======================================================================
.. top_route_10.rst  One-cut rail stacks, routed ECO with locked cells
.. ======================================================================

=====================================================================
Run top_route_10: one-cut rail stacks, the routed ECO's cells locked
=====================================================================

The top's flow ran with ``make top-final TOP_CORES=12`` in two parts. The
first, with the files of commit eabb438, ran from the floorplan (cleaned
by the placement stamp, since the power grid's script had changed)
through the global-route ECO and stopped in the detailed route when the
working session ended. The second, with the files of commit add23b2 (a
new routed ECO; no earlier stage's input changed), ran the detailed
route again from the global-route ECO's database (``make`` of the
filled database at 12 threads), then ``make top-final TOP_CORES=12``,
which found every earlier stage's hash unchanged and ran the routed ECO
and the final stage. The whole sign-off ran on the final database with
``--record``; the README's top figures come from this run.

Changes
=======

- Power grid (commit eabb438, first used here): the rails' stacks to M7
  are one cut wide (``add_pdn_connect -grid top -layers {M2 M7}
  -max_columns 1``). The stock arrays, seven cuts across each strap, put
  a 0.51 um pad on M3 and M4 at every rail, where run top_route_9's
  detailed route left 161 of its 165 violations.
- Routed ECO (commit add23b2, first used here): legalization after the
  repair runs with every unchanged cell locked, and again with only the
  clock network's cells locked where a new cell finds no site. In run
  top_route_9 only the clock network's cells were locked, and its worst
  sign-off path ran through five nets between cells that were there
  before the ECO, whose extracted load grew from about 3 fF to 8 to
  10 fF.

Results
=======

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Floorplan and placement                11 minutes (global placement 7.3
                                       minutes)
Tree stage                             3 minutes 45 seconds; ``clk``
                                       registers 579.3 / 623.9 / 681.6
                                       ps (min / mean / max, slow),
                                       spread 102.3 ps; 64.2 ps fast;
                                       7,680 hold buffers
Global route (``global_route.tcl``)    0 overflow after 16 extra
                                       iterations, 6 minutes; wire length 605,293
                                       um; usage M2 to M7 24.7 / 13.2 /
                                       26.9 / 7.1 / 21.4 / 2.9%; M3
                                       resource 1,391,724 (1,244,680 in
                                       run top_route_9)
Global-route ECO, before its repair    setup -100.9 ps (TNS -12.47 ns),
                                       hold -30.8 ps (slow) and -14.7
                                       ps (fast)
Global-route ECO, repair               464 slew buffers in 276 nets; 98
                                       cells sized up, 30 buffers, 2
                                       clones and 5 pin swaps for
                                       setup; hold repair to +5.0 ps
                                       with its 5 ps margin; 4,818 nets
                                       routed again, 607,971 um in all;
                                       largest legalization move 22.2
                                       um
Global-route ECO, after its repair     setup +6.3 ps, hold +7.6 ps
                                       (slow) and -8.8 ps (fast)
Detailed route                         13 violations after 17
                                       iterations (165 in run
                                       top_route_9; 15,886 / 3,405
                                       after the first two, against
                                       20,517 / 5,586), 101 minutes; 9
                                       spacing and 4 shorts, 10 of
                                       them on M4 and M6 at x 466.4 um
Routed ECO, before its repair          setup +5.0 ps, hold -7.4 ps
                                       (slow) and -15.8 ps (fast),
                                       extracted (run top_route_9:
                                       -26.2 ps)
Routed ECO, repair                     8 port buffers, 56 slew buffers
                                       in 146 nets, 1 cell sized up for
                                       setup, 42 hold buffers; all
                                       32,109 unchanged cells locked in
                                       legalization, which placed the
                                       new cells without the second
                                       pass (1,101.6 um of moves in
                                       all, the largest 45.4 um); 216
                                       nets changed (1,553 in run
                                       top_route_9)
Routed ECO, incremental route          0 overflow, 210 nets, 12,020 um;
                                       1 of the changed nets detoured
                                       (44 in run top_route_9)
Routed ECO, detailed route             19 violations after 17
                                       iterations (17 spacing, 2
                                       shorts); the stage 79 minutes
Routed ECO, after (extracted)          setup +12.8 ps, hold +7.3 ps
                                       (slow) and -3.2 ps (fast)
Final stage and GDS                    8 minutes
=====================================  ==============================

Both changes did what they were for. The detailed route left 13
violations instead of 165, and the routed ECO, which changed 216 nets
instead of 1,553, gained setup instead of losing it: +12.8 ps after it
against +5.0 ps before (run top_route_9: -26.2 ps before, -134.2 ps
after). Its hold repair ended 3.2 ps short at the fast corner after the
new routes.

Sign-off and checks
===================

``signoff run signoff/sdf_top.toml -j 10 --record`` on the final
database: SIGNOFF FAIL (not signed off). 22 checks pass: lock, size,
placement, structure, crossings, grid, design, parasitics, corners,
equiv, macros, bench, gatesim, exceptions, constrained, sdc, coverage,
power, ir, rtl, levels and goals. Open or failed:

=====================================  ==============================
Check                                  Figure
=====================================  ==============================
slack                                  hold -3.2 ps at FF, 4 of 10,475
                                       endpoints in sorters 0, 1 and
                                       4 (three scan inputs, one data
                                       input), -9.3 ps in all, both
                                       modes; hold +7.3 ps at SS and
                                       +5.9 ps at TT; setup met at
                                       every corner, +12.8 ps at SS
                                       (reset trigger synchronizer to
                                       stream station 0)
routing                                19 markers (17 spacing, 2
                                       shorts, on M4 and M6), all at x
                                       466.4 um, y 95.8 to 99.6 um, on
                                       the VSS strap's rail stacks
                                       beside result station 5
lvs                                    2 shorts (VSS to two signal
                                       nets), the router's 2 shorts
drc                                    20 markers of four rules (M4
                                       and M6 spacing, M4 and M6 bends)
                                       in the sampled windows, all at
                                       x 466.4 um
clocks                                 clock slew at TT 72.0 ps at one
                                       register clock pin (sorter 2's
                                       ``list_valid``), against 60 ps
electrical                             95 pins over the slew limit at
                                       SS (57 at TT, 41 at FF), 60 of
                                       them data and valid inputs of
                                       stream stations 3, 4 and 5,
                                       worst 0.536 ns at stream station
                                       4's; none over the capacitance
                                       limit
mutants                                25 of 30 (18 of 20 in control),
                                       the same survivors as before
faults                                 9 of 10 faults fail their
                                       checks as they should; the
                                       track-count fault errored,
                                       since the track count failed
                                       on the clean design (a fault of
                                       the count script, below)
=====================================  ==============================

``ir`` read 1.56% (VDD) and 1.57% (VSS), as in run top_route_9 and in
the trial on run top_route_8's database.

Other checks on the final database: flat timing (``make flat-timing``)
meets setup at both corners (+11.6 ps slow) and hold at the slow corner
(+7.1 ps), and misses hold at the fast corner by up to 2.3 ps at 15
endpoints: the event counters' clear register into sorter 4 (-2.3 ps),
the tower bus's input stage (-2.0 ps; -11.9 ps in run top_route_9),
result station 1 into sorter 1 (-0.8 ps) and inside partitions 2 and 5
(-0.5 and -1.2 ps). The bus-track script (``make bus-tracks``) failed
first on this run's DEF, since the one-cut stacks name the technology
LEF's fixed vias (VIA45 and the like), which it read only from the DEF's
own VIAS section; commit 42ca107 reads them. It then found every one of
the spine's 778 M6 tracks taken by the power grid and column 0's west
edge at 60.6% of the 687 tracks left, over the limit. The cause was the
script: it extended special wiring by half its width at both ends, which
DEF does not, and the grid's M6 patches between the rails' V5 and V6
pads, 0.53 um across with the stock arrays, now run 54 nm upright and
so stood 108 nm high. With the wiring read flush (commit 7ddfe0e),
the count is 662 taken and 803 usable as before, the same on run
top_route_8's DEF, and every cut is within the limit: 30.0 to 51.8%, the
most at column 0's west edge (55.3% in run top_route_9).
``signoff run --only faults`` on this run's database after the fix had
all 10 faults fail their checks as they should.
The scan shift simulation passes on all eight chains (6 x 6,719, 4,631
and 207). The clock report gives the ``clk`` registers 538.7 / 577.7 /
634.9 ps (min / mean / max, slow), skew 96.2 ps; the partitions'
registers 466.2 to 559.9 ps (slow). The VT share is 0.0% SLVT with every
flop and clock cell LVT. The layout picture ``runs/top_final.png`` is of
this run's final database.

After the run
=============

- Open from this run: hold at FF at 4 endpoints (the routed ECO's hold
  repair ran before its new routes, with a 5 ps margin); the router's
  19 violations at one VSS strap beside result station 5; the slew at
  the stream stations' inputs; the clock slew at one pin; flat timing's
  hold at the fast corner.
- A hold repair on the routed final database with only the changed nets
  routed again was tried outside the flow on a copy of this run's final
  database; the first repair command (``repair_timing -hold``, and
  ``repair_design`` when put before it) stopped at once with EST-0104
  (inconsistent parasitics state) after the extracted parasitics were
  read. Not taken further.
- Comments in the power grid's script (``pdn.tcl``) still say that the
  rails' stacks to M7 use V6 arrays 66 nm apart, which holds only for the
  M7 to M8 connect since commit eabb438, and name "result stations 4 and
  5" where this record names the east edge of partition 4's record
  region; the ``-cut_pitch`` on the one-cut connect has no effect. They
  are left so that the floorplan stage's hash, and with it this run's
  stages, stay valid.
