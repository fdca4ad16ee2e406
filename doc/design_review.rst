.. ======================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ======================================================================

===========================
Sundowner-SDF design review
===========================

1. Scope
========

The plan was reviewed before design work against the requirements alone.
Each fault was shown with a concrete failing case, worked through the plan
step by step, and the plan was then changed. The faults R1 to R11 come from
that review. S1 to S6 were found when the revised plan was worked through
in the same way. The fixes are part of the Sundowner-SDF specification and
the Sundowner-SDF interface specification. T1 was found later, by the bus
plan's track count and the top's first global route (run top_route_1). R12
to R14 were found by reading the design at RTL freeze, its run records and
its reports, without running a flow. U1 to U3 were found by reading the
requirements and the specifications alone and working cases through the
wider spine of T1 and the hit count of R13.

A fault is rated high when legal traffic or a legal reset loses or corrupts
results, stalls the output or breaks a budget, and medium when it degrades a
result or holds only outside the stated traffic. The last column of the
findings table names the testbench run and case (``run:test``), or the
check or flow run, that shows each fix. The outcome of each is given in
section 3.

2. Findings
===========

The findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - After a trigger reset, windows dropped during the partitions' memory
       clear were still pushed into the order queue at the port's ``start``.
       The merger then waited for records that never came, and later events
       left out of order or not at all.
     - high
     - The order queue is pushed by each partition's acceptance pulse. A
       dropped window gives neither a pulse nor records, and no window is
       accepted until the partitions are ready.
     - ``resets:r1_trigger_reset_mid_traffic``, also run in
       ``random_start``
   * - R2
     - Counted from an event's actual last cell, the 200-cycle bound cannot
       be held by an event-ordered output with a 128-cycle scan, because a
       short event can end 124 cycles before the event ahead of it.
     - high
     - The latency is fixed and counted from the end cycle of the window
       (181 cycles planned). The last-cell figure is printed and listed as
       not met, with this reason.
     - ``workload`` figures ``event_latency`` and
       ``event_latency_last_cell``, ``review:r2_short_behind_long``
   * - R3
     - A trigger reset alone broke the configuration toggle handshake. After
       an odd number of writes it replayed old data, after an even number it
       lost the update, and a counter read in flight returned a register in
       reset or hung.
     - high
     - ``rst_n`` is also synchronized into ``hclk``. Either reset clears both
       sides of the handshake, counter accesses during a trigger reset end
       with ERROR, and the whole configuration is sent once after both
       resets end.
     - ``resets:r3_reset_in_handshake``,
       ``ahb:r3_first_access_after_reset``
   * - R4
     - With seeds taking whole cycles, a full window with an odd seed count
       did not fit (15 seeds and 285 cells need 151 cycles). A lane-0 seed
       packed beside a lane-1 cell was not seen by that cell.
     - high
     - A lane-0 seed may share a cycle with a lane-1 cell, and association
       compares one stage after the seed load. A seed after a cell is
       dropped and counted.
     - ``protocol:r4_odd_seeds_full_window``,
       ``protocol:r4_seed_after_cell``
   * - R5
     - One configuration sample at ``start`` served two events, because an
       event's scan runs into the next event's window. ``T_CAND`` was
       applied in the top long after the event.
     - medium
     - Each event buffer keeps its own configuration copy, and the partition
       sets the qualifying flag in each record.
     - ``review:r5_config_back_to_back``
   * - R6
     - A start at layer 29 to 31 ran the four-layer time window into the next
       cluster or never started its division in the last round. With
       ``T_START = 0`` and a "reaches" test, empty slots gave 0/0.
     - medium
     - The time window stops at layer 31, and the start layer is the first
       whose cumulative energy exceeds ``T_START``, so both divisors are
       nonzero.
     - ``review:r6_late_start_layers``,
       ``review:r6_zero_start_threshold``
   * - R7
     - Truncating each energy-time term biased the weighted time low by about
       15.5 divided by the mean cell energy, more than one count for cells of
       energy 12.
     - medium
     - Each term is rounded, ``(energy * time + 16) >> 5``, with the same 17-
       and 26-bit widths.
     - reference model and ``review:r7_low_energy_rounding``
   * - R8
     - A 20 um spine had 546 usable horizontal tracks, and its worst cut
       needed 592 before any local wiring.
     - high
     - The spine is 30 um, configuration goes over a narrow addressed bus,
       the sorters sit beside their partitions and one candidate bus leaves
       the block. Every cut stays within 60% of the usable tracks. The
       30 um spine was widened again under T1.
     - planned track table of the Sundowner-SDF bus plan, section 4.1;
       the top's global route; bus-track count (``make bus-tracks``) of
       the routed top
   * - R9
     - A 136 x 76 um partition started near 58% utilization with 4,500 scan
       flops, not 53%, and reached about 60% after hold repair at the macro
       inputs.
     - medium
     - Utilization is measured at the first floorplan and the outline set
       from it: 177.98 x 91.26 um, with channels of 27.8 um at the macro
       pins.
     - utilization check at the partition's floorplan
   * - R10
     - The kit's macro Liberty charges about 5.4 mW per macro at 1 GHz, and
       sign-off adds the specified 2 mW on top, so the IR-drop split was
       sized for far too little current.
     - medium
     - The flow reads a run-time view of the Liberty without internal power,
       so each macro counts at 2 mW, marked as an estimate.
     - sign-off ``power`` and ``ir`` checks of the partition and the top
   * - R11
     - Both lanes can reach one slice at twice its service rate (one cluster,
       lanes on layers 8 and 12), dropping updates of a clean event.
     - medium
     - The lane rule is stated (ascending layers, lanes at most one layer
       apart). Traffic outside it is counted and flagged.
     - ``workload``, ``hazards:r11_lanes_four_layers_apart`` (the failing
       case), ``hazards:s1_distinct_address_burst`` (flag and count)
   * - S1
     - Within the lane rule, lane 0 on cluster 0 and lane 1 on cluster 4 of
       one layer send two updates per cycle to one slice at different
       addresses. The 8-entry queue overflows after eight cycles in clean
       traffic.
     - high
     - The queues coalesce. An update to a waiting address is added into
       that entry, so this case holds two entries. A burst of new distinct
       addresses at two per cycle into one slice is still legal and drops
       updates from its eighth cycle, up to 57 in a window. It is flagged and
       counted, and no deeper queue is used because the buffer-reuse margin
       is 5 cycles.
     - ``hazards:s1_two_lanes_clusters_0_4``,
       ``hazards:s1_eight_addresses_coalesce``,
       ``hazards:s1_full_queue_to_end_cycle``,
       ``hazards:s1_distinct_address_burst``
   * - S2
     - Each reset's synchronizer asserted asynchronously into registers of
       the other clock domain, which keeps running. A trigger reset alone
       could reach the ``hclk`` side of the handshake between its clock
       edges and leave it partly reset, and likewise for ``hresetn`` in the
       ``clk`` domain.
     - high
     - Two ordinary flops follow the asynchronously asserted stage before any
       register of a domain that keeps running.
     - ``resets:s2_trigger_reset_alone``,
       ``resets:s2_fabric_reset_alone``; sign-off ``crossings`` check of
       the top
   * - S3
     - An event's configuration copy is replaced when the event two later on
       the same stream starts (end + 151 at the earliest), while the event's
       last divisions run until end + 168. The last round's records used the
       next event's thresholds.
     - high
     - Found and qualifying flags, the fraction numerator and the truncation
       flag are latched at the end of each cluster's scan and carried through
       the divider queue to the emitter.
     - ``review:s3_config_change_same_buffer``
   * - S4
     - Rounding takes the latest cluster times to 256.0 (one cell of energy
       1 at time 255), which wraps to 0 in the 12-bit field and reports the
       latest shower as the earliest.
     - medium
     - The time quotient saturates at 255.9375.
     - ``review:s4_time_saturation``
   * - S5
     - No minimum reset length was given. A short ``rst_n`` pulse released
       the merger while an acceptance pulse sent before the reset was still
       on its way back from a partition, leaving a false entry in the order
       queue, so the merger waited for an event without records.
     - high
     - Minimum reset lengths are specified. The merger's reset is stretched
       over the partitions' reset and the return path of the acceptance
       pulses.
     - ``resets:s5_minimum_length_pulse``
   * - S6
     - After ``hresetn`` alone, the configuration words reached the
       partitions one at a time while windows were running, so events
       sampled a mix of old and reset values.
     - medium
     - Partitions write the words into a shadow set, and a commit word makes
       the whole set live in one cycle.
     - ``resets:s6_fabric_reset_mid_traffic``
   * - T1
     - The plan's track count of the spine leaves out the sorters' lists to
       the merger, four 44-bit entries each. With them the inner cuts of a
       30 um spine need 86% to 94% of the usable tracks, against 60%, and
       the top's global route overflowed in the spine (40,187 at its tenth
       extra iteration, run top_route_1).
     - high
     - The spine is 49.95 um and the die 565.92 x 241.11 um. The wider
       spine alone did not meet the limit (U1, U2).
     - bus-track count; the top's global route and detailed route
   * - R12
     - Each bit of the south row's streams runs about 214 um of M7 from the
       north strip to its station in the south strip with no repeater, so
       60 station inputs read up to 0.536 ns of slew at SS against 0.32 ns
       (run top_route_10).
     - high
     - A fixed BUFx4 repeater on each of the 300 runs at the spine's centre
       line, x2 port registers and the stations' input gates fixed beside
       the stations, sized in the Sundowner-SDF bus plan, section 3.1. The
       latency stays 3 cycles. Every global route of the top runs with M8
       as its top layer at no capacity, so that M7 stays open over the
       partitions and the runs are not detoured round them.
     - sign-off ``electrical`` check of the top; stream-latency trace
   * - R13
     - The profile word's hit count is summed and stored, but no scanner,
       record or port reads it, so a mutant that counts every lane-0 update
       as a pair survived.
     - medium
     - The scanner sums the count over the time window and saturates it at
       127. It travels in record bits [47:41] and candidate bits [6:0]. The
       record stays 48 bits, because the slot follows from the record's
       position and no consumer read ``seeded`` or ``found``.
     - ``review:r13_hit_count``
   * - R14
     - The top's tree spreads its ``clk`` registers over 102.3 ps at a mean
       insertion of 578 ps, and its tree stage adds 7,680 hold buffers, a
       third of the top's cells, many in the spine.
     - medium
     - A common delay line with taps feeds every branch of the top, each
       sorter and each column of spine registers gets its own driver, the
       tree's wire estimate is on M6 and chain 6 visits one clock branch at
       a time. A hold ECO on the routed database is to repair what is left.
     - the top's clock report and hold-buffer count; sign-off ``slack`` and
       ``clocks`` checks; flat timing of both levels
   * - U1
     - With the grid's via stacks the spine has 803 usable tracks, so a cut
       may use 481. The bus plan's own count needs 706 to 772 tracks at the
       six inner cuts (88% to 96%), because every sorter's four entries
       cross the spine to the merger, and 828 (103%) once the entries carry
       the hit count (207 wires a list).
     - high
     - The sorters share one 52-wire list bus. After the merger's
       ``consume`` a sorter sends its four entries one a cycle from a send
       register of its own, which is zero at all other times, and the
       registers meet by OR from west to east. The candidate ports are the
       same cycle for cycle, and the planned worst cut needs 417 tracks
       (52%).
     - the eight testbench runs, and a comparison of every ``cand_*``
       cycle with the full-list RTL in each; planned track table;
       bus-track count of the routed top
   * - U2
     - The routed count that closed T1 did not measure the plan's budget. It
       counted M4 and M6 only, while in run top_route_10 the router put up
       to 283 bus wires a cut on M2 and M3, among them at least 47 tower
       wires at channel 1-2. M6 alone carried 47.4% to 90.5% of its 116
       usable tracks.
     - medium
     - The track count charges bus wires on M2 and M3 against the usable
       tracks and reports each layer's share.
     - ``make bus-tracks`` on the routed tops of runs top_route_10 and
       top_route_11
   * - U3
     - The hit count includes cells of zero energy, which add nothing to the
       time, while the interface specification gave it as the number of
       cells behind the time. One cell of energy 500 and 126 cells of energy
       0 in the time window give 127 hits and the time of one cell.
     - medium
     - The count is defined as every cell of the time window, zero-energy
       cells included, as the profile word counts them, and the claim is
       withdrawn.
     - ``review:r13_hit_count`` (a zero-energy cell in the merged-pair
       window)

