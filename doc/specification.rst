.. ======================================================================
.. specification.rst  Design, floorplan, clocking and budgets
.. ======================================================================

===========================
Sundowner-SDF specification
===========================

1. Design
=========

Sundowner-SDF finds the start depth and the energy-weighted time of
late-starting showers in one 120-degree endcap sector of the calorimeter, for
the Level-1 trigger. The trigger ASIC holds three copies, one per sector. Six
time-multiplexed cell streams enter the block, each carrying one event in a
150-cycle window. Stream k feeds partition k, so each partition takes every
sixth event, and the block sustains one event per 25 cycles (40 MHz at the
1.0 GHz trigger clock).

Each partition (``sdf_part``) accumulates a longitudinal profile for each
seeded cluster in SRAM, scans it for the shower start and the weighted time,
and sends one record per seed slot to the top. The top (``sdf_top``) keeps
the four deepest qualifying clusters of each event and sends them out in
event order as 64-bit candidate words. The top also holds the AHB-Lite
register port and passes the 288-bit tower-sum bus from the tower builder
(west) to the link serializer (east) through two flop stages.

The block is built in ASAP7. The two levels and their planned sizes are
listed below.

==========  =========  ===================  ====================================
Level       Instances  Planned cells (own)  Macros
==========  =========  ===================  ====================================
sdf_part    6          26,000               8 x ``fakeregfile_128x64`` (1R1W)
sdf_top     1          14,000               6 x ``sdf_part``
==========  =========  ===================  ====================================

The number of seed comparators in a partition is set by ``SEED_SLOTS``, which
drives most of the partition's logic area. The accepted range is 12 to 16,
with 16 planned. Memory, records and throughput do not depend on it, because
the banks are always sized for 16 clusters and each window gives 16 records.

.. note::

   SEED_SLOTS is 12. The first full-size synthesis of the partition, with 16
   slots, gave 47,218 cells against the planned 26,000, and 12 slots, the
   lowest value accepted, comes nearest. The partition stays larger than
   planned because the coalescing bank queues (about 3,200 cells each), the
   scan unit with its divider (about 12,400) and the synchronous reset on
   every register were not in the plan's estimate.

The ports, registers, word formats and ordering rules are defined in the
Sundowner-SDF interface specification, which takes precedence over this
document where the two differ.

2. Framing and formats
======================

2.1 Windows
-----------

Every stream works in fixed windows of 150 cycles, opened by ``start`` and
closed 149 cycles later in the end cycle. Each cycle carries up to two 48-bit
words (lane 0 and lane 1), so a window holds at most 300 words. Seed words
lead the window, and a lane-0 seed may share a cycle with a lane-1 cell.
Both lanes carry cells in ascending layer order and stay within one layer of
each other. This is the lane rule, on which the queue sizing of section 3.3
rests. The framing faults and their outcomes are listed in the interface
specification, section 5.1.

Processing is scheduled from the window and not from the data, so each
latency in this document counts from the end cycle at the port, and the
latency of the block is fixed.

2.2 Formats and widths
----------------------

The stream word, profile word, result record and candidate word are defined
in the interface specification, sections 4.1 to 4.4. The widths of the
profile word follow from a full window of 300 cells, as shown below.

==================  ============================  ==========  =====
Field               Largest value                 Needs       Width
==================  ============================  ==========  =====
count               300                           9 bits      9
esum                300 x 16,383 = 4,914,900      23 bits     23
energy-time term    (16,383 x 255 + 16) >> 5      17 bits     17
                    = 130,552
et                  300 x 130,552 = 39,165,600    26 bits     26
==================  ============================  ==========  =====

The 58 bits fit the 64-bit macro word with 6 bits to spare, written as zero.

2.3 Energy-time rounding
------------------------

Each cell adds ``(energy * time + 16) >> 5`` to the energy-time sum. A
truncated term (without the 16) loses 15.5/32 of a unit on average, which
biases the weighted time low by about 15.5 divided by the mean cell energy,
more than one time count for cells of energy 12. The rounded term has an
error within half a unit either way and no such bias. The rounding costs no
width, as the table above shows.

2.4 Time saturation
-------------------

The time field is ``512 * ET4 / E4`` in 8.4 fixed point, 12 bits. Rounding can
lift the ratio above the largest cell time. A single cell of energy 1 at time
255 adds a term of ``(255 + 16) >> 5 = 8``, and ``512 * 8 / 1 = 4096``, which
would wrap to 0 and report the latest shower as the earliest. 256.0 is the
largest value that the ratio can reach, so the quotient saturates at 4095
(255.9375).

3. Partition
============

3.1 Units
---------

The partition's units are listed below in data-flow order.

=======================  ===================================================
Unit                     Function
=======================  ===================================================
Stream input             Registers the stream at the pins. Tracks the window
                         and the event parity, which selects buffer 0 or 1.
                         At an accepted ``start`` it copies the live
                         configuration for that buffer and pulses
                         ``sts_accept``.
Configuration            Shadow set, written from the configuration bus, and
                         live set, loaded from the shadow set on a commit.
