# ======================================================================
# pre_cts.tcl  Partition views, clock wire model and clock branches
# ======================================================================

source $::env(TOP_HOOKS)/view_check.tcl
foreach liberty [list $::env(PART_LIB_SLOW) $::env(PART_LIB_FAST)] {
    lassign [partition_view_check $liberty] early late
    utl::info FLW 9141 [format "partition insertion %.1f to %.1f ps in %s" $early $late $liberty]
}

# Clock wire model
# The routed clock nets of run top_route_10 have 7.7 mm of their 17.8 mm
# on M6 and 2.2 mm on M7, and every long trunk runs there (12 ohm/um). On
# M5 (19 ohm/um) the tree stage put the partitions' clock pins 21 to 58
# ps later than the global route did (slow corner), so that the
# partitions' flops ended up 27 to 59 ps ahead of the registers balanced
# against them.
set_wire_rc -clock -layer M6

# Clock branches
# Strip segments, tower stages, sorters and the spine's registers of each
# column get drivers of their own under temporary clocks, and the
# partitions leave the net, so that the tree builder builds only compact
# trees. post_cts.tcl joins them through the delay line of clock_feed.tcl.
source $::env(TOP_HOOKS)/clock_feed.tcl
clock_feed_strips
clock_feed_sorters
clock_feed_detach_partitions
clock_feed_spine
