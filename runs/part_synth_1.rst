.. ======================================================================
.. part_synth_1.rst  First full-size synthesis of the partition
.. ======================================================================

==============================================
Run part_synth_1: partition cell count
==============================================

The first full-size synthesis of ``sdf_part`` (hierarchical, WC corner,
LVT first with SLVT allowed, flops mapped to scannable cells) was run to
count cells against the plan's 26,000 and to set ``SEED_SLOTS``.

The count by unit, with 16 seed slots, is below.

==============================  ========
Unit                            Cells
==============================  ========
Bank queues (4)                 14,344
Bank slices without queue (4)   6,036
Scanners (4)                    9,815
Divider                         5,056
Association lanes (2)           5,300
Seed loader                     2,022
Scan unit control and emitter   2,613
Partition glue and ports        2,024
Macros                          8
Total                           47,218
==============================  ========

The partition is 1.8 times the planned size. The seed comparators, which
the plan expected to dominate, are about 15% of it. The coalescing queues
(added for the second review's bank overflow case), the scan unit with its
divider and the synchronous reset on every register were not in the
plan's estimate. ``SEED_SLOTS`` was set to 12, the lowest value the
architecture accepts, which comes nearest the plan. The resynthesis gave
44,018 cells, of which about 6,600 are buffers inserted by the tool and
6,719 are flops. SLVT is 22.0% of the synthesized cells against the
limit of 32%. The size stays within the specification's cell limit
(52,000) and the sign-off's 1.5 times that for the synthesized netlist,
so the miss is listed against the plan, and the partition's outline
follows from it (run part_place_1).