Seed loader              Loads up to ``SEED_SLOTS`` seeds (u, v) in arrival
                         order, lane 0 first.
Association              Compares each cell with every loaded seed, both
                         lanes in parallel, one stage after the seed load.
                         The lowest-numbered matching seed wins.
Lane merge               Joins two updates to one cluster and layer into one
                         (sums added, count 2).
Bank crossbar            Sends each update to slice
                         ``(layer + cluster) mod 4`` of the active buffer.
Bank queues (x4)         Eight entries, two write ports, one read port. An
                         update to an address that already waits is added
                         into that entry.
Bank slices (x4)         Two macros, one per buffer, at address
                         ``{cluster, layer[4:2]}``, with the
                         read-modify-write pipeline and the scanner's read
                         and clear port.
Profile scanners (x4)    Scanner s reads clusters s, s+4, s+8 and s+12, one
                         layer per cycle, and finds the start layer, the
                         fraction numerator and the four-layer sums of
                         energy, energy-time and hit count.
Divider                  One pipelined divider for the four scanners, one
                         quotient per cycle, fed by a queue that carries
                         each cluster's latched fields.
Result emitter           Forms one 48-bit record per seed slot and drives
                         the partition's record port.
=======================  ===================================================

At layer L, scanner s reads slice ``(L + s) mod 4``, so the four scanners
do not meet on a slice. Each word is written back as zero in the cycle after
its read, which clears the buffer for its next event without a separate pass.

After a reset the partition clears both buffers in 128 cycles and raises
``sts_ready`` only when the clear is done and a commit has arrived. Windows
that start before that are dropped without an acceptance pulse.

3.2 Read-modify-write pipeline
------------------------------

Each slice updates its macro in three stages. In R the queue head's address
is applied to the macro. In A the read data pass a three-way forwarding
select and the three adders (9, 23 and 26 bits), and the sum is registered.
In W the sum is written. An update one behind its predecessor on the same
address takes the operand from the W register, and one two behind from a
register that holds the last written word, because the macro's read in the
cycle of a write to the same address is not used. Address compares are made
in R and include the buffer bit, so that A holds only the select and the
adders.

The A stage is the loop that must close every cycle beside the macros. Its
budget at the slow corner is derived below.

======================================================  ========
Item                                                    ps
======================================================  ========
Clock period                                            1,000
Macro clock-to-output, 218 typical with 10% derate      -240
Setup uncertainty                                       -30
Setup at the capture register, at the macro's figure    -50
Left for select, 26-bit add and wire                    680
After 5% OCV on the data path (680 / 1.05)              about 650
======================================================  ========

The macro figures come from a typical-only Liberty and are estimates. The
budget assumes that the macro clock pins and the A register are balanced in
the clock tree. Each slice's logic is placed in the channel at its macro pins
to keep the wire short (section 7.2).

3.3 Bank queues and the lane rule
---------------------------------

A slice retires one update per cycle and can receive two. Under the lane rule
two updates of one cluster on adjacent layers go to different slices, and two
updates of one cluster on the same layer are merged. Two clusters that differ
by 4, 8 or 12 on the same layer reach the same slice at different addresses.
With lane 0 on cluster 0 and lane 1 on cluster 4 of one layer, a plain queue
grows by one entry per cycle and overflows in clean traffic.

The coalescing queue removes that case. An update whose address matches a
waiting entry is added into it at full width (the head, which leaves in that
cycle, is not matched, and the pipeline forwards to it instead). The queue
then holds at most one waiting entry per address, and the clusters 0 and 4
case settles at two entries. While both lanes stay on one layer, a slice has
only four addresses of that layer, so it holds at most four entries from it.

The lane rule does not bound the number of new addresses, and a burst of new
distinct addresses into one slice can still overflow the queue. The worst
case puts the lanes on alternate layers (lane 0 on layer L, lane 1 on
L + 1, then L + 2 and L + 3), each sending one cell to each of the four
clusters that map to the chosen slice on its layer. Every update is then a new
address. The queue gains one entry per cycle, holds all eight after the
seventh cycle, and drops one update in each later cycle of the burst. With
all 16 clusters seeded, the 32 layers allow such a burst to last 64 cycles,
with 57 updates dropped. Four clusters, one of each residue modulo 4, still
give 16 cycles and 9 drops. Such updates are counted in
``QUEUE_DROPS`` and set ``truncated`` in all 16 records of the window. A
deeper queue is not used, because its drain time would come out of the
buffer-reuse margin of section 5.3.

3.4 Scan, division and records
------------------------------

The scanners work in four rounds of 32 layers, one cluster each per round.
With ``C(L)`` the cumulative energy, the start layer ``L*`` is the first with
``C(L*) > T_START``, so that ``E(L*)`` is nonzero and the fraction numerator
``T_START - C(L*-1)`` is smaller than ``E(L*)``. The time window runs from
``L*`` to ``min(L* + 3, 31)``, so it does not reach into the next cluster and
its sum ``E4`` contains ``E(L*)``. The formulas are in the interface
specification, section 5.3.

