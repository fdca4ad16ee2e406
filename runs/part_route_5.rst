.. ======================================================================
.. part_route_5.rst  Partition with the hit count, signed off
.. ======================================================================

===========================================================
Run part_route_5: partition with the hit count signed off
===========================================================

The partition was built from synthesis to GDS with ``make part-final`` on
6 threads in a clone of commit bcb60ae (51 minutes), then signed off with
``make part-signoff`` (``--record``) and checked with
``make part-final-checks``. Its RTL has the hit count (commit c455236);
the list bus of commit 31ababb changes only the top. The clone had no lock
folder beside it, so the sign-off's ``lock`` check was not applicable
there, and ``signoff lock`` was run on the same commit's files in the
project instead (LOCK PASS). The picture is ``part_final.png``.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Cells at synthesis                     44,810 (44,018 in part_route_2)
Hold buffers after the tree            6,380 (3,779 in part_route_2)
Utilization, final                     58%
Scan chains                            1,721 / 1,720 / 1,720 / 1,720,
                                       traced and shifted
Clock insertion, slow (min/mean/max)   227.4 / 256.0 / 269.9 ps
Clock skew, slow / fast                42.6 / 30.9 ps
Clock slew, slow                       51.5 ps at sinks, 56.4 ps in
                                       the tree
SLVT share                             13.6%, every flop and clock
                                       cell LVT
Setup slack, sign-off (SS)             +129.8 ps
Hold slack, sign-off (FF)              +10.8 ps (+1.9 ps in part_route_2)
Static IR drop                         0.94% (limit 1%)
Power (sign-off workload)              34.5 mW
Coverage, mutants (own level)          100% lines and branches, 93%
                                       and 80% of mutants
Sign-off                               SIGNOFF PASS, 28 checks
=====================================  ==============================

The hold margin of 16 ps nearly doubled the hold buffers and gave
+10.8 ps at the partition's own FF sign-off, against +1.9 ps with 10 ps.
Flat timing with this partition has not run yet, so the margin left in
the six placements is not measured.
