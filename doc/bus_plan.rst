.. ======================================================================
.. bus_plan.rst  Stations, layers and tracks of the top-level buses
.. ======================================================================

======================
Sundowner-SDF bus plan
======================

1. Buses
========

The top of Sundowner-SDF carries six cell streams, six record buses, one
configuration bus, the candidate bus and the tower bus between its pins and
the six partitions. Every bus is registered at each end of a segment, and no
repeater or station of a top-level bus is placed inside a partition, since
anything there exists in all six placements. The only planned repeaters are
those of streams 3 to 5 in the spine, which are buffers inside a segment
and add no cycle. The buses are listed below with their stations.

==============  =======  ==================================  ===============================
Bus             Bits     Stations                            Route
==============  =======  ==================================  ===============================
Streams 0 to 2  3 x 100  port register and station, both in  into the north row's stream
                         the north strip                     pins
Streams 3 to 5  3 x 100  port register in the north strip,   M7 over the north row, the
                         repeater in the spine, station in   spine and the south row
                         the south strip
Records         6 x 49   result station and sorter, in the   partition spine edge to its
                         spine beside the record pins        own spine region
Status          6 x 9    result station                      to the counters and the order
                                                             queue
Configuration   24       receiver register in the spine      along the spine to all six
                                                             partitions
List bus        52       sorter send registers, merger       each sorter's OR stage, west to
                         output register                     east, to the east end
Candidates      66       merger output register              spine to the east edge
Tower bus       288      west stage, east stage              spine on M4 and M6
==============  =======  ==================================  ===============================

A stream bus holds two 48-bit words, two valid bits, ``start`` and ``end``.
A record bus holds ``res_valid`` and the 48-bit record. The status bits are
``sts_ready``, ``sts_accept``, ``sts_frame_error`` and the three 2-bit drop
counts. The configuration bus holds ``cfg_valid``, ``cfg_addr[2:0]`` and
``cfg_data[19:0]``. The list bus holds one 51-bit list entry and its
truncation bit. Each sorter also sends ``list_valid`` to the merger and
receives ``consume``.

2. Floorplan
============

The figures below come from the top's floorplan settings and scripts, which
follow the Sundowner-SDF specification, section 7.1. The die is 565.92 x
241.11 um, with its core inset by one row height at the north and south
edges. The partitions step by 189.648 um, so the three columns and the
channels between them lie at the x positions listed below.

===========================  ==================  ==========
Region                       x (um)              Width (um)
===========================  ==================  ==========
West margin                  0 to 4.32           4.32
Column 0 (partitions 0, 3)   4.32 to 182.30      177.98
Channel 0-1                  182.30 to 193.97    11.66
Column 1 (partitions 1, 4)   193.97 to 371.95    177.98
Channel 1-2                  371.95 to 383.62    11.66
Column 2 (partitions 2, 5)   383.62 to 561.60    177.98
East margin                  561.60 to 565.92    4.32
===========================  ==================  ==========

The rows lie at the heights below, from south to north.

=============  ==================  ===========
Region         y (um)              Height (um)
=============  ==================  ===========
South strip    0 to 4.05           4.05
South row      4.05 to 95.31       91.26
Spine          95.31 to 145.26     49.95
North row      145.26 to 236.52    91.26
North strip    236.52 to 241.11    4.59
=============  ==================  ===========

Every partition pin is on M5. Seen in the master, the stream pins lie on its
north edge and all other signal pins on its south edge, which faces the
spine in both rows. The pin groups are listed below in the master's own x.

=========================================  ===============
Pins                                       x (um)
=========================================  ===============
``cfg_*``                                  2.93 to 45.94
``sts_*``                                  47.81 to 62.78
``scan_out``                               64.66 to 70.27
``rst_n``, ``scan_en``                     72.14 to 74.02
``scan_in``                                76.27 to 81.65
``clk``                                    83.38
``res_*``                                  85.25 to 175.06
``cs_word0``                               2.88 to 84.62
``cs_valid``, ``cs_start``, ``cs_end``     86.35 to 91.58
``cs_word1``                               93.31 to 175.10
=========================================  ===============

The partition's own routing uses M1 to M6 and its abstract blocks those
layers over the whole outline. The top therefore crosses a partition only on
M7, which runs vertically, and M8 and M9 carry the power grid. Horizontal
top wiring exists only in the spine, the strips and the channels.

3. Routes and stations
======================

3.1 Streams
-----------

Stream k has its pins on the north edge above column k mod 3, so streams k
and k+3 share the column of partitions k and k+3. Each port register and
station is fixed before global placement at the x of the partition pin that
its bit feeds, and the partition's input register is the third stage, as
required by the Sundowner-SDF specification, section 5.1.