The hit count is summed over the same layers as ``E4`` and ``ET4``. Like the
profile word's count it needs 9 bits, because a window holds at most 300
cells, and it is saturated to the record's 7 bits when the cluster's scan
ends.

Each found cluster needs two divisions, the start fraction and the time. At
the end of each cluster's scan the scanner latches its qualifying flag, start
layer, fraction numerator, four-layer sums, hit count, energy and the
window's truncation flag, and these travel with the divisions through the
divider queue to the emitter. The reason is that an event's configuration
copy belongs to its buffer and is replaced when the event two later on the
same stream starts, at end + 151 at the earliest, while the event's last
divisions complete at end + 168 (both counted at the partition, section
5.3).

The emitter sends the 16 records in four groups of four consecutive cycles,
one group per round, at fixed offsets from the end cycle. No found flag
travels with the divisions. A found cluster has a nonzero ``E(L*)``, so at
least one cell lies in its time window, and the emitter takes a nonzero hit
count as found when it zeroes the depth and time of the other records.

4. Top
======

4.1 Units
---------

The units of the top are listed below.

=======================  ===================================================
Unit                     Function
=======================  ===================================================
Stream stations          A port register at the north edge and one station
                         for each stream bit, so that each partition's
                         input register is 3 cycles from the port.
Tower bus                Two flop stages, the first within 20 um of the west
                         edge and the second within 20 um of the east edge.
Result stations          One register stage on each record bus, in the
                         spine.
Sorters (x6)             A top-4 insertion sorter per partition over the
                         qualifying records, deepest first and ties to the
                         lower slot, beside that partition's record pins,
                         with a send register onto the shared list bus.
Order queue and merger   A queue of partition numbers, pushed by the
                         acceptance pulses, and the merger, which takes each
                         event's four entries from its sorter in start order
                         and registers the candidate words at the east edge.
AHB-Lite port            Registers, counters and the configuration transfer
                         in the ``hclk`` domain.
Reset and test control   Reset synchronizers for both clocks, reset
                         stretching and the registered fan-out to the
                         partitions.
=======================  ===================================================

4.2 Merger sizing
-----------------

Because the order queue is pushed by acceptance pulses, a window that a
partition drops is not waited for. An entry lives from the acceptance pulse
(about start + 5 at the top) until the event's last word (start + 149 + 181 =
start + 330). Windows on one stream start at least 150 cycles apart, so at
most three events of one stream are in flight, and the queue needs 18
entries. At full rate 14 are used.

Records carry no slot number. Each sorter counts the records it receives
since reset, modulo 16, and uses the count as the slot, because every
accepted window gives exactly 16 records in slot order. The count is reset
with the merger, which leaves reset after the partitions, so a record group
cut short by a trigger reset does not shift it.

A sorter holds one event at a time. The first record group of an event
leaves at least 57 cycles after its end (3 + 20 + 32 + 2), and the next event
of the same partition ends at least 150 cycles later, so its first record
reaches the sorter after end + 207, well after the earlier event's last word
at end + 181.

4.3 List bus
------------

The sorters reach the merger over one list bus of 52 wires, a list entry
and its truncation bit. When the merger starts an event in cycle T, it
asserts ``consume`` to the event's sorter, which loads its four held entries
into a send register of its own in order, one per cycle. The merger holds
each word's valid, last, stream and tag fields in a register of its own in
the same cycles and joins them to the entry on the bus in its output
register. The cycles of one event are listed below.

=====  ======================================  =============  ===============
Cycle  Merger's word register                  Send register  ``cand_*``
=====  ======================================  =============  ===============
T      earlier words (start, ``consume``)      zero           earlier words
T + 1  fields of word 0                        entry 0        earlier words
T + 2  fields of word 1                        entry 1        word 0
T + 3  fields of word 2                        entry 2        word 1
T + 4  fields of word 3, next start allowed    entry 3        word 2
T + 5  zero, or word 0 of a start in T + 4     zero           word 3, last
=====  ======================================  =============  ===============

The send register is zero at every other time, and it is cleared by the
merger's reset, so the six registers are joined by OR. Each sorter contains
one OR stage, and the stages are chained west to east in the order of the
sorters' spine regions (3, 0, 4, 1, 5, 2). The path from the westmost send
register to the output register at the east edge is about 500 um long, has
one cycle and contains no logic but the OR stages.

5. Latency and throughput
=========================

5.1 Latency
-----------

The path from the end cycle at the port to the event's last candidate word
is scheduled as below. The right-hand column gives the cycle, counted from the
end cycle at the port, at which each step is complete.

===============================================================  ======  =====
Step                                                             Cycles  Cycle
===============================================================  ======  =====
Port register, station and partition input register              3       3
Association, merge, queue drain and read-modify-write            20      23
Scan, 4 rounds of 32 layers with a read latency of 2             130     153
Last divisions, queued and pipelined                             18      171
Emitter and partition output register                            3       174
Result station, sorter, merger and four output words             7       181
===============================================================  ======  =====

The 181 cycles stay within the limit of 200. The steps are derived as
follows.

