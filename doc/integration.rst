.. ======================================================================
.. integration.rst  Notes for chip top-level integration
.. ======================================================================

==================================
Sundowner-SDF integration notes
==================================

1. Block
========

Sundowner-SDF is one hard block of 565.92 x 241.11 um, placed three times on
the trigger ASIC, one per endcap sector. It sits between the tower builder on
the west and the link serializer on the east. The block routes signals on M2
to M7 and carries its power grid on M8 and M9, which connect to the chip's M9
grid. Its abstract blocks every layer that the block uses over the whole
outline, so no chip signal is routed over the block.

The block has 1,350 signal pins, grouped by interface below. Pins on the
north and south edges are on M5 and M7, and pins on the west and east edges
on M4 and M6. Port names, directions and functions are given in the
Sundowner-SDF interface specification, section 2.

==================================  =====  =====  ======================================
Interface                           Pins   Edge   Placement (um)
==================================  =====  =====  ======================================
Cell streams                        600    North  streams k and k + 3 over partition
                                                  column k, x 5.32 to 181.30, 194.97 to
                                                  370.95 and 384.62 to 560.60
Tower bus in                        288    West   within the spine, y 96.31 to 144.26
Tower bus out                       288    East   within the spine, y 96.31 to 144.26
Candidates                          66     East   within the spine, y 96.31 to 144.26
AHB-Lite, ``hclk``, ``hresetn``     88     South  under the south row's west channel,
                                                  x 182.30 to 193.97
``clk``, ``rst_n``, scan and test   20     South  under the south row's east channel,
                                                  x 371.95 to 383.62
==================================  =====  =====  ======================================

2. Floorplan
============

The block holds six copies of one hardened partition (``sdf_part``,
177.984 x 91.26 um) in two rows of three, with the top's spine of 49.95 um
between the rows. Stream k feeds partition k. The south row is mirrored so
that the record, configuration, clock and scan pins of every copy face the
spine. The placements are listed below, with the origin at the lower left
corner of each placed outline. The partition is that of run part_route_5,
which runs release_1 (release 1.0) and release_2 (release 1.1) rebuilt
identically, as did runs release_3 (release 1.2) and release_4 (release
1.3). The block's figures in section 8 are those of run release_4, those
in section 4.2 of run release_2, the IR drop and power in section 3 of
run release_4, and the others those of run release_1, whose grid, pins
and buses the later runs keep (its power, 224.4 mW, and IR drop, 1.59%,
match theirs within 0.6 mW).

===========  ======  ===================  ===========
Instance     Row     Origin (um)          Orientation
===========  ======  ===================  ===========
u_part[0]    north   4.320, 145.260       R0
u_part[1]    north   193.968, 145.260     R0
u_part[2]    north   383.616, 145.260     R0
u_part[3]    south   4.320, 4.050         MX
u_part[4]    south   193.968, 4.050       MX
u_part[5]    south   383.616, 4.050       MX
===========  ======  ===================  ===========

The channels between the columns are 11.664 um wide. The streams of the south
row cross the north row on M7 to stations in a strip along the south edge.
The stations, layers and track counts of every bus are given in the
Sundowner-SDF bus plan.

3. Power
========

3.1 Grid and supply pins
------------------------

The block's supply pins are its M9 straps, which run the full height of the
block. The M8 straps run the full width and join the M9 straps to the top's
M7 straps, which in turn reach the partitions' M6 straps and the rails of the
top's own rows. The upper grid is listed below in um, as built in run
release_1.

=====  ==========  ======  ======  ==========  ================  ============
Layer  Direction   Width   Gap     Pair pitch  First VSS, VDD    Straps a net
=====  ==========  ======  ======  ==========  ================  ============
M9     vertical    1.6     1.6     21.6        x 5.2, 8.4        26
M8     horizontal  1.6     1.6     21.6        y 3.47, 6.67      11
M7     vertical    0.544   0.48    10.8        x 1.728, 2.752    55
=====  ==========  ======  ======  ==========  ================  ============

The first strap positions give the lower or left edge of each strap. Two of
the M7 pairs are extra ones at the ends of the channels. The chip's M9 grid
must connect to every one of the 52 M9 straps. Sign-off takes these straps
as ideal sources, so the drop in the chip's own grid up to them lies outside
the block's budget.

3.2 IR drop
-----------

Static IR drop is limited to 3% per rail from the chip's M9 grid. The drops
of the two levels add, so the limit is split between them as below. Both
measured figures rest on the power estimate of section 3.3.

===========  =====  ===================  ============================
Level        Share  Counted from         Measured (VDD, VSS)
===========  =====  ===================  ============================
Partition    1%     its M6 straps        0.94%, 0.90% (part_route_5)
Top          2%     the M9 straps        1.58%, 1.59% (release_4)
Block        3%     the M9 straps        at most 2.53%
===========  =====  ===================  ============================

3.3 Power estimate
------------------

