.. ======================================================================
.. part_place_1.rst  Partition floorplan and placement at 1.0 GHz
.. ======================================================================

==================================================
Run part_place_1: partition placed on its outline
==================================================

``sdf_part`` with ``SEED_SLOTS`` = 12 was floorplanned on the plan's
outline (die 152.064 x 78.030 um), with the eight macros as four facing
pairs along the spine edge, the M5/M6 grid, scan flops swapped in and
stitched into four chains, clock gates from the RTL, and then globally and
detailed placed. Timing is at the slow corner with 5% OCV on cells and
nets, 10% on the macros, 30 ps setup and 8 ps hold uncertainty and ideal
clocks. The picture is ``part_place.png`` in this folder.

The figures are below.

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
Cells after detailed placement         42,395
Utilization at the first floorplan     72.7% (target 53%)
Utilization after placement            71.5%
WNS, global placement                  +176.5 ps
WNS, detailed placement                +159.0 ps
TNS                                    0
Hold, macro write-address pins         -2.1 ps, before hold repair
SLVT share, placed                     16.9%
Scan chains                            1,680 / 1,680 / 1,680 / 1,679
Placer's congestion estimate           1.07 (weighted)
=====================================  ===========================

The worst functional paths start at the stream input's ``in_start`` and
``sts_ready`` registers, fan out to about 90 loads through one buffer and
end in the association lanes' window adders (a ripple of nine MAJ cells):

.. code-block:: text

   u_stream_in.in_start$_SDFF_PN0_/QN       82.93
   place2887/Y (BUFx10, fanout 91)         262.37
   u_assoc.g_lane[0].u_lane/_2549_/Y       724.92
   ... cell_v_high[10]$_SDFF_PN0_/D        slack 160.17 (MET)

The read-modify-write loop (macro read data, forwarding select, 26-bit add,
``write_data``) has +316 ps. The worst endpoint overall is ``scan_out[3]``,
timed at the functional period in the flow's mode.

Open: the utilization is 19.7 points over the target, because the RTL is
1.7 times the planned size (run part_synth_1). A core of about 16,150 um2
(178 x 91 um) gives 53% and is to be set at RTL freeze. The placer's
congestion estimate above 1 warns that global routing may overflow at
this density. Not run: clock tree, hold repair, routing.