* **Port to partition.** The port register and the station are in the top,
  and the partition's input register is the third stage. All six streams have
  the same three stages, within the limit of 5.
* **Allowance of 20.** Every update of the window must be written before the
  first scan read. The last update can wait behind up to seven others in its
  queue and then takes R, A and W, 10 cycles from its queue write to its
  write. The association, merge and crossbar stages therefore have at most 9
  cycles from the input register to the queue write.
* **Scan.** Four rounds of 32 layers give 128 reads, and the last data return
  2 cycles after the last read.
* **Last divisions.** In the worst case all four clusters of the last round
  start at layer 28 or later, so their eight divisions become ready together
  when layer 31 is read. They leave the divider queue one per cycle, and the
  last quotient must arrive within 18 cycles of the last read data. The
  divider may therefore take up to 10 cycles from issue to quotient.
* **Emitter.** The last record is formed and leaves through the partition's
  output register in 3 cycles.
* **Top.** The last record passes the result station and enters its sorter in
  2 cycles. The merger starts the event's words one cycle later, and the four
  words leave on consecutive cycles.

The fixed latency holds when no two windows on different streams start
within 4 cycles of each other, which the 25-cycle rotation at full rate
gives. Windows that start closer share the candidate bus, and a later event
waits up to 4 cycles for each event ahead of it. Six windows that start in
one cycle would put the last of them at 181 + 20 = 201 cycles on the plan's
budget. The built design's records leave 5 cycles earlier than budgeted (its
divider takes 6 stages), so its fixed latency is 176 cycles, two windows that
start in one cycle measure 180 in the testbench, and six in one cycle give
176 + 20 = 196 by the same rule, which the testbench measures
(``review:latency_six_starts_one_cycle``).

5.2 Latency from the last cell
------------------------------

