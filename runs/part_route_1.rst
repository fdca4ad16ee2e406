.. ======================================================================
.. part_route_1.rst  First routed partition and its sign-off run
.. ======================================================================

=====================================================
Run part_route_1: partition to GDS on its new outline
=====================================================

``sdf_part`` was taken from synthesis to GDS on the outline that the first
floorplan's measurement called for (177.984 x 91.26 um), with the clock
tree, hold repair, global and detailed routing, fill and the final report,
and then run through the whole sign-off at its own level. It was built
from commit 6ab6ede.

The first clock tree step stopped in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 5902 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 9225 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With a hold margin of 20 ps, every scan connection between neighbouring
flops was a violation. At 10 ps, 2,544 endpoints were repaired with 4,129
buffers (+3.5% area). The register file inputs, which need 50 ps of hold,
set the worst hold before repair (-33.2 ps at a write address).

The figures of the run are below.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Utilization at the first floorplan     53.1%
Utilization, final                     55.7%
Cells, final                           48,205
Clock tree                             BUFx12, 6 to 8 levels, 33 clock gates
Setup WNS, global route                +23.0 ps (flow estimate)
Detailed route                         0 violations after 5 iterations
Setup slack, sign-off (SS / TT / FF)   +144.2 / +214.8 / +253.9 ps
Hold slack, sign-off (SS / TT / FF)    +17.0 / +9.3 / +0.2 ps
Clock latency, skew (SS)               233.0 ps, 47.6 ps
Power (sign-off workload)              34.1 mW, 17.0 mW of it macros
Static IR drop                         0.96% (limit 1%)
SLVT share                             15.5%
=====================================  ==============================

The sign-off run ended SIGNOFF FAIL with 24 checks passed. Its failures
and what followed are below.

==========  ============================================  ==================================
Check       Failure                                       Fix
==========  ============================================  ==================================
structure   ``res_data[18]`` and ``sts_queue_drop[1]``    both constant by the interface
            constant                                      specification, listed under
                                                          ``[[allow]]``
clocks      103.5 ps clock slew at 10 register clock      each register file gets a leaf
            pins (limit 60)                               clock buffer of its own (run
                                                          part_route_2)
gatesim     from all ones, ``cand_valid`` high in reset   the merger's reset asserts with
                                                          the domain's; only its release is
                                                          stretched
mutants     22 of 30, 13 of 20, on the workload run only  the partition runs all eight bench
                                                          runs: 26 of 30, 16 of 20
record      no row in ``runs/signoff.csv``                recorded after the last run
==========  ============================================  ==================================

The clock slew came from the leaf net that also took a register file's two
clock pins, 13.8 um from the leaf's registers. A separate check of the
clock tree cells found 295 dummy loads that the tree builder had taken
from SLVT, which the specification's rule for clock cells does not allow;
run part_route_2 swaps them by ECO. Fast-corner hold inside the partition
is 0.2 ps, so flat timing must show whether the top's copies keep it.
