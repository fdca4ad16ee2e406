.. ======================================================================
.. top_route_9.rst  Reset control in the spine, port buffers first
.. ======================================================================

=====================================================================
Run top_route_9: the reset control in the spine
=====================================================================

The top's flow ran with ``make top-final TOP_CORES=12`` from the top's
floorplan, with the files of commit 9bebb0d: the floorplan and placement
were cleaned by the placement stamp (the floorplan hook had changed since
run top_route_8), and the top's synthesis and the partition views were
reused. Every stage from the floorplan to the GDS ran in one make, with
no stop. The whole sign-off ran on the final database with
``--record``; the README's top figures come from this run.

Changes
=======

- Floorplan (commits cb3c694 and 9bebb0d, first used here): a region
  for the reset control, x 270.46 to 295.46 um in the spine's north half
  (y 120.29 to 144.99 um). The trigger synchronizer was placed at
  (273.6, 120.4) um, against (238.9, 1.6) um in the south strip in run
  top_route_8.
- Routed ECO (commit 56b88d0, first used here): the output-port buffers
  go in before its slew repair, so that the repair sees each driver's
  wire to its port.

Results
=======

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Floorplan and placement                10 minutes (global placement 7.1
                                       minutes)
Tree stage                             3 minutes 41 seconds; chains of
                                       8 to 16 buffers; ``clk``
                                       registers 580.1 / 624.0 / 684.9
                                       ps (min / mean / max, slow),
                                       spread 104.8 ps; 66.7 ps fast;
                                       7,742 hold buffers
Global route (``global_route.tcl``)    0 overflow after 17 extra
                                       iterations, 5 minutes; wire
                                       length 608,766 um; usage M2 to
                                       M7 24.2 / 14.6 / 28.0 / 8.1 /
                                       20.9 / 3.1%
Global-route ECO, before its repair    setup -149.5 ps (TNS -32.41 ns),
                                       hold -30.8 ps (slow) and -18.6
                                       ps (fast)
Global-route ECO, repair               467 slew buffers in 279 nets; 90
                                       cells sized up, 20 buffers, 2
                                       clones for setup; hold repair
                                       to +5.0 ps with its 5 ps margin;
                                       5,319 nets routed again, no
                                       overflow, 612,284 um in all;
                                       largest legalization move 23.0
                                       um
Global-route ECO, after its repair     setup -38.5 ps (TNS -0.23 ns),
                                       hold +7.3 ps (slow) and -4.0 ps
                                       (fast); worst path from the
                                       order queue's read pointer to
                                       the merger's word register,
                                       whose clock arrives 75 ps
                                       before the launch's; the reset
                                       trigger's paths +44.0 ps worst,
                                       +129.1 ps mean (1,000 worst
                                       endpoints)
Detailed route                         165 violations after 17
                                       iterations (55 in run
                                       top_route_8), 90 minutes
Routed ECO, before its repair          setup -26.2 ps (TNS -0.55 ns),
                                       hold -4.2 ps (slow) and -10.4
                                       ps (fast), extracted (run
                                       top_route_8: -131.5 ps)
Routed ECO, repair                     8 port buffers, 59 slew buffers
                                       in 142 nets, 7 cells sized up
                                       and 2 pin swaps for setup, 32
                                       hold buffers; 699 clock cells
                                       locked, largest legalization
                                       move 45.1 um; 1,553 nets changed
Routed ECO, incremental route          0 overflow, 33,671 um; 44 of the
                                       changed nets detoured, most in
                                       sorter 3 (x 96 to 135 um, y 100
                                       to 106 um)
Routed ECO, detailed route             169 violations after 17
                                       iterations; the stage 100 minutes
Routed ECO, after (extracted)          setup -134.2 ps (TNS -1.51 ns),
                                       hold +11.2 ps (slow) and +2.2 ps
                                       (fast)
=====================================  ==============================

The reset region did what it was for: the trigger synchronizer's paths
no longer lead the list, and the extracted routes before the routed ECO
read -26.2 ps against -131.5 ps in run top_route_8. The routed ECO then
lost 108 ps. Its worst paths after it run from result station 3 into
sorter 3's working and list registers (worst ``u_result_station[3]``
``res_data_out[46]`` to ``u_sorter[3]`` ``working[116]``), through the
area where its incremental route detoured the changed nets, and through
hold buffers of the earlier stages. The ECO routes every signal net
again in detail and repairs setup by sizing and pin swaps only, before
that route; which of the new routes took the 108 ps was not traced path
by path.

Detailed route: where the violations are
========================================