Counted from an event's actual last cell instead of the end cycle, the
latency of the built design is up to 149 + 176 = 325 cycles, and 345 for the
last of six windows that start in one cycle (330 on the plan's budget). A
window whose only cell sits beside its seed in its first cycle reaches the
first figure. The limit of 200 is not met, and no event-ordered output can
meet it with a 128-cycle scan. With windows 25 cycles apart, an event whose
cells all arrive in the first cycle of its window ends 149 - 25 = 124 cycles
before the event ahead of it, which still needs its full scan, so the short
event waits at least 124 + 128 = 252 cycles. The testbench prints the
largest latency from the last cell that its runs reach
(``event_latency_last_cell``), which lies below the bound, and the limit is
listed as not met.

5.3 Throughput and buffer reuse
-------------------------------

Six streams in rotation 25 cycles apart give one event per 25 cycles, and
each partition takes one window per 150 cycles. An event occupies its
partition from its start until its last record at end + 171 (partition
cycles are counted here from the end cycle at the partition), 320 cycles,
so two events overlap and the partition has two buffers. Events on
one stream alternate between them, and event n + 2 reuses the buffer of
event n.

The margin on that reuse is derived below.

* Event n's buffer is read from end + 20 to end + 147, and its last data
  return at end + 149, so the scan is over by end + 150. Each word is
  cleared in the cycle after its read.
* Event n + 2 starts at least 300 cycles after event n started, at
  end + 151. Its first cell, in the first cycle at the earliest, passes the
  association stage, the queue and the R and A stages before its write, so
  the first write into the buffer comes no earlier than end + 155.
* The margin is 5 cycles. Any cycle added to the allowance of 20 or to the
  scan is taken from it, which fixes the queue depth and the read latency.

The shared divider has a margin of its own. Event n's last quotient arrives
at end + 168. Event n + 1 ends at least 150 cycles after event n, and its
first read data return at end + 172 at the earliest, so the divider does not
hold two events at once.

6. Clocks, resets and modes
===========================

6.1 Clocks and modes
--------------------

The block has two functional clocks and two modes, listed below. The names
are used by the constraints and the sign-off limits.

=========  ===================================================  ========  ========
Name       Use                                                  func      shift
=========  ===================================================  ========  ========
clk        trigger clock, all units but the AHB-Lite port       1.0 ns    10 ns
hclk       AHB-Lite fabric clock, asynchronous to clk           2.5 ns    10 ns
=========  ===================================================  ========  ========

In mode ``func``, ``scan_en`` and ``test_mode`` are low. In mode ``shift`` both
are high and scan data move at 100 MHz on both clocks. The setup uncertainty
is 30 ps for ``clk`` and 75 ps for ``hclk``, and the hold uncertainty is 8 ps.

6.2 Resets
----------

``rst_n`` and ``hresetn`` are asserted asynchronously and released
synchronously. Each is synchronized into both clocks by a two-stage
synchronizer with asynchronous assertion. In its own domain a reset may
assert asynchronously, because all registers there are being reset. The other
domain keeps running, so there two ordinary flops follow the synchronizer
before any register, and the reset asserts and releases on that domain's
clock edges. Every functional register has a synchronous reset. Only the
synchronizer stages keep an asynchronous reset.

The top stretches each reset internally so that everything it must clear is
cleared before any of it leaves reset. For ``rst_n`` this covers the
registered fan-out to the partitions, the acceptance pulses on their way back
to the order queue, and the ``hclk`` side of the configuration handshake. The
merger leaves reset last, after the partitions' reset and the pulse return
path, so that a pulse sent before the reset cannot leave an entry in the
order queue. The minimum reset lengths at the ports, the reset outcomes and
the access rules during reset are given in the interface specification,
sections 7.1 and 7.2. In ``test_mode`` the synchronizers are bypassed and
both resets are driven from the ports.

``STATUS.READY`` is set within 200 ``clk`` cycles of both resets being
released. The partitions' 128-cycle clear runs alongside the transfer of the
six configuration words and the commit, each taking up to about 14 ns (two
to three ``clk`` cycles for the request toggle, one to capture, two to three
``hclk`` cycles for the acknowledgement and one to start the next), about
100 ns for seven. The ready status then passes a two-stage synchronizer into
``hclk``, which adds up to 7.5 ns.

6.3 Configuration transfer
--------------------------

Configuration moves from ``hclk`` to ``clk`` one word at a time by a toggle
handshake with held data. The ``hclk`` side sets the address and data
register and flips a request toggle. The ``clk`` side sees the toggle after
its two synchronizer stages, captures the held word, drives it on the
configuration bus for one cycle and flips an acknowledge toggle, which
returns through two ``hclk`` stages before the next word may be set. The
held word is not synchronized. Its path is constrained with a maximum delay
of one period of the receiving clock, which is shorter than the two
synchronizer stages that the toggle passes. Counter reads use the same
scheme in the other direction, with the value held in the ``clk`` domain.

Each partition writes the words into a shadow set, and the commit word copies
the whole set into the live set in one cycle. An event that starts while
words are still arriving keeps using the old live set, so no event samples a
mix of old and new values. The ``hclk`` side sends the words of a pending
commit from a copy taken when the commit was written, or at the end of a
reset (interface specification, section 7.1), so a word written again after
the copy stays pending and goes live with the next commit.

6.4 Clock gating and scan
-------------------------

Clock gates are the kit's ICG cells (``ICGx*_ASAP7_75t_*``) behind a wrapper,
with the cell's scan enable on ``scan_en``, so that gated registers shift in
mode ``shift``. SRAMs and synchronizers are also behind wrappers.

Each partition has four scan chains of ``clk`` registers, about 1,100 flops
each for an estimated 4,500 scan flops. The built partition has 6,881, in
chains of 1,720 or 1,721 (run part_route_5). The top stitches them into eight
chains at its ports. Chain k (0 to 5) runs through the four chains of
partition k in series, chain 6 holds the top's ``clk`` registers and chain 7
its ``hclk`` registers. Each chain holds registers of one clock only, and the
synchronizer stages stay out of the chains.

6.5 Clock structure
-------------------

The ``clk`` port on the south edge drives one root buffer, which drives a
common delay line up a channel to the spine. Every branch of the top hangs
on a tap of that line: the six partitions' clock pins, the register tree of
the spine, one driver for each sorter (its clock gates and ``list_valid``),
one for each column of spine registers, and the strips and tower stages.
Two branches share the line up to the earlier of their taps, so most of the
insertion is common to any launch and capture pair and the 5% derates act
on the rest only. The taps are chosen from the arrivals measured at the
slow and fast corners after the tree is built. The partitions are set 7%
later at the fast corner, so that the records into the spine gain hold
margin. A port branch (its registers mostly fed from input ports) is set
by its earliest register, 5% earlier than the on-time mean at the slow
corner and never earlier than that, since its tap is rounded up; the rest
of the input hold is left to the hold repair. This keeps the port
registers within the 50 ps that they may lie from the mean with about
15 ps for the routed tree. Until release 1.0 the branch's mean was set 6%
earlier and rounded to the nearest tap, which put the earliest port
register 9.2% ahead before routing and 51.3 ps ahead at SS in run
release_1; in run release_2 the earliest lies 33.9 ps ahead at SS.

The tree builder builds only the compact trees below each driver, with
BUFx12f cells. Its wire estimate uses M6, on which the routed clock mostly
runs. The top's targets are listed below with the figures of the placed
trial from run top_route_10's placement and of the routed top of run
release_2 (slow corner unless stated).

===============================  ============  ================  =========  ================
Figure                           Target        Run top_route_10  Trial      Run release_2
===============================  ============  ================  =========  ================
Port registers from the mean     50 ps         within            32.8 ps    33.9 ps
Clock slew at a register pin     60 ps (TT)    72.0 ps           50.5 ps    35.6 ps
Spread of ``clk`` registers      (none)        102.3 ps          67.3 ps    93.3 ps
Mean insertion                   (none)        624 ps            481 ps     481.1 ps
Hold buffers of the tree stage   (none)        7,680             3,304      4,056
===============================  ============  ================  =========  ================

Hold is repaired with a margin of 16 ps in a partition and 10 ps at the
top. The partition's margin is derived below from run part_route_2, which
repaired to 10 ps.

==================================================  ========
Item                                                ps
==================================================  ========
Margin of the repair in run part_route_2            10
Hold at its own sign-off (FF)                       +1.9
Lost between the repair and sign-off                8.1
Lost again in flat timing, worst placement          3.1
Left in flat timing with 16 ps (16 - 8.1 - 3.1)     about 4.8
==================================================  ========

Run part_route_5, repaired to 16 ps, signed off at +10.8 ps and so lost
5.2 ps. Run release_1 rebuilt that partition identically, and its flat
timing reads +10.8 ps at FF inside every copy, so flat timing takes no
further margin from the partition. The top repairs what is left after
routing in its routed ECO, on extracted parasitics. The ECO of run
release_1 inserted 99 hold buffers, with the figures below, and sign-off
confirmed hold at +0.8 ps (FF).

==========================  ==============  =============
Figure (extracted)          Before the ECO  After the ECO
==========================  ==============  =============
Setup, slow corner          +49.6 ps        +49.8 ps
Hold, slow corner           +11.5 ps        +24.6 ps
Hold, fast corner           -7.9 ps         +0.8 ps
==========================  ==============  =============

A partition's timing view folds the partition's clock tree and input paths
into one check arc at each pin, so the top's 5% derates do not reach them.
In run top_route_11 flat timing read hold from stream station 0 into
partition 0 13 ps worse than the views (-6.9 against +6.1 ps at FF). That
is 5% of the partition's own clock insertion (162 ps at FF) plus 5% of its
input path, about 10 ps, and the extraction of the top's side accounts for
the rest. The top's constraints therefore give the hold checks at the
partition pins 15 ps of uncertainty on top of the clock's (23 ps), which
the top's repair and sign-off both see. The 15 ps covers the 13 ps
measured with 2 ps to spare. A pin's uncertainty replaces the clock's for
setup too, and the sign-off command holds it to the bars of both clocks,
so setup at the partition pins takes ``hclk``'s 75 ps. The partitions'
inputs kept more than 200 ps of setup slack in flat timing of that run.
With the 23 ps in place, flat timing of run release_1 reads hold into the
partitions at +7.3 ps at FF at the least (stream station 1 into partition
1) and +11.2 ps from stream station 0 into partition 0, and setup into
them at +189.9 ps at the least (slow corner).

7. Floorplan
============

7.1 Die and regions
-------------------

The die is 565.92 x 241.11 um (2.35:1), between the tower builder on the west
and the link serializer on the east. Partitions 0 to 2 form the north row in
orientation R0 and partitions 3 to 5 the south row in MX, so that the record,
configuration, clock and scan pins of all six face the spine. The master's
stream pins are on its north edge, which faces the die's south edge in the
south row. The regions are listed below from north to south.

==============  ==================  ================================================
Region          Size (um)           Contents
==============  ==================  ================================================
North strip     565.92 x 4.59       stream port registers, stations of streams 0
                                    to 2
North row       3 x 177.98 x 91.26  partitions 0 to 2, 11.66 um channels between
                                    them
Spine           565.92 x 49.95      tower stages, result stations, sorters, order
                                    queue, configuration receiver, counters, reset
                                    control
South row       3 x 177.98 x 91.26  partitions 3 to 5, 11.66 um channels between
                                    them; AHB-Lite port and configuration sender
                                    in the west channel, clock root and the delay
                                    line up the east channel
South strip     565.92 x 4.05       stations of streams 3 to 5
==============  ==================  ================================================

The heights add to 4.05 + 91.26 + 49.95 + 91.26 + 4.59 = 241.11 um, with the
rows on the 0.27 um row grid. The plan's spine of 30 um could not hold the
sorters' lists to the merger besides the tower, record and candidate buses
within 60% of its tracks, and global routing overflowed there, so the spine
is 49.95 um (Sundowner-SDF bus plan, section 4.1), as derived in section
7.4.

Across, the partitions step by a multiple of the 0.432 um column grid, which
keeps every copy's M5 pins on the top's tracks. The step is the largest such
multiple within the partition's width plus the 12 um that a channel may
take, as below.

==========================================================  ============
Item                                                        um
==========================================================  ============
Partition width, 412 columns                                177.984
Step, 439 columns, as (177.984 + 12) / 0.432 = 439.8         189.648
Channel, 189.648 - 177.984 (27 columns)                     11.664
Three partitions and two channels                           557.280
Left at each side, (565.92 - 557.28) / 2                    4.320
==========================================================  ============

The pins of the south edge (AHB-Lite, clocks, resets and scan) lie under
the two channels of the south row, so that their nets reach the spine
without crossing a partition (Sundowner-SDF bus plan, section 4.2).

7.2 Partition
-------------

The macro (8.36 x 33.6 um) has its signal pins on M4 along one long edge and
blocks M1 to M4. The eight macros form a band along the master's spine edge.
Each slice is a facing pair, one macro in MY and one in R0, with their pin
edges toward a channel that holds the slice's read-modify-write logic and the
hold buffers of the macro inputs. Neighbouring pairs abut back to back, and
the outer macros are flush with the core edge. Across 177.98 um this leaves
(177.98 - 8 x 8.36) / 4 = 27.8 um per channel. Rows narrower than 14 um
beside a macro get no tap cells, so no channel is made narrower than 15 um.
Macros are placed on the placement grid, and soft blockages cover the mouths
of the channels.

The association and crossbar sit near the stream edge, and the scanners,
divider and emitter between them and the macro band. Routes from the logic to
the spine-edge pins pass over the macros on M5 and M6.

The outline is set from the utilization measured at the first floorplan. The
scan netlist with 12 seed slots has 6,324 um2 of cells and taps besides the
2,247 um2 of macros, against the 26,000 cells of about 0.2 um2 that the
plan's 152 x 78 um outline was sized for. The core is derived below from the
starting utilization of 53%.

==========================================================  ============
Item                                                        Value
==========================================================  ============
Cells and taps, scan netlist with 12 seed slots             6,324 um2
Macros, 8 x 8.36 x 33.6 um                                  2,247 um2
Core needed at 53%, 8,571 / 0.53                            16,172 um2
Core width, 412 columns of 0.432 um                         177.984 um
Core height needed, 16,172 / 177.984                        90.86 um
Core height, 336 rows of 0.27 um                            90.72 um
Utilization, 8,571 / (177.984 x 90.72)                      53.1%
==========================================================  ============

The width is a multiple of the top's column grid. The 90.86 um needed lies
between 336 rows (53.1%) and 337 rows (52.9%), and the shorter core is used.
One row height is added above and below the core, so the partition is
177.984 x 91.26 um.

7.3 Power
---------

The partition's grid has rails on M1 and M2 and straps on M5 and M6, with its
supply pins on M6. The M5 straps cross the macros and connect to their M4
supply pins. The top routes signals up to M7 and carries power on M8 and M9,
which connect down to the partitions' M6 straps and to the top's own rows.

Static IR drop is limited to 3% per rail from the chip's M9 grid. The drops
of the two levels add, so the limit is split as 1% inside a partition and 2%
in the top. The top takes the larger share because its grid carries the
current of the whole block from the M9 straps down to every partition's M6
straps, while a partition's grid carries its own current only, from those
straps to its cells. The split is checked below against the power and drop
of run release_4, whose partition is that of run part_route_5, rebuilt
identically. The figures are estimates because they rest on the macro power
below.

==========  =====  ==============================  =============
Level       Share  Power carried                   Drop measured
==========  =====  ==============================  =============
Partition   1%     34.5 mW (run part_route_5)      0.94%
Top         2%     224.8 mW (run release_4)        1.59%
Both        3%                                     2.53%
==========  =====  ==============================  =============

Each macro is counted at 2 mW, an estimate given by integration.
The kit's macro Liberty charges 1.345 pJ on each edge of both macro clocks,
about 5.4 mW at 1 GHz, and sign-off adds the 2 mW on top. The flow therefore
reads a run-time view of that Liberty without internal power, made outside
the repository.

7.4 Bus plan
------------

The long buses are summarized below. Their stations, layers, feedthroughs and
track counts cut by cut are given in the Sundowner-SDF bus plan.

================  ========  ===================================================
Bus               Bits      Route and stations
================  ========  ===================================================
Streams 0 to 2    3 x 100   port register and station in the north strip,
                            into the partition's north edge
Streams 3 to 5    3 x 100   port register in the north strip, M7 over the north
                            row and the spine, station in the south strip
Records           6 x 49    partition spine edge to its result station and
                            sorter beside it
Configuration     24        one registered bus along the spine to all six
                            partitions
Tower bus         288       spine on M4 and M6, west and east stages
List bus          52        each sorter's OR stage, west to east, into the
                            output register at the east edge
Candidates        66        output register at the east edge to the pins
================  ========  ===================================================

No repeater or station of a top-level bus is placed inside a partition,
because anything there exists in all six placements. M2 carries rails, so
horizontal wiring in the spine uses M4 (48 nm pitch) and M6 (64 nm pitch),
1,815 tracks across 49.95 um. The power grid's via stacks from the rails to
the M7 straps take 1,012 of them, most of M6, which leaves 803 usable (bus
plan, section 4.1). A cut of the spine may use at most 60% of them, 481
tracks. The worst cuts lie between column 1 and column 2, with the merger's
sequencing in the spine of column 1. There the tower bus takes 288 tracks,
the list bus 52, the valid and ``consume`` wires of the two sorters east of
the merger 4, the merger's word fields on their way to the output register
13, the configuration bus 24, the status pulses of all six partitions 18
and the reset, scan and clock trunks an allowance of 18. The total is 417
tracks, 52% of the usable tracks, within the limit. The candidate bus
leaves the output register at the east edge and crosses no inner cut. The
record buses run from each partition to its station and sorter beside it
and cross no distant cut.

The spine's height follows from that cut. The usable tracks grow with the
height at about 16.1 per um (803 in 49.95 um), because the via stacks take
the same share of each layer's tracks at any height. The derivation is
given below.

==========================================================  ============
Item                                                        Value
==========================================================  ============
Tracks at the worst cut                                     417
Usable tracks needed at 60%, 417 / 0.6                      695
Height needed, 695 / 16.1                                   about 43.2 um
Usable tracks at the plan's 30 um, 30 x 16.1                about 482
Spine, 185 rows of 0.27 um                                  49.95 um
Usable tracks, limit and margin at the worst cut            803, 481, 64
==========================================================  ============

The plan's 30 um would allow about 289 tracks at a cut, fewer than the 417
needed. The 49.95 um spine leaves 64 tracks below the limit at the worst
cut for the bus wires that the router puts on M2 and M3, which the count
charges against the same usable tracks. In run release_1 the count exceeded
the limit at one cut, the west edge of column 1, with 489 tracks (60.9%),
about 65 of them local nets of the host side's units, which then shared a
region across that edge. With the AHB-Lite port and the configuration
sender in the west channel of the south row and the receiver and counters
in the spine west of it (section 7.1), run release_2 counts 32.4% to
52.9%, with 425 tracks at the fullest cut, the east edge of column 0.

8. Budgets
==========

8.1 Port timing
---------------

Every partition port is registered next to its pin. Partition inputs must
arrive by 40% of the period (400 ps) and outputs must leave by 40%, in all six
placements, so one constraint set serves all six instances. Both count from
the mean clock arrival at the partition's registers. A path across the
boundary runs from a register on one side to a register on the other, and
the budget cuts its period at the pin, as below.

==============================  ===================  =========================
Path                            Launch to the pin    Pin to the capture
==============================  ===================  =========================
Top into a partition input      400 ps in the top    1,000 - 400 - 30 = 570 ps
                                                     in the partition
Partition output to the top     400 ps in the        570 ps in the top
                                partition
==============================  ===================  =========================

The cut is the same in both directions, so the partition's constraints are
an input delay of 0.4 T and an output delay of 0.6 T on every port. A port
register that lies away from the mean arrival spends its offset from its
own side's share, which the 50 ps window of section 6.5 bounds.

The top's external budgets are listed below with the time left inside the
block, the period less the external delay and the setup uncertainty (for
the streams 1,000 - 400 - 30 = 570 ps). They count from the mean clock
arrival at the top's port registers.

=================  =========  =========  ===========
Interface          Delay      Period     Left inside
=================  =========  =========  ===========
Stream inputs      400 ps     1.0 ns     570 ps
Tower bus in       500 ps     1.0 ns     470 ps
Tower bus out      500 ps     1.0 ns     470 ps
Candidates out     450 ps     1.0 ns     520 ps
AHB-Lite in, out   1.1 ns     2.5 ns     1,325 ps
=================  =========  =========  ===========

Setup is checked at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and
hold at the slow and fast corners.

8.2 Cell mix
------------

SLVT cells are at most 32% of the cells of each level. LVT is unrestricted.
Flops and clock buffers use LVT.

9. Verification
===============

A reference model in SystemVerilog computes the records and candidate words
of each window from the stream words and the configuration, following the
interface specification. The self-checking top-level testbench drives all six
streams and the AHB-Lite port, checks each record and candidate word against
the model, and tests all six partitions in place. The macros are simulated
with a two-port model that matches their Liberty, because the platform's
behavioural model is single-port and ORs each write into the old word, so a
written zero clears nothing.

The testbench runs are listed below.

==========  ============================================================
Run         Contents
==========  ============================================================
workload    sustained traffic at full rate under the lane rule, which
            measures the event rate and latencies and gives the activity
            for power
hazards     revisits at distance 1 to 4, queue bursts and overflow
protocol    framing faults, seed order, odd seed counts, full windows
resets      each reset alone and both together in mid-traffic and at the
            minimum length, with an access in the first cycle after each
ahb         register map, responses, wait states and counter reads
review      one case for each fault of the design review that a
            testbench can show
==========  ============================================================

The runs print the figures below. Sign-off reads the three limited figures
and compares them with the specification's limits.

=======================  ========  =============================================
Figure                   Limit     Measured as
=======================  ========  =============================================
event_interval           25        mean cycles between events' last candidate
                                   words in the workload run
event_latency            200       largest count from the end cycle to the
                                   event's last candidate word, over all runs
tower_latency            2         cycles from ``tower_in`` to ``tower_out``,
                                   smallest and largest over all runs
event_latency_last_cell  none      largest count from an event's last cell to
                                   its last candidate word (section 5.2)
=======================  ========  =============================================

Sign-off is the installed ``signoff`` command, configured for each level in
the project's sign-off directory. It checks the testbench on RTL and
netlists, coverage and mutants, equivalence, clock-domain crossings, timing in
both modes at the slow and fast corners, the physical checks, the power grid
and static IR drop, DRC and LVS. The project's own scripts measure what it
does not: the stream latency to the partitions' input registers, utilization,
clock skew and insertion delay, the cell mix, a shift simulation through
every scan chain, a four-state simulation in which no control output is
unknown after reset, and flat timing across both levels. Timing figures that
involve the macros rest on a typical-only Liberty and are estimates. Results
are recorded with the runs, not in this document.