Each of the 48 SRAM macros (``fakeregfile_128x64``) is counted at 2 mW, an
estimate given by integration, in place of the internal power of the kit's
typical-only Liberty. The power of the logic comes from the activity of the
testbench's sustained workload at the typical corner, without glitch power.
The results below are therefore estimates.

=============  ===========  ====================  ================
Level          Power        Of which SRAM         Run
=============  ===========  ====================  ================
Partition      34.5 mW      16 mW                 part_route_5
Block          224.8 mW     96 mW                 release_4
=============  ===========  ====================  ================

4. Clocks
=========

4.1 Clocks and entry points
---------------------------

The block needs the two clocks below at its south edge.

======  =========  ========  ===========================================
Clock   func       shift     Notes
======  =========  ========  ===========================================
clk     1.0 GHz    100 MHz   trigger clock, 30 ps setup uncertainty
hclk    400 MHz    100 MHz   AHB-Lite fabric clock, 75 ps setup uncertainty
======  =========  ========  ===========================================

``hclk`` is treated as asynchronous to ``clk``, even where the chip derives
both from one source, and no phase relation between them is assumed. Both
clocks must run while either reset is asserted. ``hclk`` may stop while no
transfer is under way and ``STATUS.PENDING`` is low. The ``clk`` domain runs
on. The hold uncertainty is 8 ps for both.

Each clock enters at its own pin and is distributed inside the block. In run
release_1 the ``clk`` pin lies at x 372.0 um on M5 and the ``hclk`` pin
at x 190.5 um on M7. ``clk`` drives one delay line up the east channel of the
south row into the spine, and every branch of the block, the six partition
clock pins included, hangs on a tap of that line.

4.2 Insertion delay
-------------------

The port budgets of section 6.1 count from the mean clock arrival at the
block's port registers, so the chip's tree is balanced to that arrival and
not to the clock pin. The hand-off Liberty carries the insertion. The
figures of run release_2 (sign-off, mode ``func``) are listed below.

======  ============  ==============  =============  ==============
Corner  ``clk``       ``clk`` worst   ``hclk``       ``hclk`` worst
        mean          from the mean   mean           from the mean
======  ============  ==============  =============  ==============
SS      469.2 ps      33.9 ps         144.5 ps       5.2 ps
TT      357.1 ps      26.8 ps         112.2 ps       7.3 ps
FF      293.5 ps      23.2 ps         95.4 ps        8.7 ps
======  ============  ==============  =============  ==============

Every port register must lie within 50 ps of the mean for ``clk`` and within
125 ps for ``hclk`` (5% of each period), and every one does. Over all
``clk`` registers, the partitions' included, the arrival spans 436.6 to
529.9 ps at SS and 271.0 to 337.1 ps at FF (clock report, without the 5%
derates).

5. Resets and test
==================

5.1 Resets
----------

``rst_n`` and ``hresetn`` are active low and may be asserted asynchronously.
They are synchronized inside the block. Their minimum low times are listed
below (Sundowner-SDF interface specification, section 7.2).

===========  ==============================================
Reset        Minimum low time
===========  ==============================================
``rst_n``    4 ``clk`` cycles and 4 ``hclk`` cycles (10 ns)
``hresetn``  4 ``hclk`` cycles and 4 ``clk`` cycles (10 ns)
===========  ==============================================

No order between the two resets is required. Either may be asserted alone,
and the effect of each alone is given in section 7.1 of that document. The
testbench applies each alone in mid-traffic, and each alone and both together
at the minimum length. After both resets are released, the block clears its
profile memories and loads its configuration, and ``STATUS.READY`` is set
within 200 ``clk`` cycles. Windows that start before then are dropped and
give no candidate words. The AHB-Lite port accepts a transfer from the third
rising edge of ``hclk`` with ``hresetn`` high.

5.2 Scan
--------

``scan_en`` and ``test_mode`` are static and must be held low in functional
operation. In scan shift both are high, the reset synchronizers are bypassed
and both resets are driven from the ports. Each chain holds registers of one
clock only, and the synchronizer stages stay out of the chains. The chains
are listed below with their lengths in run release_3.

=========  ======================  ========  =======  ==============================
Chain      Ports                   Clock     Flops    Contents
=========  ======================  ========  =======  ==============================
0 to 5     ``scan_in[k]``,         ``clk``   6,881    the four chains of partition
           ``scan_out[k]``                            k in series
6          ``scan_in[6]``,         ``clk``   5,301    the top's ``clk`` registers
           ``scan_out[6]``
7          ``scan_in[7]``,         ``hclk``  333      the top's ``hclk`` registers
           ``scan_out[7]``
=========  ======================  ========  =======  ==============================

In run part_route_5 the partition's chains hold 1,721, 1,720, 1,720 and
1,720 flops. Every chain inverts, so ``scan_out`` gives the complement of the
bit shifted in. All eight chains were traced and shifted in simulation on the
final netlists of run release_1.

6. Data interfaces
==================

6.1 Port budgets
----------------

The external delays below are assumed at the block's pins. They count from
the mean arrival of the named clock at the port registers (section 4.2).
Each input is driven by a BUFx4 and each output is loaded with 5 fF.

