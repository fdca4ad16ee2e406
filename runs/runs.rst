.. ======================================================================
.. runs.rst  Table of the implementation runs
.. ======================================================================

====================
Sundowner-SDF runs
====================

Each run that decided something has a record in this folder. Timing is at
the slow corner with 5% OCV and the specified uncertainty, with ideal
clocks until a clock tree is built. Hold is at the fast corner. Figures of
routed runs come from the sign-off command where it ran, and from the flow
otherwise. The sign-off figures of the last whole runs are kept in
``signoff.csv``.

The runs are listed below in order.

==============  ========  ================  ==========  =========  ==========  ========  =====  ===============================
Run             Level     Stage reached     WNS (ps)    TNS (ns)   Hold (ps)   Overflow  DRC    Cells and area
==============  ========  ================  ==========  =========  ==========  ========  =====  ===============================
part_synth_1    sdf_part  synthesis         n/a         n/a        n/a         n/a       n/a    47,218 cells (16 slots);
                                                                                                 44,018 with 12 slots
part_place_1    sdf_part  detailed place    +159.0      0          -2.1 [1]_   n/a       n/a    42,395 cells, 72.7% at floorplan
top_place_1     sdf_top   global place      -228        -6.04      +4.4        n/a       n/a    16,518 own logic cells
top_place_2     sdf_top   detailed place    +34.5       0          +8.9        n/a       n/a    22,251 own cells at synthesis
part_route_1    sdf_part  GDS, sign-off     +144.2      0          +0.2        0         0      48,205 cells, 53.1% at floorplan
part_route_2    sdf_part  GDS, sign-off     +136.8      0          +1.9        0         0      47,855 cells; SIGNOFF PASS
top_route_1     sdf_top   global route      -159.6      n/a        +9.9 [2]_   40,187    n/a    30 um spine, stopped
top_route_2     sdf_top   global route      -73.1       -9.94      -42.8       17 [3]_   n/a    49.95 um spine; not routed
top_route_3     sdf_top   detailed route    -229.2      -59.88     -57.6       0         36     resistance-aware layers; ECO
                                            [4]_                                         [5]_   stopped (RSZ-0074); no GDS
top_route_4     sdf_top   GDS, sign-off     -94.0       -21.86     -41.1       0         79     ECO at global route; routed
                                            [6]_                                         [5]_   ECO crashed; whole sign-off run
part_route_3    sdf_part  GDS, sign-off     +136.8      0          +1.9        0         0      rebuilt from an empty build
                                                                                                folder; SIGNOFF PASS, the same
                                                                                                figures [7]_
top_route_5     sdf_top   GDS, sign-off     -52.1       -0.34      -0.9        0         275    grid halo and cut pitch, slew
                                            [8]_                                         [9]_   repair at global route; routed
                                                                                                ECO routes every net again
top_route_6     sdf_top   GDS, sign-off     -550.3      -64.65     -86.3       105       13     routed ECO with slew repair,
                                            [10]_                              [11]_            port buffers and a global
                                                                                                route of the whole block
top_route_7     sdf_top   GDS, sign-off     -1750.2     -177.0     -500.2      540       152    strip clock feeds, incremental
                                            [12]_                              [13]_            ECO routes; first attempt on
                                                                                                the estimate's abstract
top_route_8     sdf_top   GDS, sign-off     -157.5      -15.94     -1.9        21        65     offset record regions, channel
                                            [14]_                              [15]_            straps; routed ECO route without
                                                                                                the layer adjustment
top_route_9     sdf_top   GDS, sign-off     -134.2      -1.36      +2.2        0         169    reset control in the spine;
                                            [16]_                              [17]_            port buffers before the
                                                                                                routed ECO's slew repair
top_route_10    sdf_top   GDS, sign-off     +12.8       0          -3.2        0         19     one-cut rail stacks; routed
                                            [18]_                              [19]_            ECO with unchanged cells
                                                                                                locked in legalization
part_route_4    sdf_part  GDS, sign-off     +115.0      0          +9.5        0         0      hit count, 16 ps hold margin;
                                                                                                SIGNOFF FAIL (scan_en slew,
                                                                                                chain balance, an allowance)
part_route_5    sdf_part  GDS, sign-off     +129.8      0          +10.8       0         0      44,810 cells at synthesis;
                                                                                                SIGNOFF PASS
top_route_11    sdf_top   GDS, sign-off     +55.8       0          +3.5        0         4      list bus, tapped clock feed,
                                                                                                M7 open over the partitions;
                                                                                                1 h 55 min to GDS
release_1       both      GDS, sign-off     +49.8       0          +0.8        0         0      make signoff from a clean clone
                                            [20]_                                               of 05e2d13 in 3 h; partition
                                                                                                SIGNOFF PASS (part_route_5
                                                                                                repeated), top SIGNOFF FAIL
release_2       both      GDS, sign-off     +74.5       0          +5.1        0         0      make signoff from a clean clone
                                            [21]_                                               of 85fa4e2 in 3 h 12 min, then
                                                                                                the hold ECO; partition SIGNOFF
                                                                                                PASS, top SIGNOFF OPEN (mutants)
