.. ======================================================================
.. part_route_4.rst  Partition with the hit count, first build
.. ======================================================================

===================================================================
Run part_route_4: partition with the hit count, sign-off failed
===================================================================

The partition was built from synthesis to GDS with the hit count in the
RTL (commit c455236) and the hold margin raised from 10 to 16 ps (commit
1d74d4f), with ``make part-final`` on 6 threads in a clone of that commit.
It took 77 minutes beside the top's trials. The sign-off run failed on
three checks, each traced to its cause below.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Cells at synthesis                     44,810 (44,018 without the count)
Hold buffers after the tree            6,354 (3,779 in run part_route_2)
Setup slack, sign-off (SS)             +115.0 ps
Hold slack, sign-off (FF)              +9.5 ps (+1.9 ps in part_route_2)
Sign-off                               SIGNOFF FAIL, 25 checks pass;
                                       structure, electrical, faults
=====================================  ==============================

The ``electrical`` check found 84 pins over the 0.32 ns slew limit at SS,
76 of them scan enables of scanner 3 (worst 0.453 ns), all on one net of
96 loads driven by a BUFx10::

    4_cts    net4076  63 pins  driver place4077 BUFx10_ASAP7_75t_L
    5_1_grt  net4076  97 pins  driver place4077 BUFx10_ASAP7_75t_L
    [INFO RSZ-0059] Removed 1 buffers.

The timing repair after the global route removed a buffer of the
``scan_en`` tree, after the slew repair had run, so two of its nets
merged and nothing repaired the slew. The flow now skips buffer removal
(commit bcb60ae).

The ``faults`` check errored because the project's scan check failed on
the clean build: the chains held 1,721, 1,721, 1,721 and 1,718 flops, which
the check refuses as unbalanced. The stitch gave each chain the rounded-up
share and the last one the rest; it now makes the lengths differ by one at
most. The ``structure`` check found an allowance for a constant record bit
18 that no longer matched, since that bit now carries ``qualifying``; the
allowance is dropped. Run part_route_5 has all three fixes.
