.. ======================================================================
.. top_route_3.rst  Top routed with resistance-aware layers and an ECO
.. ======================================================================

===================================================================
Run top_route_3: top to GDS with resistance-aware global routing
===================================================================

``sdf_top`` was placed again on the 49.95 um spine, with the row pieces
beside the partitions at the die's west and east ends removed, given its
clock tree, routed globally with layer assignment by resistance, routed in
detail and repaired by a timing ECO on the routed database, against the
views of run part_route_2. It was built from commit 4c3882e and the ECO
changes of the commit that records this run, on 10 threads.

Cause
=====

The global route of run top_route_2 put the long nets of the spine and of
the strips on M2 and M4 (46 and 20 ohm/um against 12 on M6 and M7). Loaded
into the clocked database of that run, the router's parasitics gave the
figures below, before any repair. The clock-domain reset's fan-out had one
stage of 423 ps, and a clock leaf net to station 5 took 190 ps.

=================================  ===================  ==================
Global route of the same database  Setup (slow)         Hold
=================================  ===================  ==================
Stock layer assignment             -414.6 ps, 3,111     -128.3 ps
                                   endpoints
``-critical_nets_percentage 20``   -542.5 ps            -114.9 ps
``-resistance_aware``              -87.0 ps, 218        -35.8 ps
                                   endpoints
=================================  ===================  ==================

Fixes
=====

- ``ENABLE_RESISTANCE_AWARE = 1`` for global routing.
- The row pieces west of the west column and east of the east column
  (3.3 um wide once the halo is cut) and their end caps are removed after
  the tap cells, so that no repair cell lands where run top_route_2's
  incremental route overflowed. Hard placement blockages were tried first:
  the global placer counted the blockages' whole area into the host
  region's utilization and stopped (GPL-0301, 234%).
- The flow's repair after global routing is off
  (``SKIP_INCREMENTAL_REPAIR``). On this run's first attempt it stopped
  after 18 minutes with a heap underflow in the router's 3D maze
  (GRT-0183), on a net that repair had buffered across partition 1.
- Setup and hold are repaired on the routed, filled database by the
  scripted stage ``flow/sdf_top/route_eco.tcl`` (``make top-eco-run``):
  extraction, one SPEF read for each corner, setup repair with a 20 ps
  margin, hold repair with a 5 ps margin, a last setup pass that keeps the
  hold buffers, legalization, the wires of every changed net destroyed,
  incremental global route, detailed route, antenna check, fill and a
  second extraction. Tried on the globally routed database with the
  router's parasitics, it took setup from -158.7 ps (TNS -13.98 ns) to
  -15.9 ps (TNS -0.15 ns) and hold from -56.5 to -5.6 ps.

Results
=======

The clock tree's figures and the timing at each stage are below (flow's
estimate, slow corner for setup, worst corner for hold).

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
``clk`` registers after the tree,      571.8 / 623.3 / 686.9 ps,
slow (min / mean / max), spread        115.1 ps
``clk`` registers after the tree,      311.6 / 340.5 / 391.5 ps,
fast, spread                           79.9 ps
``clk`` registers at global route,     548.6 / 611.1 / 700.6 ps,
slow, spread                           152.0 ps
Partitions' registers against the      -64.6 to -30.6 ps (slow),
top's mean, global route               -52.9 to -35.9 ps (fast)
Hold buffers after the tree            8,602
Setup after the tree                   -110.0 ps before repair,
                                       -163.4 ps after the hold
                                       buffers (``scan_out[0]``)
Global route                           0 overflow after 28 extra
                                       iterations, 15.6 minutes
Usage M2 / M3 / M4 / M5 / M6 / M7      28.5 / 14.5 / 26.2 / 6.8 / 25.6 /
                                       4.9%
Setup at global route                  -158.7 ps, TNS -13.84 ns, 566
                                       endpoints (444 of them result
                                       station to sorter)
Hold at global route                   -56.5 ps
=====================================  ==============================

At global route, 97% of the negative slack lay on the paths from the
result stations' record registers into the sorters' list logic. They carry
up to five hold buffers from the tree stage, where the sorters' gated
clocks, behind seven delay buffers on the macro tree, and the result
stations' leaves were balanced at the slow corner only:

.. code-block:: text

   u_result_station[3]/res_data_out[45]$_SDFF_PN0_/CLK   574.9
   hold13052/Y hold15580/Y hold15688/Y                   +100.8
   u_sorter[3]/place9964/Y (BUFx2, fanout 32)            1016.4
   u_sorter[3]/working[113]$_DFF_P_/D                    1675.4
   slack (VIOLATED)                                      -158.7

Detailed route and ECO
======================

With the stock limit of 64 iterations the router held 45 violations from
its 20th iteration on, all at the west edge of column 2's record regions
(x 488 to 490 um), at 3 to 5 minutes an iteration; that run was stopped and
routed again with ``DETAILED_ROUTE_END_ITERATION = 16``. It ended with 36
violations (18 metal spacing, 15 LEF rule, 3 shorts), the same spot.

The ECO stage then extracted the routed database. Its figures before any
repair are the routed top's own:

.. code-block:: text

   route_eco: before slow  setup    -229.2 ps  TNS    -59883.6 ps  hold     -53.2 ps
   route_eco: before fast  setup     237.0 ps  TNS         0.0 ps  hold     -57.6 ps

Its setup repair stopped on its tenth move, because the resizer rebuilds a
changed net from the global routes that the incremental route holds, and
the routed database's guides reached only one of the 39 pins of a repair
buffer's net:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place9593/Y'
   and net 'net9589' at grid (443745, 239685): found route to 1 pins, expected 39

Not reached in this run: a routed database without router violations, the
ECO's repair, fill after it, the final report, the GDS, the top's layout
and timing sign-off checks, flat timing, the bus plan's measured tracks
and segment slacks, and the top's scan simulation and clock report on the
final netlist. The next round of the ECO needs the repair to estimate
changed nets by placement (``estimate_parasitics -placement`` for the
changed nets after the SPEF, or no ``global_route -start_incremental``
ahead of the repair, with the changed nets' guides made by the
incremental route afterwards), and the record regions of column 2 need
room at their west edge.
