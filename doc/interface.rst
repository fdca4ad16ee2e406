.. ======================================================================
.. interface.rst  Ports, registers, formats and ordering rules
.. ======================================================================

=====================================
Sundowner-SDF interface specification
=====================================

1. Overview
===========

Sundowner-SDF receives six time-multiplexed calorimeter cell streams, finds
the start depth and the energy-weighted time of every seeded shower, and sends
the four deepest qualifying candidates of each event on one 64-bit output
stream. It also passes the 288-bit tower-sum bus from its west edge to its east
edge through exactly two flop stages, and holds an AHB-Lite register port for
thresholds, windows and status counters.

The subsystem has two clocks. ``clk`` is the 1.0 GHz trigger clock and
``hclk`` is the 400 MHz AHB-Lite fabric clock. They are asynchronous. Every
port in this document is sampled or driven on the rising edge of its clock.

Stream k of the top feeds partition k (``u_part[k]``, an instance of
``sdf_part``). Partitions 0 to 2 form the north row and 3 to 5 the south row.

2. Top-level ports
==================

The top-level ports are listed below by interface.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``cs<k>_valid[1:0]``
     - in
     - clk
     - Lane valid bits of stream k (k = 0 to 5). Bit 0 qualifies ``word0``.
   * - ``cs<k>_start``
     - in
     - clk
     - First cycle of a window on stream k.
   * - ``cs<k>_end``
     - in
     - clk
     - Last cycle of a window on stream k.
   * - ``cs<k>_word0[47:0]``, ``cs<k>_word1[47:0]``
     - in
     - clk
     - Lane 0 and lane 1 words (section 4.1).
   * - ``tower_in[287:0]``
     - in
     - clk
     - Tower-sum bus from the tower builder (west edge).
   * - ``tower_out[287:0]``
     - out
     - clk
     - ``tower_in`` delayed by exactly two ``clk`` cycles (east edge); zero
       while the ``clk`` domain is in reset.
   * - ``cand_valid``
     - out
     - clk
     - A candidate word is on ``cand_data``.
   * - ``cand_last``
     - out
     - clk
     - The fourth and last word of an event.
   * - ``cand_data[63:0]``
     - out
     - clk
     - Candidate word (section 4.4).
   * - ``hclk``
     - in
     - n/a
     - AHB-Lite clock, 400 MHz.
   * - ``hresetn``
     - in
     - async
     - AHB-Lite reset, active low.
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs. ``hburst``, ``hprot`` and ``hmastlock`` are not
       used and have no ports.
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs.
   * - ``clk``
     - in
     - n/a
     - Trigger clock, 1.0 GHz (10 ns in scan shift).
   * - ``rst_n``
     - in
     - async
     - Trigger reset, active low.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. Held low in functional mode.
   * - ``test_mode``
     - in
     - static
     - Test mode. Bypasses the reset synchronizers so that resets are
       controlled from the ports. Held low in functional mode.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - clk, hclk
     - Scan chains. Chains 0 to 6 hold ``clk`` registers, chain 7 holds
       ``hclk`` registers.

3. Partition ports
==================

Every partition port is registered next to its pin inside ``sdf_part``. The
ports of ``sdf_part`` are listed below. All of them belong to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Trigger clock.
   * - ``rst_n``
     - in
     - Synchronous reset, active low, from the top's reset fan-out register.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan shift enable and four scan chains.
   * - ``cs_valid[1:0]``, ``cs_start``, ``cs_end``, ``cs_word0[47:0]``,
       ``cs_word1[47:0]``
     - in
     - The stream, three cycles after the top-level port.
   * - ``cfg_valid``, ``cfg_addr[2:0]``, ``cfg_data[19:0]``
     - in
     - Configuration word bus, shared by all six partitions (section 6.3).
   * - ``res_valid``, ``res_data[47:0]``
     - out
     - Result records, 16 per accepted window in four groups (section 4.3).
   * - ``sts_ready``
     - out
     - High while the partition accepts windows: the clear after reset is done
       and a configuration commit has arrived since reset.
   * - ``sts_accept``
     - out
     - One-cycle pulse for each accepted window, in the cycle after its
       ``start`` reaches the partition's input register.
   * - ``sts_frame_error``
     - out
     - One-cycle pulse for each framing error.
   * - ``sts_seed_drop[1:0]``, ``sts_cell_drop[1:0]``, ``sts_queue_drop[1:0]``
     - out
     - Number of seeds, cells and profile updates dropped in this cycle (0 to
       2 each).

