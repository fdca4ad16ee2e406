.. ======================================================================
.. part_route_2.rst  Partition to GDS with its own register file clocks
.. ======================================================================

==========================================================
Run part_route_2: partition signed off at its own level
==========================================================

The partition was built again from the placement of run part_route_1,
with the fixes that run's sign-off called for: a leaf clock buffer for
each register file, driven from the net above the nearest register leaf,
and the routed-database ECO that swaps the tree builder's SLVT dummy loads
to their LVT twins. The RTL is the frozen RTL (commit 152fa23). The
picture of the routed partition is ``part_final.png`` in this folder.

The figures are below, from the sign-off run and the project's checks.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Cells, final                           47,855 (8 macros besides)
Utilization, first floorplan / final   53.1% / 55.7%
Hold buffers after the tree            3,779 (2,520 endpoints)
Detailed route                         0 violations
ECO                                    295 dummy loads SLVT to LVT
Clock insertion, slow (min/mean/max)   226.2 / 238.0 / 267.8 ps
Clock skew, slow / fast                41.6 / 27.4 ps
Register file clock pins, slow         249.7 to 259.3 ps
Clock slew at sinks, slow              51.3 ps
SLVT share                             15.0%, every clock cell LVT
Scan chains                            1,680 / 1,680 / 1,680 / 1,679,
                                       traced and shifted
Setup slack, sign-off (SS)             +136.8 ps
Hold slack, sign-off (FF)              +1.9 ps
Static IR drop                         0.93% (limit 1%)
Power (sign-off workload)              34.1 mW
Coverage, mutants (own level)          100% lines and branches,
                                       90% and 80% of mutants
=====================================  ==============================

The register files' clock pins now arrive within the registers' spread,
and the clock slew that failed run part_route_1 is 51 ps against 60.

The sign-off run passed 27 checks: every functional, logic, layout, deck
and timing check, including the gate-level bench on both netlists from
random and all-ones starts, equivalence, DRC, connectivity, slack in both
modes at all three corners, clocks, power and IR drop. Two project checks
failed in that run: the fault check, because two of the new faults ran a
check on files that a clean copy lacks or named a database by a path
relative to the flow's folder (both fixed), and the record, which had no
row yet. The final whole run and its figures are in ``runs.rst``.