Streams 0 to 2 stay in the north strip. The port registers fill rows 3 and 4
of the strip, counted from the partition edge, and the stations rows 0 and
1, next to the stream pins.

Streams 3 to 5 have their port registers in rows 6 and 7 of the north
strip, above their partner in the north row. From there each bit runs
straight down on M7 over partition k, the spine and partition k+3 to its
station in rows 0 and 1 of the south strip, where the south row's stream
pins face the die's south edge after the MX mirror. This is the longest
segment of the design, about 235 um from register to register, and it
has one full cycle. No feedthrough is used.

Each of these 300 runs has a repeater where it crosses the spine's centre
line, so that the segment is two runs of about 118 um. The repeaters are
placed and fixed with the stations, at the x of their bit, in the two
spine rows that meet the centre line (y 119.88 and 120.15 um), alternating
between them in order of x. The station's input gate (the NOR2 of its
synchronous reset) is fixed in row 2 or 3 of the south strip beside its
station, so that it is the only load of the south run. The repeater is
combinational, so the latency from the port to the partition's first
register stays 3 cycles. The repeaters are listed below as placed in run
release_1.

=======  ==========  =====  ==================  ===========================
Stream   Partitions  Count  x of centres (um)   Instances
=======  ==========  =====  ==================  ===========================
3        0, 3        100    7.2 to 179.4        ``cs3_*_repeater``
4        1, 4        100    196.9 to 369.1      ``cs4_*_repeater``
5        2, 5        100    386.5 to 558.7      ``cs5_*_repeater``
=======  ==========  =====  ==================  ===========================

An instance is named after the port bit that it carries (``cs4_word1_15_repeater``
for ``cs4_word1[15]``), and its output net ends in ``_spine``. The
repeaters are BUFx4 cells, fixed, and their output nets are dont_touch, so
that repair neither removes them nor buffers the south run again.

The cells are sized from the wire at the slow corner. A run of 118 um of
M7 has 1.48 kohm and 17.4 fF with the kit's wire model for M7 (12.5 ohm
and 0.147 fF per um), and a stack of vias to M1 at each end (83 ohm). The
north run ends at the repeater's input (0.53 fF) and carries a scan input
(0.56 fF), and the south run ends at the input of the station's NOR2x1
gate (0.96 fF). The table below gives the slew at the far end of each run
at SS, timed by OpenSTA on an RC ladder of that wire. Besides the wire
model for M7 it uses the kit's average signal wire (32.3 ohm and 0.173 fF
per um), which placement and its repair use, and 0.25 fF per um, the
highest of the seven stream nets on M6 and M7 read from the extraction of
run top_route_10.

=====  ===============  ===========  ================  ===========
Run    Driver           M7 model     Average wire      0.25 fF/um
=====  ===============  ===========  ================  ===========
North  SDFHx1 (QN)      252 ps       317 ps            404 ps
North  SDFHx2 (QN)      146 ps       201 ps            224 ps
South  BUFx2            134 ps       193 ps            216 ps
South  BUFx4            86 ps        145 ps            133 ps
=====  ===============  ===========  ================  ===========

The limit is 0.32 ns. The port registers of streams 3 to 5 therefore use
the x2 scan flop, and the repeater is a BUFx4, which leaves at least 30%
of the limit in every column of the table. Timing-driven placement still
puts a BUFx3 beside each of these port registers, which then drives the
north run, but the plan does not rely on it.

The runs are straight only if the global router takes M7 over the
partitions. Over a macro the global router takes every track of its top
layer when the macro's obstructions cover the layer below, and the
partition's abstract covers M1 to M6. With M7 as the top layer, no gcell
over the six partitions had an M7 track, and in run top_route_10 nearly all
halves of these runs went sideways through the spine or a strip to the
nearest channel or die edge and along it on M2 to M5, up to 294 um for a
half. Those detours gave 94 of the 95 pins over the slew limit at SS in that
run's sign-off (worst 0.536 ns). Every global route of the top therefore
runs with M8 as its top layer at no capacity, and M7 is the top layer again
before the detailed route. In run release_1 the 600 half runs were
routed in 73,262 um against 70,726 um of half perimeters, and 22 of them
ran over 1.2 times their half perimeter.

3.2 Records and status
----------------------

Each partition's record pins face the spine. Its result station and sorter
are placed in a region of the spine 48 um wide on the partition's own side
of the spine centre line, centred on the ``res_*`` pins. The record bus
therefore crosses only the half of the spine next to its partition and no
cut of section 4.