4. Data formats
===============

4.1 Stream word
---------------

Each lane carries one 48-bit word, packed as below. A seed word has layer 63.
A word with a layer from 32 to 62 is not a valid cell. It is dropped and
counted with the dropped cells.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [47:42]
     - ``layer``
     - 0 to 31 for a cell, 63 for a seed
   * - [41:32]
     - ``u``
     - cell coordinate, unsigned
   * - [31:22]
     - ``v``
     - cell coordinate, unsigned
   * - [21:8]
     - ``energy``
     - 14 bits, unsigned; ignored in a seed word
   * - [7:0]
     - ``time``
     - 8 bits, unsigned; ignored in a seed word

4.2 Profile word
----------------

A profile word holds the sums of one cluster in one layer. It is stored in the
profile banks and is not visible at any port, but its widths bound the record
fields.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [63:58]
     - reserved
     - written as zero
   * - [57:32]
     - ``et``
     - sum of the energy-time terms ``(energy * time + 16) >> 5``, 26 bits
   * - [31:9]
     - ``esum``
     - sum of cell energies, 23 bits
   * - [8:0]
     - ``count``
     - number of cells, 9 bits

4.3 Result record
-----------------

A partition sends one record per seed slot for every accepted window, 16
records in slot order 0 to 15. They leave in four groups of four consecutive
cycles, one group for each scan round (slots 0 to 3, 4 to 7, 8 to 11 and 12 to
15), at fixed offsets from the window's end. The record carries no slot
number, since the record in cycle i of group r belongs to slot 4r + i. The
record is packed as below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [47:41]
     - ``hits``
     - cells in the time window, saturated at 127 (section 5.3); 0 when not
       found
   * - [40]
     - ``truncated``
     - an update of this window was dropped by a full queue (same in all 16
       records of the window)
   * - [39:31]
     - ``depth``
     - start depth in layers, unsigned 5.4 fixed point; 0 when not found
   * - [30:19]
     - ``time``
     - energy-weighted time, unsigned 8.4 fixed point; 0 when not found
   * - [18]
     - ``qualifying``
     - found and cluster energy at least the event's ``T_CAND``
   * - [17:0]
     - ``energy``
     - cluster energy over all 32 layers, saturated at 262,143

A slot without a seed has ``qualifying`` low and zero in ``hits``,
``depth``, ``time`` and ``energy``.

4.4 Candidate word
------------------

Every accepted window gives exactly four candidate words on four consecutive
cycles, the deepest qualifying cluster first. ``cand_last`` is high with the
fourth. The word is packed as below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [63]
     - ``valid``
     - this word holds a qualifying cluster
   * - [62:60]
     - ``stream``
     - stream and partition number, 0 to 5
   * - [59:52]
     - ``tag``
     - event tag: the number of windows accepted since the trigger reset,
       modulo 256, counted in output order (the first event after reset has
       tag 0)
   * - [51:48]
     - ``slot``
     - seed slot of the cluster
   * - [47]
     - ``truncated``
     - as in the record
   * - [46:38]
     - ``depth``
     - as in the record
   * - [37:26]
     - ``time``
     - as in the record
   * - [25:8]
     - ``energy``
     - as in the record
   * - [7]
     - reserved
     - zero
   * - [6:0]
     - ``hits``
     - as in the record

Where fewer than four clusters qualify, the remaining words have ``valid`` low
and carry only ``stream`` and ``tag``. All other fields are zero.

The four words are the qualifying records of the window ranked by ``depth``,
larger first. Equal depths are ranked by slot, lower first.

5. Processing
=============

5.1 Windows and framing
-----------------------

A window opens with ``start`` and lasts exactly 150 cycles. Its last cycle,
149 cycles after ``start``, is the end cycle, in which ``end`` is expected.
Windows on one stream start at least 150 cycles apart, and at full rate the
six streams start 25 cycles apart in rotation.

Each cycle carries up to two words. Seed words come first in a window, lane 0
before lane 1. A seed on lane 0 may share a cycle with a cell on lane 1. Both
lanes carry their cells in ascending layer order, and the two lanes are at
most one layer apart. Traffic outside these rules is processed with the queue
limit of section 5.2.