3. Status
=========

The testbench cases named above passed in the top's sign-off ``bench``
check of run release_1, which runs all eight testbench runs on the RTL of
commit 05e2d13. Every figure below comes from run release_1, the release
1.0 run of ``make signoff`` from a clean clone, whose partition repeated
run part_route_5 exactly, except those of R8, T1 and R14, which come from
run release_2 (release 1.1: ``make signoff`` from a clean clone of commit
85fa4e2, then the hold ECO on the top's final database). Run release_3
(release 1.2) repeated the partition and passed all eight runs again with
the mended configuration sender. Run release_4 (release 1.3) repeated
both levels' databases of run release_3 byte for byte. The status of each
finding is listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 12 63 20

   * - Id
     - Status
     - Outcome
     - Release run
   * - R1
     - fixed
     - Case passes in ``resets`` and ``random_start``.
     - no
   * - R2
     - fixed, one reading not met
     - ``event_latency`` 176 against 200 (196 for six windows that start
       in one cycle), and ``review:r2_short_behind_long`` passes.
       The latency from the last cell is not met against 200, by design,
       with its bound in the Sundowner-SDF specification, section 5.2.
     - no
   * - R3
     - fixed
     - Both cases pass.
     - no
   * - R4
     - fixed
     - Both cases pass.
     - no
   * - R5
     - fixed
     - Case passes.
     - no
   * - R6
     - fixed
     - Both cases pass.
     - no
   * - R7
     - fixed
     - Case passes against the reference model.
     - no
   * - R8
     - fixed
     - The 30 um spine overflowed (T1) and was widened. On the routed top
       the global route has no overflow, and the bus-track count reads
       32.4% to 52.9% of the 803 usable tracks (run release_2). In run
       release_1 it failed at partition 1's west edge (489 wires against
       481), where about 65 local nets of the host side's units crossed;
       those units now sit in the south row's west channel and west of
       it, and that edge counts 398.
     - done
   * - R9
     - fixed
     - 53.1% at the floorplan of the frozen outline (runs part_route_1 and
       part_route_2), 58% final with the hit count and the 16 ps hold
       margin (run part_route_5).
     - no
   * - R10
     - fixed
     - Static IR drop 0.94% against 1% in the partition and 1.59% against
       2% at the top, both estimates on the run-time macro view. The
       ``power`` and ``ir`` checks pass at both levels.
     - no
   * - R11
     - fixed
     - The workload drops nothing. The failing case now drops nothing,
       because the queues coalesce (S1), and the address burst shows the
       flag and a nonzero count.
     - no
   * - S1
     - fixed, one case by design
     - The four cases pass. The distinct-address burst still drops
       updates and flags them, as the fix states.
     - no
   * - S2
     - fixed
     - Both cases pass, and the top's ``crossings`` check passes.
     - no
   * - S3
     - fixed
     - Case passes.
     - no
   * - S4
     - fixed
     - Case passes.
     - no
   * - S5
     - fixed
     - Case passes.
     - no
   * - S6
     - fixed
     - Case passes.
     - no
   * - T1
     - fixed
     - The overflow is gone (0 after global route, 0 violations after the
       detailed route and after the routed ECO), and every cut is within
       the 60% limit (R8).
     - done
   * - R12
     - fixed
     - The ``electrical`` check passes with no pin over 0.32 ns, against
       95 in run top_route_10 (94 on stream runs) and 2 in run
       top_route_11, which the routed ECO's 15% slew margin removed. The
       stream-latency trace reads 3 cycles for all 600 bits.
     - done
   * - R13
     - fixed
     - Case passes, and it fails with every lane-0 update counted as a
       pair, a merged pair counted as one or three, and saturation at 128.
     - no
   * - R14
     - fixed
     - Hold buffers of the tree stage 4,056 (7,680 in run top_route_10).
       The ``slack`` check passes (setup +74.5 ps, hold +5.1 ps at FF),
       and so does flat timing (hold +3.6 ps fast, +7.0 ps or more into
       the partitions). Port skew 33.9 ps against 50 ps at SS (51.3 ps in
       run release_1), with the port branches set by their earliest
       register. The hold ECO on the final database
       (``make top-hold-eco``) fixed the two scan inputs that the routed
       ECO left at -11.2 and -2.3 ps, and is now a step of ``make
       signoff``.
     - done
   * - U1
     - fixed
     - The eight testbench runs pass and their ``cand_*`` ports matched
       the full-list RTL cycle for cycle. On the routed top the six inner
       cuts are within 60%.
     - no
   * - U2
     - fixed
     - The count fails run top_route_10 at five cuts (56.4% to 83.8%) and
       run top_route_11 at one cut (62.1%, see R8).
     - no
   * - U3
     - fixed
     - Case passes. The interface specification defines the count with
       zero-energy cells included.
     - no

Run release_1 is the first to build the top on the signed-off partition.
The rows marked done in the last column take their figures from the
release runs. Of the four findings that run top_route_11 left open, R12
was fixed in run release_1, and R8, T1 and R14 are fixed in run
release_2. The other rows rest on the RTL and the testbench, which the
release runs checked again without change.
