# ======================================================================
# post_cts.tcl  Port budgets and repair against the built tree
# ======================================================================
# The port delays count from the mean clock arrival at the registers,
# which exists only once the tree is built, so the constraints are read
# again here before timing is repaired. The flow's own repair after the
# tree is switched off (SKIP_CTS_REPAIR_TIMING) because it would work to
# the ideal-clock budgets.

set ::clock_tree_built 1
source $::env(TOP_SDC)

# Clock branches
# The partitions and the branch drivers of pre_cts.tcl are joined to the
# clock root through the delay line of clock_feed.tcl, with buffer counts
# from the measured arrivals, and the port budgets are read again against
# the joined tree.
source $::env(TOP_HOOKS)/clock_report.tcl
source $::env(TOP_HOOKS)/clock_feed.tcl
clock_feed_attach -placement
source $::env(TOP_SDC)

estimate_parasitics -placement
clock_report 4_cts_tree

# Hold repair puts about 3,600 buffers in, most of them at the stream and
# tower input ports (see clock_feed.tcl). The cap stays above the
# resizer's default of 20% of the instances (RSZ-0060) to leave room.
repair_timing_helper -max_buffer_percent 60

# Hold buffers at the port registers crowd the narrow strips, where the
# legalizer's default reach of 500 sites and 100 rows can fail
# (DPL-0036). The database is kept for inspection if the wider reach
# fails too.
if {[catch {detailed_placement} message]} {
    utl::warn FLW 9142 "legalization failed ($message), retried with a reach of 100 x 40 um"
    if {[catch {detailed_placement -max_displacement {100 40}} message]} {
        orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
        utl::error FLW 9143 "legalization after the tree failed: $message"
    }
}
check_placement -verbose

estimate_parasitics -placement
clock_report 4_cts

# The sorters' gated clock trees span about 17 x 14 um inside the record
# regions, where their double-spaced roots met the rails' via stacks in
# 79 router violations of run top_route_4. They route without the rule.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[string match "*u_sorter*" [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
utl::info FLW 9144 "$ndr_nets sorter clock nets without the tree's non-default rule"
