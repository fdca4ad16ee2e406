.. ======================================================================
.. top_place_2.rst  Top placement with views of the placed partition
.. ======================================================================

=========================================================
Run top_place_2: top placed with the partition's views
=========================================================

``sdf_top`` was resynthesized with the rewritten order queue and
``SEED_SLOTS`` = 12, its flops were swapped to scan flops by odb (4,838
flops; the 24 synchronizer stages left out), and it was floorplanned and
placed against LEF and Liberty views written from the placed partition
(run part_place_1), one corner a session, from the partition's
constraints without the driving cell and without derates, since the top
applies its own. The chains were stitched by location after global
placement: chains 0 to 5 through partition k's four chains, chain 6 with
4,631 ``clk`` flops and chain 7 with 207 ``hclk`` flops. Timing is at the
slow corner with 5% OCV, 30 ps (``clk``) and 75 ps (``hclk``) setup
uncertainty and ideal clocks. The picture is ``top_place.png`` in this
folder.

The figures are below, with run top_place_1 for comparison.

=============================  ======================  ======================
Figure                         top_place_1             top_place_2
=============================  ======================  ======================
Partition views                estimated               from placed partition
``clk`` WNS, global placement  -228 ps                 +38.5 ps
``clk`` WNS, after legalizing  n/a                     +34.5 ps
``clk`` TNS                    -6.04 ns                0
``hclk`` setup                 +333 ps                 +725.9 ps
Crossings (set_max_delay)      +537 ps                 +444.7 ps
Hold, fast corner, ``clk``     +4.4 ps                 +8.9 ps
Top's own cells, synthesized   16,518 logic cells      22,251 (4,892 flops)
=============================  ======================  ======================

The worst path runs from the order queue's read pointer through the
32-entry head mux (about 218 ps), the partition select and about 400 um
of spine wire to the 24-way mux over the six sorters' holding registers,
and ends at ``u_merger.word_data[48]`` (arrival 906.8 ps, required
941.4 ps). The order queue's own loop has +138.8 ps, the result stations
to the sorters +146.8 ps, the merger to ``cand_data`` +202 ps.

The top's own cells are 59% over the plan's 14,000 at synthesis. The six
sorters with their result stations and double-buffered holding registers
are about 1,870 cells each.

Open: the views carry no clock insertion delay, since the partition has
no clock tree yet, and must be written again after it. The margin of
+34.5 ps is thin before the top's clock tree. Registering the order
queue's head one cycle ahead would shorten the worst path without a
change of latency. Not run: clock tree, hold repair, routing, scan shift
simulation.
