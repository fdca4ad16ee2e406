.. ======================================================================
.. top_place_1.rst  First top placement against estimated partition views
.. ======================================================================

=======================================================
Run top_place_1: top placed against estimated views
=======================================================

``sdf_top`` was synthesized with the partitions as black boxes,
floorplanned on the plan's outline (488 x 194 um, north row in R0, south
row in MX, a 30 um spine) and globally placed at 1.0 GHz. The partitions
were represented by views estimated from the partition's port list, with
every pin given the partition's 40% budget, because no placed partition
existed yet. Timing is at the slow corner with 5% OCV, 30 ps (``clk``) and
75 ps (``hclk``) setup uncertainty and ideal clocks.

The figures are below.

=========================================  ========================================
Figure                                     Value
=========================================  ========================================
Top's own cells at synthesis               16,518 logic cells (plan 14,000)
``clk`` setup                              WNS -228 ps, TNS -6.04 ns, 81 endpoints
``hclk`` setup                             +333 ps
Crossings (set_max_delay)                  +537 ps
Hold, fast corner                          +4.4 ps
Streams in, tower in, tower out, cand out  +404, +400, +332, +231 ps
=========================================  ========================================

Of the 81 failing endpoints, 57 were in the order queue. Its free-space
check fed a chain of about 20 half and full adders from ``count`` back to
``count`` (1,189 ps). The other 24 were partition ``scan_in`` pins, an
artefact of the estimated view.

Fix: the order queue was rewritten without the space check and deepened
to 32 entries. At most 18 events can wait, because a partition accepts one
window per 150 cycles and each event leaves about 325 cycles after its
start. The top's bench passed unchanged after the fix. The next run uses
views written from the placed partition (run top_place_2).