release_3       both      GDS, sign-off     +71.5       0          +1.6        0         0      make signoff from a clean clone
                                            [22]_                                               of ff86e59 in 3 h 25 min, the
                                                                                                hold ECO a step; partition
                                                                                                SIGNOFF PASS, top SIGNOFF OPEN
                                                                                                (mutants)
release_4       both      GDS, sign-off     +71.5       0          +5.0        0         0      make signoff from a clean clone
                                            [23]_                                               of 357a577 in 4 h 19 min, hold
                                                                                                ECO with port offsets; partition
                                                                                                SIGNOFF PASS, top SIGNOFF OPEN
                                                                                                (mutants)
==============  ========  ================  ==========  =========  ==========  ========  =====  ===============================

.. [1] At the macro write-address pins, which need 50 ps of hold; left for
   hold repair after the clock tree.

.. [2] WNS and hold after the clock tree, flow estimate.

.. [3] None before timing repair; 17 cells after the repair's incremental
   route, which stopped with GRT-0232.

.. [4] Extracted from the routed database before the ECO's repair.

.. [5] Router violations left at its 16th iteration, at the west edges of
   record regions (column 2's only in run top_route_3).

.. [6] Sign-off command on the detailed route without the routed ECO, which
   crashed in its detailed route after its repair.

.. [7] ``make part-final`` on 12 threads from commit 84710da; the record is
   ``top_route_5.rst``.

.. [8] Sign-off command on the final database after the routed ECO
   (global-route ECO: -44.0 ps setup, -19.4 ps hold, flow estimate).

.. [9] Router violations left by the routed ECO's detailed route. The
   final database lost the router's patches (an extraction ran before it
   was written), so the sign-off command counted 35,241 markers.

.. [10] Sign-off command on the final database. The routed ECO's new
   global route detoured 67 nets around the east end of the spine, two of
   them clock nets; the record is ``top_route_6.rst``.

.. [11] Overflow of the routed ECO's global route of the whole block,
   left to the detailed router.

.. [12] Sign-off command on the final database. The routed ECO's
   incremental global route gave the nets that it changed, clock nets
   among them, routes several hundred micrometres long; the extracted
   routes before it read setup -144.4 ps and hold -5.3 ps. The record is
   ``top_route_7.rst``.

.. [13] Overflow of the routed ECO's incremental global route, left to
   the detailed router.

.. [14] Sign-off command on the final database. Every setup miss is the
   reset trigger synchronizer's synchronous reset into the stream
   stations' registers; the extracted routes before the routed ECO read
   -131.5 ps and hold -11.2 ps. The record is ``top_route_8.rst``.

.. [15] Overflow of the routed ECO's incremental global route (682 nets),
   left to the detailed router.

.. [16] Sign-off command on the final database; hold is met at every
   corner (+2.2 ps worst, FF). Every setup miss
   runs from result station 3 into sorter 3; the extracted routes before
   the routed ECO read -26.2 ps. The record is ``top_route_9.rst``.

.. [17] The routed ECO's incremental global route had no overflow; 44 of
   its 1,553 changed nets detoured.

.. [18] Sign-off command on the final database; setup is met at every
   corner, and hold misses at FF at 4 endpoints. The extracted routes
   before the routed ECO read +5.0 ps setup. The record is
   ``top_route_10.rst``.

.. [19] The routed ECO's incremental global route had no overflow; 1 of
   its 216 changed nets detoured.

.. [20] The top's figures, from the sign-off command on the final
   database; the partition's equal run part_route_5's. The top misses
   port skew (51.3 ps against 50) and the bus-track count (60.9% at one
   cut). Flat timing passes at both corners. The record is
   ``release_1.rst``.

.. [21] The top's figures, from the sign-off command on the final
   database after ``make top-hold-eco`` (before it, hold read -11.2 ps
   at FF at two scan inputs); the partition's equal run part_route_5's.
   Port skew 33.9 ps, the bus-track count 52.9% at its fullest cut, and
   only mutants open (25 of 30 against 26). Flat timing passes at both
   corners. The record is ``release_2.rst``.

.. [22] The top's figures, from the sign-off command on the final database
   after a second pass of the hold ECO step, which buffers one scan input
   port (commit 68876db); the first pass failed port_buffers alone. The
   partition's equal run part_route_5's. Setup +71.5 ps, hold +1.6 ps at
   FF, port skew 28.8 ps at SS, and only mutants open (25 of 30 against
   26). Flat timing passes at both corners. The record is
   ``release_3.rst``.

.. [23] The top's figures, from the sign-off command on the final database
   after the hold ECO step of ``make signoff``, with no step run by hand;
   the ECO times paths from input ports against sign-off's reference
   register at each corner (commit 357a577). Both flows repeated run
   release_3's databases byte for byte. Setup +71.5 ps, hold +5.0 ps at
   FF, port skew 28.8 ps at SS, and only mutants open (25 of 30 against
   26). Flat timing passes at both corners. The record is
   ``release_4.rst``.