The status bits leave the result station for the status counters in the
receiver region and, for ``sts_accept``, for the order queue. The host side
is placed in two regions. The host region, 6 um wide and 91.5 um high, lies
in the south row's west channel (between partitions 3 and 4, below the
spine) against partition 3's halo, above the AHB-Lite pins, and holds the
AHB-Lite port and the configuration sender (``hclk``). The receiver region
lies in the south half of the spine between partition 3's record region and
that channel (x 139.5 to 181.3 um) and holds the configuration receiver and
the counters (``clk``). About 60 nets join the two. Until release 1.0 one
region 70 um wide, centred on the channel, held all four units, and about 65
of their own nets crossed partition 1's west edge on M4 and M6 (run
release_1).

3.3 Configuration
-----------------

The configuration receiver registers ``cfg_valid``, ``cfg_addr`` and
``cfg_data`` in the receiver region. The 24 wires fan out to the ``cfg_*`` pins
of all six partitions, which lie at the west end of each partition's spine
edge.

3.4 Tower bus
-------------

The west stage is fixed within 20 um of the west edge and the east stage
within 20 um of the east edge, three flops to a spine row at 6, 12 and 18 um
from the edge, with bit 0 lowest and 96 rows in all. Every flop lies beyond
the cut at the partitions' outer side (4.32 um from the edge), so that each
bit crosses that cut once. Between the stages the 288 wires run the full
width of the spine on M4 and M6, about 530 um in one cycle. The ``tower_in`` and ``tower_out``
pins are on M4 and M6 within the spine's span on the west and east edges.

3.5 Candidates
--------------

Each sorter drives its send register onto the 52-wire list bus through one
OR stage, which stays in its record region with the sorter. The stages are
chained west to east in region order (sorters 3, 0, 4, 1, 5 and 2), so every
cut carries the bus once. From sorter 2's region the bus runs to the
merger's output register, and the 66 candidate wires (``cand_valid``,
``cand_last``, ``cand_data``) run from that register to the pins on the
east edge. The path from sorter 3's send register to the output register is
about 500 um in one cycle, with only the OR stages on it. The merger's
sequencing and the order queue exchange ``list_valid`` and ``consume`` with
all six sorters and send the 13 word fields to the output register. They
are placed by global placement without a region, and the planned figures of
section 4 assume them in the spine of column 1.

4. Tracks
=========

4.1 Spine
---------

The spine is the gap between the placed outlines of the two partition rows,
49.95 um high. Long wires cross it on M4 and M6, the top's horizontal layers
above M3. M1 to M3 are left to the pin access and short nets of the spine's
own cells and are not counted.

The power grid takes part of M4 and M6. At every M7 strap, each M2 rail is
joined to M7 by a stack of vias with landing pads on M4 and M6, and the
rails lie every 0.27 um. A wire along the spine passes about 50 straps, so
a track that comes within spacing of any pad is not usable. The M6 pads are
54 nm high, which is above the 33 nm width at which the 72 nm wide-metal
spacing of M6 applies, so they take most of the M6 tracks. The M4 pads are
24 nm high and keep the 24 nm spacing.

The usable tracks are derived in the table below from the track grid and the
power-grid shapes of the top's DEF, and from the direction, width and
spacing of each layer in the technology LEF. A track is usable when a
minimum-width wire on it keeps the layer's spacing from the partition
outlines and from every power-grid shape in the spine. The power grid and
the track grid are fixed at the floorplan. ``scripts/bus_tracks.py``
repeats the derivation on every DEF that it reads. The figures below are
the same with the stock via arrays (run top_route_9), with the one-cut
stacks of commit eabb438 (run top_route_10) and in run release_1.

=====  ==========  ===============  ===============  ======
Layer  Pitch (nm)  Tracks in spine  Taken by power   Usable
=====  ==========  ===============  ===============  ======
M4     48          1,037            350              687
M6     64          778              662              116
Total              1,815            1,012            803
=====  ==========  ===============  ===============  ======

A cut may use at most 60% of the 803 usable tracks, 481 tracks. The plan's
spine of 30 um was credited with 820 usable tracks before the power grid was
counted, and a limit of 492, which the sorters' full lists overran. Global
routing of that floorplan overflowed in the spine, and the spine was widened
to 49.95 um for that reason. With the via stacks counted, the wider spine has
fewer usable tracks than the narrow one was credited with, and with each
sorter's four entries crossing it to the merger the six inner cuts still
needed 706 to 772 tracks (88% to 96%), 828 once the entries carried the hit
count. The lists therefore share one bus.

