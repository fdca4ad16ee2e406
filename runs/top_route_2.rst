.. ======================================================================
.. top_route_2.rst  Top with the widened spine, clock tree and global route
.. ======================================================================

==========================================================
Run top_route_2: top on a 49.95 um spine to global route
==========================================================

``sdf_top`` was floorplanned again with the spine widened to 49.95 um (die
565.92 x 241.11 um), placed, given its clock tree and globally routed,
against views written from the routed partition of run part_route_2, one
corner a session, from the partition's constraints without the driving
cell and the derates. It was built from commit 012e902 on 10 threads.

The clock tree's figures at the top's registers and at the partitions'
registers (clock pin arrival plus the insertion delay in the views) are
below.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
``clk`` registers, slow                571.3 / 620.3 / 682.1 ps
(min / mean / max), spread             110.9 ps
``clk`` registers, fast, spread        317.7 / 341.4 / 379.8 ps, 62.1 ps
``hclk`` registers, slow, spread       139.2 / 148.7 / 163.4 ps, 24.1 ps
Partitions' registers against the      -36.4 to -4.9 ps (slow),
top's mean                             -29.2 to -1.4 ps (fast)
Hold buffers after the tree            7,813
Setup WNS after the tree               -107.5 ps (``scan_out[0]``, from
                                       partition 0 across the die)
Global route overflow                  0 after 15 extra iterations
                                       (160 at the fifteenth, over the
                                       west column of the north row);
                                       17 cells after the repair's
                                       incremental route (GRT-0232)
Usage M2 / M3 / M4 / M5 / M6 / M7      29.6 / 14.5 / 28.7 / 8.8 / 20.4 /
                                       2.0%
Setup after global-route repair        WNS -73.1 ps, TNS -9.94 ns,
                                       947 endpoints (flow's mode)
Hold after global-route repair         -42.8 ps at result station 5's
                                       record register, from the
                                       partition's ``res_*`` pins
=====================================  ==============================

The widened spine removed the overflow of run top_route_1. Setup still
fails at global route. The worst endpoints are the stream port registers
of stream 3 (``u_cs_port[3].word1_out``), fed from the north-edge pins, and
the repair could not move them:

.. code-block:: text

   [INFO RSZ-0094] Found 2348 endpoints with setup violations.
   final |  7 | 172 | 63 | 9 | 11 | +0.0% | -73.124 | -9937.6 | -20457.3 | 947 | u_cs_port\[3\].word1_out\[43\]$_SDFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The incremental global route after the repair then ran for 74 minutes and
stopped with 17 overflowed cells, 16 of them at the west end of the spine
next to the south row's north-west corner (x 1 to 6 um, y 94 to 95 um),
where the tower bus's west stage and its input pins meet the partition's
edge, and one at x 490 um:

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:27 usage:30 overflow:3
       bbox = (3.4200, 94.6200) - (3.9900, 95.1900) on Layer -
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Elapsed time: 1:14:36[h:]min:sec.

The repair's buffers and resized cells there took the last tracks at the
corner. The next run needs room at the spine's west end (the tower stage
kept clear of the partition's corner, or a blockage for repair cells
there) and a fix for the stream-3 port paths before it goes on to detailed
routing. Detailed routing, fill, the final report, the GDS, the top's
sign-off run and flat timing were not reached in this pass.
