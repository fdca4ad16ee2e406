.. ======================================================================
.. top_route_1.rst  Top clock tree and global route on the 30 um spine
.. ======================================================================

======================================================
Run top_route_1: global route overflows in the spine
======================================================

``sdf_top`` was placed on the plan's floorplan, scaled to the partition of
177.984 x 91.26 um (die 565.92 x 221.13 um, spine 29.97 um), against
views written from the routed partition of run part_route_1, one corner a
session. The clock tree was built with the partitions' insertion delay
from those views, the port budgets were read again against the built tree
and timing was repaired with a hold margin of 10 ps.

The tree builder put the six partitions' clock pins and the sorters' clock
gates on a macro tree and balanced them with delay buffers. The partitions'
registers came 14 to 41 ps before the top registers' mean at the slow
corner. The top's own ``clk`` registers spread over 170.7 ps (slow) and
117.9 ps (fast).

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Hold buffers after the tree            9,132 (3,693 endpoints)
Setup WNS after the tree               -159.6 ps
Worst path                             result station 3 to sorter 3,
                                       five hold buffers on its start
Global route overflow                  40,187 at the tenth extra
                                       iteration, still falling slowly
=====================================  ==============================

The overflow lay in the spine rows (y 90 to 130 um, 30,500 of it) and along
the middle of the die (x 300 to 350 um), mostly horizontal:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   violation type: Horizontal congestion
       srcs: net:_06198_ net:u_sorter\[0\]/net8807 net:list_entry\[127\] ...
       comment: capacity:22 usage:24 overflow:2

The sorters' lists to the merger, four 44-bit entries from each of six
sorters, cross the inner cuts of the spine besides the tower, candidate and
configuration buses. The bus plan's count gives 706 to 772 tracks there
against 492 (60% of the usable tracks of a 30 um spine). The run was
stopped, and the spine was widened to 49.95 um (run top_route_2). Not run:
detailed routing, fill, GDS.