The horizontal wires that cross each vertical cut of the spine are planned
below, one track each. The list column holds the 52-wire bus and the
``list_valid`` and ``consume`` wires of the two sorters beyond the merger.
The reset, scan and clock trunks are an allowance of 18 wires.

=============================  ======  =====  =====  =====  =====  =====  =====  =======
Cut (x in um)                  Tower   Lists  Cand.  Conf.  Stat.  Other  Total  Share
=============================  ======  =====  =====  =====  =====  =====  =====  =======
Column 0 west edge (4.32)      288     0      0      0      0      0      288    36%
Column 0 east edge (182.30)    288     56     0      24     18     18     404    50%
Channel 0-1 centre (188.14)    288     56     0      24     18     18     404    50%
Column 1 west edge (193.97)    288     56     0      24     18     18     404    50%
Column 1 east edge (371.95)    288     56     13     24     18     18     417    52%
Channel 1-2 centre (377.78)    288     56     13     24     18     18     417    52%
Column 2 west edge (383.62)    288     56     13     24     18     18     417    52%
Column 2 east edge (561.60)    288     0      66     0      0      0      354    44%
=============================  ======  =====  =====  =====  =====  =====  =====  =======

Every cut stays within the limit of 481 tracks. The candidate column east
of the merger holds the 13 word fields on their way to the output register.

The measured counts are the signal segments of the routed top on each layer
whose x-range spans the cut inside the spine, read from the routed DEF by
``scripts/bus_tracks.py``. A net is assigned to a bus through its chain of
buffers and inverters. Every wire that crosses a cut on M4 or M6 takes a
usable track, and so does every bus wire that crosses it on M2 or M3. The
M2 column holds every long segment on M2, of which only the bus wires are
counted. The counts below are those of the routed top of run release_2
(after its hold ECO), with the share taken against the 803 usable tracks
and the M6 share against that layer's 116.

=============================  =====  =====  =====  ==========  =======  =======  ========
Cut (x in um)                  M2     M4     M6     Bus on M2,  Counted  Share    M6 share
                                                    M3
=============================  =====  =====  =====  ==========  =======  =======  ========
Column 0 west edge (4.32)      132    29     99     132         260      32.4%    85.3%
Column 0 east edge (182.30)    163    224    87     114         425      52.9%    75.0%
Channel 0-1 centre (188.14)    155    177    90     127         394      49.1%    77.6%
Column 1 west edge (193.97)    184    156    93     149         398      49.6%    80.2%
Column 1 east edge (371.95)    164    223    37     135         395      49.2%    31.9%
Channel 1-2 centre (377.78)    158    218    26     126         370      46.1%    22.4%
Column 2 west edge (383.62)    170    215    29     134         378      47.1%    25.0%
Column 2 east edge (561.60)    157    204    4      144         352      43.8%    3.4%
=============================  =====  =====  =====  ==========  =======  =======  ========

Every cut is within the limit of 481 tracks; the east edge of column 0 is
the fullest, at 52.9%. In run release_1 the west edge of column 1 counted
489 tracks (60.9%), 224 of its segments in the class "other", among them
about 65 local nets of the AHB-Lite port, the configuration sender and
receiver and the counters, which shared a region across that edge. With
the host side placed as in section 3.2 it counts 398 (49.6%), 60 of them
"other".

Before the bus wires on M2 and M3 were charged, the script counted M4 and
M6 only. Counted so, run top_route_10 stayed within the limit at every cut
(30.0% to 51.8%), but its router carried 118 to 380 long segments a cut on
M2 between the rails, which the plan leaves to pin access, among them bus
wires. With those charged, that run used 56.4% to 83.8% of the usable
tracks and failed at five cuts, and M6 alone carried 47.4% to 90.5% of its
116. The script assigned most of that run's sorter-list wires to its class
"other", because their chains passed the merger's logic.

The script first stopped on run top_route_10's DEF, since the one-cut
stacks name the technology LEF's fixed vias (VIA45 and the like), and
then read all 778 M6 tracks as taken: it extended each special wire by
half its width at both ends, and the grid's M6 patches between the
rails' V5 and V6 pads, which run 54 nm upright with the one-cut stacks
(0.53 um across with the stock arrays), stood 108 nm high. Special wiring
ends flush with its points in DEF; read so, the count is 662 again, and
the same on run top_route_8's DEF with and without the change.

4.2 Over the north row
----------------------

Over each partition of the north row the top has M7 only, its one vertical
layer above the partition's M1 to M6. A column of 177.98 um holds 2,781 M7
tracks at the 64 nm pitch. The top's M7 power straps are 0.544 um wide, in
pairs every 10.8 um, and keep the 72 nm wide-metal spacing, so each strap
takes about 11 tracks. The same derivation as for the spine, on the straps
inside each column, gives the usable tracks and limits below.