================  ======  ===============  ==========================
Interface         Clock   External delay   Cycle count
================  ======  ===============  ==========================
Cell streams      clk     400 ps input     3 to the partitions
Tower bus in      clk     500 ps input     exactly 2 to ``tower_out``
Tower bus out     clk     500 ps output
Candidates        clk     450 ps output    176 from a window's end
                                           cycle
AHB-Lite          hclk    1.1 ns each way
Scan data         both    30% of the
                          period each way
================  ======  ===============  ==========================

``scan_en`` and ``test_mode`` are timed from the ``clk`` edge with no delay
of their own, because they change only between patterns. The candidate
latency was measured by the testbench. It holds for windows on different
streams that start at least 4 cycles apart, which includes the 25-cycle
rotation at full rate, and six windows that start in one cycle give 196
cycles for the last (Sundowner-SDF specification, section 5.1).

6.2 Streams and candidates
--------------------------

The streams have no backpressure. Each stream carries one event per 150-cycle
window with the framing of the interface specification, section 5.1, and at
full rate the six streams start 25 cycles apart in rotation. The candidate
output has no backpressure either. Every accepted window gives four
consecutive words, in window start order, and the receiver must take a word
in every cycle in which ``cand_valid`` is high.

While the ``clk`` domain is in reset, ``cand_valid`` is low and ``tower_out``
is zero.

6.3 AHB-Lite port
-----------------

The port is an AHB-Lite slave on ``hclk`` with a 12-bit byte address. Only
32-bit transfers are supported. Register reads and writes complete without
wait states, and counter reads insert wait states while the value is fetched
from the ``clk`` domain. ``hburst``, ``hprot`` and ``hmastlock`` have no
pins. The register map and the responses are given in the interface
specification, section 6.

7. Estimates
============

The kit's SRAM macro (``fakeregfile_128x64``) has a Liberty for the typical
corner only. The figures that rest on it are estimates:

* every timing figure of a path to or from a macro, at all three corners,
  because the slow and fast analyses use the typical view with a 10% derate
  each way;
* the macro timing inside the hand-off Liberty of both levels;
* the power and IR-drop figures of section 3, which count each macro at
  2 mW.

The macro is an abstract without layout, so neither GDS holds its layout and
DRC and LVS do not see inside it.

8. Known misses
===============

The block is not signed off. Run release_4 ran ``make signoff`` on both
levels in one go from a clean clone of commit 357a577, the hold ECO on the
top's final database included, with no step run by hand. The partition's
sign-off passed (SIGNOFF PASS), and the top's ended SIGNOFF OPEN, with 28
checks passing and mutants the one open check. The item open at the top is
listed below.

===================  ===========================================================
Item                 Figure in run release_4
===================  ===========================================================
Mutants at the top   25 of 30 caught against 26; no test can reach the five
                     survivors under the traffic that the interface
                     specification allows (reasons on the pending list)
===================  ===========================================================

Every other check of the top passes at sign-off, with setup +71.5 ps at SS
and hold +5.0 ps at FF. The antenna check does not apply, because the kit
has no antenna rules. DRC ran on 285 of the die's 1,425 windows and does
not judge 19 rules that stock blocks also break (110,865 markers). LVS
traced the metal and vias to the cells' pins without extracting devices,
since the kit has no LVS deck. Flat timing of both levels with all six
copies passes at both corners, with setup +71.5 ps and hold +21.6 ps at the
slow corner and hold +1.9 ps at the fast corner.

Two misses are by design. The latency from an event's last cell to its last
candidate word exceeds the limit of 200 cycles, up to the bound that the
Sundowner-SDF specification gives in section 5.2, and a burst of distinct
addresses into one bank slice drops updates, which are counted and flagged
in the records (section 3.3 of that document).

9. Hand-off views
=================

``make handoff`` builds the views below into ``build/handoff/``, one folder
for the partition and one for the block, from the final databases and
sign-off reports that ``make signoff`` leaves under ``build/``. It first
checks that each level's sign-off report names the same database and GDS,
that the block's GDS holds six merged copies of the partition and that every
copy's scan ports are stitched. A manifest gives each file's checksum and
source and each level's sign-off verdict. A verdict other than SIGNOFF PASS
is written there and does not stop the hand-off. Nothing that it builds is
committed.

=============  ==============================================================
View           Contents
=============  ==============================================================
GDS            the partition, and the block with the six partitions merged
LEF            abstract of each level, with every used layer blocked over the
               outline
Liberty        timing model of each level at the slow, typical and fast
               corners, with the clock tree's insertion
Netlist        the partition's final netlist, and the block's in one file
               with the partition's module ahead of the top's
SPEF           parasitics of each level at three corners from one
               extraction (the kit's rules hold one RC corner), with one
               file for each partition copy and a read script for each
               corner
SDC            constraints of each level for modes ``func`` and ``shift``,
               with the port budgets of section 6.1
=============  ==============================================================