The partition handles framing faults as below. Each is counted as a framing
error, and nothing else is changed. A cycle with two faults (a ``start``
inside a window and an early ``end``) counts once.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``start`` while a window is open (its end cycle included)
     - Ignored. The open window continues.
   * - ``end`` in a cycle that is not the end cycle of an open window
     - Inside a window, the words of that cycle are kept and the words of
       the remaining cycles of the window are dropped. The window still closes
       in its end cycle. Outside a window it has no other effect.
   * - ``start`` and ``end`` in one cycle with no open window
     - The window opens, and the ``end`` is an early end as above.

A missing ``end`` in the end cycle is not an error. Valid words outside a
window are ignored and not counted.

The seed and cell rules below also apply in every window.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - seed after a cell word of the same window (a lane-1 seed beside a
       lane-0 cell included)
     - Dropped, counted as a dropped seed.
   * - seed beyond ``SEED_SLOTS`` loaded seeds
     - Dropped, counted as a dropped seed.
   * - lane-0 seed and lane-1 cell in one cycle
     - The seed is loaded first. The cell is compared with it and with every
       earlier seed.
   * - cell that no seed's window holds, or with layer 32 to 62
     - Dropped, counted as a dropped cell.

5.2 Accumulation
----------------

A cell joins the lowest-numbered loaded seed k for which
``|u - u_k| <= WU[g]`` and ``|v - v_k| <= WV[g]``, where ``g = layer[4:3]``.
Its update to the profile word of (cluster k, layer) is ``count + 1``,
``esum + energy`` and ``et + ((energy * time + 16) >> 5)``. Every cell that
is not dropped is accumulated exactly once, whatever the order and spacing of
updates to one address. The outcomes where requests meet are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - both lanes on one cluster and layer in one cycle
     - Merged into one update (sums added, count 2).
   * - both lanes on one bank slice, other addresses
     - Both queued in that slice, lane 0 first.
   * - an update to an address that already waits in the slice's queue
     - Added into the waiting entry, full width.
   * - an update to an address that is being read, added or written (a
       revisit at distance 1, 2, 3 or 4 on either lane)
     - Accumulated on top of the earlier update. The order is free and not
       visible.
   * - a new update finds the slice's queue full (8 entries)
     - Dropped, counted as a dropped update, and the window's ``truncated``
       flag is set. If both lanes need the last free entry, lane 0 takes it.

A slice is the bank ``(layer + cluster) mod 4``. Under the lane rules of
section 5.1 two lanes on one layer never fill a queue, whatever their
clusters, because their updates merge into waiting entries. A burst of new
addresses at two per cycle into one slice, with the lanes on alternate layers,
is still allowed by those rules. It fills the queue after seven cycles, and
each later update that finds it full is dropped as above.

5.3 Scan and records
--------------------

After the window's end the profile of each seed slot k is read from layer 0 to
31. With ``E(L)`` the energy sum of layer ``L`` and ``C(L)`` the cumulative
energy of layers 0 to ``L`` (``C(-1) = 0``), the cluster is found when some
layer has ``C(L) > T_START``, and its start layer ``L*`` is the first such
layer. The time window is layers ``L*`` to ``min(L* + 3, 31)``, fewer than
four layers when ``L*`` is above 28. The record fields are computed as below,
with ``T_START`` and ``T_CAND`` taken from the configuration that the window
sampled at its start.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Definition
   * - ``depth``
     - ``L* + F / 16``, with ``F = floor(16 * (T_START - C(L*-1)) / E(L*))``,
       0 to 15.
   * - ``time``
     - ``min(floor(512 * ET4 / E4), 4095) / 16``, where ``E4`` and ``ET4``
       are the sums of ``esum`` and ``et`` over the time window. The
       quotient saturates at 255.9375 so that the latest showers are never
       reported as early ones.
   * - ``hits``
     - ``min(H4, 127)``, where ``H4`` is the sum of ``count`` over the time
       window. Two cells merged into one update count as two (section 5.2).
       Cells of zero energy are counted too, although they add nothing to
       ``time``.
   * - ``energy``
     - ``min(C(31), 262143)``.
   * - ``qualifying``
     - Found and ``C(31) >= T_CAND``.