======  ==============  ===============  ======  ===========
Column  Tracks          Taken by power   Usable  Limit (60%)
======  ==============  ===============  ======  ===========
0       2,781           360              2,421   1,452
1       2,781           384              2,397   1,438
2       2,781           360              2,421   1,452
======  ==============  ===============  ======  ===========

The planned use of a horizontal cut through the north row is listed below.

=========  =====================  =======  =====  ================
Column     Wires                  Planned  Share  Spine repeaters
=========  =====================  =======  =====  ================
0          stream 3               100      4.1%   100 (``cs3_*``)
1          stream 4               100      4.2%   100 (``cs4_*``)
2          stream 5               100      4.1%   100 (``cs5_*``)
=========  =====================  =======  =====  ================

The same 100 wires cross the spine and the south row of their column on
M7. Each wire steps down to its repeater on the spine's centre line and
up again at the same x, so it keeps its M7 track over both rows. Over the
south row, the AHB-Lite, clock, reset and scan pins of the
south edge add at most 108 wires, which lie under the two channels of the
south row and can reach the spine without crossing a partition. In the
routed tops of runs release_1 and release_2 the script finds 95, 94 and 94 M7 wires across
the north row's cut over columns 0, 1 and 2 (3.9% of the usable tracks
each), of which 94, 91 and 94 belong to the streams.

5. Segment timing
=================

Every segment below starts and ends at a register or a port and has one
clock cycle. Its slack comes from the flat timing of both levels, which reads
the top's and the six partitions' final netlists and extracted parasitics
together with the top's functional constraints, at the slow and the fast
corner (``scripts/flat_timing.tcl``). The segment names are the keys of that
script's summary. The slacks below are the worst of both corners and, for a
segment of each stream or partition, of all six, from the routed top of run
release_2 (after its hold ECO). The worst setup slack of every segment lies at the slow corner
and the worst hold slack at the fast corner.

================================================  ==============================================  ====================  ========================
Segment                                           From, to                                        Setup slack           Hold slack
================================================  ==============================================  ====================  ========================
``streamK.port_in`` (K = 0 to 5)                  ``csK_*`` pins, port registers                  +248.9 ps (K = 3)     +39.7 ps (K = 1)
``streamK.port_to_station``                       port registers, stations                        +533.3 ps (K = 4)     +13.8 ps (K = 2)
``streamK.station_to_partition``                  stations, partition input register              +336.4 ps (K = 3)     +7.0 ps (K = 0)
``recordsK.partition_to_station``                 partition ``res_*``, ``sts_*``, result station  +618.9 ps (K = 4)     +3.6 ps (K = 5)
``recordsK.station_to_sorter``                    result station, sorter                          +228.1 ps (K = 5)     +7.0 ps (K = 3)
``records.stations_to_order_queue``               result stations, order queue                    +573.9 ps             +12.6 ps
``config.sender_to_receiver``                     ``hclk`` sender, ``clk`` receiver               +507.3 ps             none, crossing
``config.receiver_to_partitionK``                 receiver, partition ``cfg_*``                   +371.9 ps (K = 2)     +80.4 ps (K = 1)
``reset.partitionK``                              reset control, partition ``rst_n``              +506.7 ps (K = 3)     +56.1 ps (K = 1)
``tower.port_in``                                 ``tower_in``, west stage                        +170.2 ps             +40.5 ps
``tower.west_to_east``                            west stage, east stage                          +279.2 ps             +163.3 ps
``tower.port_out``                                east stage, ``tower_out``                       +277.2 ps             +35.9 ps
``candidates.sorters_to_merger``                  sorters and order queue, merger                 +90.2 ps              +5.3 ps
``candidates.port_out``                           merger, ``cand_*``                              +293.8 ps             +37.6 ps
================================================  ==============================================  ====================  ========================

The configuration handshake into the ``clk`` domain is bounded by a maximum
delay of one ``clk`` period and has no hold check, as set in the top's
constraints. Every other segment must show positive setup and hold slack at
both corners. In run release_2 every segment does so. The least setup
slack is +90.2 ps, from the sorters to the merger, and the least hold
slack +3.6 ps, from partition 5's record and status outputs into its
result station, which is also flat timing's worst hold. Flat timing's
worst setup, +74.5 ps (slow), lies inside sorter 2. Inside every
partition copy setup reads +129.8 ps (slow) and hold +10.8 ps (fast). In
run release_1 the least hold slack was +0.8 ps, from sorter 2's send
register into the merger.