Of the detailed route's 165 violations, 161 lie inside the footprints
of the M7 strap pairs (x 2.0 um + k x 10.8 um, 1.57 um wide, and the two
channel pairs), 108 on M3 and 53 on M2, and 102 of them name VDD or
VSS: 96 at x 466.1 to 467.7 um beside result station 5, 39 at x 325.7
to 327.3 um at the east edge of partition 4's record region (63.7% of
the 12 x 10 um box there holds cells), 9 at the spine's west end. Under
each strap the rails' stacks to M7 use the stock arrays, seven cuts
across the strap on V2, V3, V4 and V6, and so put a pad 0.51 um wide on
M3 and M4 at every rail of the strap's net, 0.54 um apart: no M3 wire
can cross the footprint, and pins under it reach M2 and M3 in a band 1.6
um wide with its vertical tracks taken. The violations of run
top_route_8 at the west end and beside result station 4 lay in the same
footprints.

The grid regenerated on run top_route_8's final database (the database
that its sign-off read) with the stacks one cut wide
(``add_pdn_connect ... -max_columns 1``; the kit's single-cut vias, pads
28 to 46 nm wide) read 1.09e-2 V (VDD) and 1.10e-2 V (VSS) in the
sign-off command's own drop scripts, the same as with the stock arrays
(1.558% and 1.569%; worst inside partition 2); two cuts read the same.
Outside the flow, two threads.

Sign-off and checks
===================

``signoff run signoff/sdf_top.toml -j 10 --record`` on the final
database: SIGNOFF FAIL (not signed off). 22 checks pass: lock, design,
bench, coverage, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, power, ir, corners, parasitics, sdc,
constrained, exceptions, levels and goals. ``faults`` failed only on
its pending row for the track-count fault, which now fails as it should
since the track check passes without it: all 10 faults failed their
checks as they should; the row is removed since. Open or failed:

=====================================  ==============================
Check                                  Figure
=====================================  ==============================
slack                                  setup -134.2 ps (func, SS, 58
                                       endpoints, TNS -1.36 ns), all
                                       from result station 3 into
                                       sorter 3; TT and FF met; hold
                                       met at every corner, both modes
routing                                169 markers: 157 inside the
                                       M7 strap pairs' footprints, 116
                                       of them at x 466.1 to 467.7 um
                                       (result station 5), 31 at x
                                       325.7 to 327.3 um, 7 at the
                                       spine's west end
lvs                                    14 shorts, among the router's
                                       short violations
drc                                    27 markers of six rules (M3
                                       width, M4 and M6 bends, M4, M5
                                       and M6 spacing) in one sampled
                                       window, x 466 um, y 96 to 101
                                       um, at the router's violations
clocks                                 clock slew at TT 68.5 ps at two
                                       register clock pins (sorter 5's
                                       ``list_valid`` the worst),
                                       against 60 ps
electrical                             100 pins over the slew limit at
                                       SS (65 at TT, 44 at FF), 65 of
                                       them data inputs of stream
                                       stations 3, 4 and 5, worst 0.499
                                       ns; none over the capacitance
                                       limit
mutants                                25 of 30 (18 of 20 in control),
                                       the same survivors as before
=====================================  ==============================

``clocks`` read the port registers within 35.0 ps of the mean at SS
(29.8 ps at TT, 26.3 ps at FF); the scan-out port buffers, whose inputs
read 0.36 to 0.71 ns of slew in run top_route_8, are within the limit.
``ir`` read 1.558% (VDD) and 1.570% (VSS), worst inside partition 2.

Other checks on the final database: flat timing (``make flat-timing``)
reads setup -135.5 ps (slow, 58 endpoints, result station 3 to sorter 3)
and hold -7.8 ps (slow, 102 endpoints) and -11.9 ps (fast, 223
endpoints), at the tower bus's input stage; the stream ports pass (+4.6
ps worst, fast), and hold inside partitions 2 and 5 reads -1.1 ps (fast).
The bus-track script (``make bus-tracks``) finds 32.3 to 55.3% of the
usable spine tracks used, every cut within the limit (column 0's west
edge the most). The scan shift simulation passes on all eight chains (6
x 6,719, 4,631 and 207). The clock report gives the ``clk`` registers
536.3 / 574.8 / 633.0 ps (min / mean / max, slow), skew 96.7 ps, 325.1 /
352.3 / 397.6 ps fast; the partitions' registers 458.6 to 554.1 ps
(slow). The VT share is 0.0% SLVT with every flop and clock cell LVT.
The layout picture ``runs/top_final.png`` is of this run's final
database.

After the run
=============

- The rails' stacks to M7 are one cut wide (commit eabb438), from the
  finding above; no run has routed with it.
- Open from this run: the routed ECO's loss of 108 ps in sorter 3 (it
  routes every net again in detail and repairs setup by sizing only),
  the router's violations in the strap footprints (above), the slew at
  the stream stations' inputs, the clock slew at two pins, and flat
  timing's hold at the tower bus's input stage. The top's registers take
  the clock 20 to 116 ps after the partitions' registers (slow), which
  the port budgets of the flat design, counted from its mean, read as
  hold at the input registers; read from the clock report, not tested.
