# ======================================================================
# pre_cts.tcl  Partition views and clock wire model before the tree
# ======================================================================

source $::env(TOP_HOOKS)/view_check.tcl
foreach liberty [list $::env(PART_LIB_SLOW) $::env(PART_LIB_FAST)] {
    lassign [partition_view_check $liberty] early late
    utl::info FLW 9141 [format "partition insertion %.1f to %.1f ps in %s" $early $late $liberty]
}

# The platform estimates clock wires at 51 ohm/um, while the tree's
# trunks run on M5 at 19.
set_wire_rc -clock -layer M5

# Every strip segment and tower stage gets a tree of its own under a
# temporary clock (clock_feed.tcl); post_cts.tcl joins them to the root.
# On the stock tree the strips' branches ran from buffers in the spine
# along it to a channel, up it and back along the strip, and the port
# registers spread by 136.5 ps (slow) in run top_route_6.
source $::env(TOP_HOOKS)/clock_feed.tcl
strip_clock_feed 1 after
