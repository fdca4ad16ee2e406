.. ======================================================================
.. integration.rst  Notes for chip top-level integration
.. ======================================================================

==================================
Sundowner-SDF integration notes
==================================

1. Block
========

Sundowner-SDF is one hard block of 565.92 x 241.11 um, placed three times on the
trigger ASIC, one per endcap sector. It sits between the tower builder on the
west and the link serializer on the east. The block routes signals on M1 to
M7 and carries its power grid on M8 and M9, which connect to the chip's M9
grid. Its pins are grouped by edge as below.

=========  ===============================================================
Edge       Pins
=========  ===============================================================
North      six cell streams (``cs0_*`` to ``cs5_*``)
West       ``tower_in[287:0]``
East       ``tower_out[287:0]``, ``cand_valid``, ``cand_last``,
           ``cand_data[63:0]``
South      AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``,
           ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
=========  ===============================================================

The tower and candidate pins lie within the span of the block's spine, 95 to
145 um from its south edge, where the tower bus stages are placed. Port
names, directions and functions are given in the Sundowner-SDF interface
specification, section 2.

2. Clocks
=========

The block needs the two clocks below at its south edge.

======  =========  ========  ===========================================
Clock   func       shift     Notes
======  =========  ========  ===========================================
clk     1.0 GHz    100 MHz   trigger clock, 30 ps setup uncertainty
hclk    400 MHz    100 MHz   AHB-Lite fabric clock, 75 ps setup uncertainty
======  =========  ========  ===========================================

``hclk`` is treated as asynchronous to ``clk``, even where the chip derives
both from one source, and no phase relation between them is assumed. Both
clocks must run while either reset is asserted. The hold uncertainty is 8 ps
for both.

3. Resets and test control
==========================

``rst_n`` and ``hresetn`` are active low and may be asserted asynchronously.
They are synchronized inside the block. Each must stay low for at least the
minimum length given in the interface specification, section 7.2, which
counts cycles of both clocks. The effect of each reset alone is given in
section 7.1 of that document.

After both resets are released, the block clears its profile memories and
loads its configuration, and ``STATUS.READY`` is set within 200 ``clk``
cycles. Windows that start before then are dropped and give no candidate
words.

``scan_en`` and ``test_mode`` are static and must be held low in functional
operation. In scan shift both are high, the reset synchronizers are bypassed
and both resets are driven from the ports. Chains 0 to 6 are shifted by
``clk`` and chain 7 by ``hclk``.

4. Data interfaces
==================

4.1 Timing budgets
------------------

The external delays below are assumed at the block's pins, relative to the
rising edge of the named clock at the pin.

================  ======  ===============  =============================
Interface         Clock   External delay   Cycle count
================  ======  ===============  =============================
Cell streams      clk     400 ps input     3 to the partitions
Tower bus in      clk     500 ps input     exactly 2 to ``tower_out``
Tower bus out     clk     500 ps output
Candidates        clk     450 ps output    181 from a window's end cycle
AHB-Lite          hclk    1.1 ns each way
================  ======  ===============  =============================

The candidate latency holds for windows on different streams that start at
least 4 cycles apart, which includes the 25-cycle rotation at full rate. The
Sundowner-SDF specification, section 5.1, gives the case of closer starts.

4.2 Streams and candidates
--------------------------

The streams have no backpressure. Each stream carries one event per 150-cycle
window with the framing of the interface specification, section 5.1, and at
full rate the six streams start 25 cycles apart in rotation. The candidate
output has no backpressure either. Every accepted window gives four
consecutive words, in window start order, and the receiver must take a word
in every cycle in which ``cand_valid`` is high.

While the ``clk`` domain is in reset, ``cand_valid`` is low and ``tower_out``
is zero.

4.3 AHB-Lite port
-----------------

The port is an AHB-Lite slave on ``hclk`` with a 12-bit byte address. Only
32-bit transfers are supported. Register reads and writes complete without
wait states, and counter reads insert wait states while the value is fetched
from the ``clk`` domain. ``hburst``, ``hprot`` and ``hmastlock`` have no
pins. The register map and the responses are given in the interface
specification, section 6.

5. Power
========

The block's static IR drop is limited to 3% per rail from the chip's M9 grid,
of which 2% is taken in the top and 1% inside each partition. The 48 SRAM
macros are counted at 2 mW each, an estimate given by integration. The power
of the logic is taken from the activity of the testbench's sustained
workload.

6. Hand-off views
=================

The Makefile builds the views below from the routed databases.

==========  ===========================================================
View        Contents
==========  ===========================================================
GDS         the whole block, partitions included
LEF         abstract of ``sdf_top``: outline, pins, routing obstructions
            on M1 to M7 and supply pins on M8 and M9
Liberty     timing model of ``sdf_top`` at the sign-off corners
Netlist     flat Verilog netlist of the block, partitions included
SPEF        parasitics of the top and of each partition
SDC         constraints for modes ``func`` and ``shift``, with the
            external budgets of section 4.1
==========  ===========================================================

The macro timing in these views rests on the kit's typical-only SRAM
Liberty with a 10% derate, so every figure that involves the macros is an
estimate. The sign-off status of the database behind the views is recorded
with the project's runs.

The bus plan, with the stations, layers, feedthroughs and track counts of
every stream, record and tower bus segment, is a separate document, the
Sundowner-SDF bus plan.