Both divisors are nonzero whenever the cluster is found. A slot without a
seed and a seeded slot that no cell joined give a record with zero fields.

5.4 Latency and throughput
--------------------------

Processing is scheduled from the window, so every latency below is fixed and
counts from the cycle in which ``end`` is at the port.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Cycles
   * - stream port to the partition's first register
     - 3, equal for all six streams
   * - ``tower_in`` to ``tower_out``
     - exactly 2
   * - end cycle at the port to the event's last candidate word
     - the same for every event, at most 200
   * - sustained rate
     - one event per 25 cycles on the six streams in rotation

Candidate words leave in window start order. Windows that start in one cycle
on several streams leave in ascending stream order. A window that a partition
does not accept gives no records and no candidate words, and later events are
not held back by it.

6. AHB-Lite register port
=========================

6.1 Transfers
-------------

The port is an AHB-Lite slave on ``hclk``. Only 32-bit transfers
(``hsize = 2``) to word-aligned addresses are supported. A transfer is
accepted when ``hsel``, ``hready`` and ``htrans[1]`` are high. The responses
are as below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - read or write of an ``hclk`` register
     - OKAY with no wait state
   * - read of a counter (``clk`` domain)
     - OKAY after 4 or 5 wait states (``hreadyout`` low) while the value is
       fetched from the ``clk`` domain, and at most 10 for a read that starts
       while the handshake restarts after a reset
   * - unmapped address, ``hsize`` other than 2, write to a read-only
       register
     - ERROR
   * - access to a counter while the ``clk`` domain is in reset, a read
       already waiting included
     - ERROR

ERROR is the two-cycle AHB-Lite response: ``hresp`` high with ``hreadyout``
low, then ``hresp`` high with ``hreadyout`` high. ``hrdata`` is zero except
in the data phase of a successful read. A transfer that ends with ERROR has
no effect.

6.2 Register map
----------------

The registers are listed below. Offsets are byte addresses on ``haddr[11:0]``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5DF0_0001
     - Block identifier.
   * - 0x004
     - ``CONTROL``
     - WO
     - n/a
     - [0] ``COMMIT``: writing 1 makes the configuration written so far live
       for later windows. [1] ``CLEAR``: writing 1 clears every counter.
       Reads return 0 with OKAY.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0002
     - [0] ``PENDING``: configuration words or a command wait to reach the
       ``clk`` domain. [1] ``TRIGGER_RESET``: the ``clk`` domain is in reset.
       [2] ``READY``: all six partitions accept windows.
   * - 0x010
     - ``T_START``
     - RW
     - 0x0000_0100
     - [17:0] start threshold on the cumulative energy.
   * - 0x014
     - ``T_CAND``
     - RW
     - 0x0000_0400
     - [17:0] candidate threshold on the cluster energy.
   * - 0x020 + 4g
     - ``WINDOW<g>``
     - RW
     - 0x0008_0008
     - [9:0] ``WU[g]``, [25:16] ``WV[g]``, for layer group g = 0 to 3.
   * - 0x040
     - ``EVENTS``
     - RO, clk
     - 0
     - [15:0] accepted windows.
   * - 0x044
     - ``FRAME_ERRORS``
     - RO, clk
     - 0
     - [15:0] framing errors.
   * - 0x048
     - ``SEED_DROPS``
     - RO, clk
     - 0
     - [15:0] dropped seeds.
   * - 0x04C
     - ``CELL_DROPS``
     - RO, clk
     - 0
     - [15:0] dropped cells.
   * - 0x050
     - ``QUEUE_DROPS``
     - RO, clk
     - 0
     - [15:0] dropped profile updates.

Unused bits read as zero and are ignored on write. The counters add the
events of all six partitions, saturate at 65,535 and are cleared by the
trigger reset and by ``CONTROL.CLEAR``.

6.3 Configuration transfer
--------------------------

A write to ``T_START``, ``T_CAND`` or ``WINDOW<g>`` completes at once in the
``hclk`` domain and marks the word as pending. Pending words are sent to the
``clk`` domain one at a time over a toggle handshake with held data, in
address order, and then broadcast on the partitions' configuration bus. A
write of ``CONTROL.COMMIT`` or ``CONTROL.CLEAR`` is sent after the words that
are pending at that time. A commit carries the values that the words held
when it was written, and a word written again before it has been sent goes
live with the next commit. The configuration bus codes are below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``cfg_addr``
     - Word
   * - 0
     - ``T_START`` in ``cfg_data[17:0]``
   * - 1
     - ``T_CAND`` in ``cfg_data[17:0]``
   * - 2 to 5
     - ``WINDOW<g>``, ``WU`` in ``cfg_data[9:0]``, ``WV`` in
       ``cfg_data[19:10]``
   * - 6
     - commit
   * - 7
     - clear counters (used by the top, ignored by the partitions)

A partition writes each word into a shadow set. The commit copies the shadow
set into the live set in one cycle. Each window copies the live set at its
start and uses that copy for all of its records, so writes during a window
never change the window's results. A commit that reaches a partition in the
same cycle as an accepted ``start`` applies from the next window on. A window
that starts at the port after a read of ``STATUS`` has shown ``PENDING`` low
uses the committed set.

7. Resets
=========

7.1 Reset behaviour
-------------------

``rst_n`` and ``hresetn`` are asserted asynchronously and released
synchronously to each clock inside the top. Each is synchronized into both
clocks. The effect of each reset alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets all ``clk`` logic: stations, partitions, merger, order queue,
       counters and the ``clk`` side of the configuration handshake, and the
       ``hclk`` side of that handshake. The AHB-Lite registers keep their
       values. Each partition then clears both profile buffers (128 cycles)
       and accepts no window until the clear is done and a commit has
       arrived. After both resets are released, every configuration word and
       a commit are sent once, with the values that the words held when
       ``STATUS.TRIGGER_RESET`` fell. A word whose write ends at that
       ``hclk`` edge or later waits for a commit of its own.
   * - ``hresetn``
     - Resets the AHB-Lite registers to their reset values and both sides of
       the configuration handshake. Partitions keep running with their live
       configuration. After both resets are released, every configuration
       word (now at reset values) and a commit are sent once, with the values
       that the words held while the reset was asserted. A word written
       before that commit has been sent waits for a commit of its own.
       Windows that start before that commit reaches a partition use the old
       live set. The reset values are live in every partition within 200
       ``clk`` cycles of both resets being released. A CLEAR still pending
       when ``hresetn`` falls may be lost.

No port accepts a transfer while the logic behind it is in reset.

The AHB-Lite port leaves reset through a two-stage synchronizer. It ignores
the transfers sampled at the first two rising edges of ``hclk`` at which
``hresetn`` is high, and accepts a transfer from the third such edge on.
Before it, the port ignores every transfer and drives ``hreadyout`` high, ``hresp`` low and
``hrdata`` zero. The ``clk`` domain counts as in reset for the AHB-Lite port
until the release of ``rst_n`` has passed its ``hclk`` synchronizer, 2 to 3
``hclk`` cycles after ``rst_n`` rises. ``STATUS.TRIGGER_RESET`` shows it, and
counter accesses end with ERROR until it falls. ``STATUS.TRIGGER_RESET``
rises at the second rising ``hclk`` edge after ``rst_n`` falls, 1 to 2
``hclk`` cycles after it. A counter read under way when ``rst_n`` falls, or
accepted before ``TRIGGER_RESET`` rises, ends either OKAY with a count from
before the reset or with ERROR, after at most 5 wait states, or 10 for a
read that starts while the handshake restarts after a reset.

While the ``clk`` domain is in reset the stream ports accept no window and
``cand_valid`` is low. A start sampled at the first two ``clk`` edges after
``rst_n`` rises is not seen, and one at the third may not be. Every later
window is framed as in section 5.1, whether or not it is accepted. Both tower
bus stages are reset too, so ``tower_out`` is zero while the ``clk`` domain is
in reset.

7.2 Minimum reset length
------------------------

The minimum low times are listed below. They cover the synchronizers of both
clocks. Internally each reset is stretched so that the reset fan-out to the
partitions, the acceptance pulses coming back from them and the handshake in
the other clock domain are all cleared before any of them leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 4 ``clk`` cycles and 4 ``hclk`` cycles (10 ns)
   * - ``hresetn``
     - 4 ``hclk`` cycles and 4 ``clk`` cycles (10 ns)

Both clocks must run during a reset. ``STATUS.READY`` is set at most 200
``clk`` cycles after both resets are released, and windows that start at the
port after it is set are accepted.
