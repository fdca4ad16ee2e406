# ======================================================================
# route_eco.tcl  Timing ECO on the routed top
# ======================================================================
# Run on the filled database (ECO_IN) through the flow's run target, with
# both corners loaded; it writes 5_route.odb, which the finishing stage
# reads. The flow's repair after global routing is off
# (config.mk, SKIP_INCREMENTAL_REPAIR), so this round works from the
# extracted wires of the routed database:
#   1. extract, and read the parasitics for each corner on its own
#   2. take the fillers out and open an incremental global route
#   3. repair setup and hold against the extracted parasitics
#   4. legalize, drop the wires of every net whose pins changed or moved,
#      route those nets globally and then in detail
#   5. fill again, extract again and report
# ECO_REPORT names the file that gets the timing before and after.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_route.sdc

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set report_file $::env(ECO_REPORT)
set report [open $report_file w]

# ----------------------------------------------------------------------
# Parasitics, one corner at a time
# ----------------------------------------------------------------------
proc eco_extract {tag} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
    write_spef $spef
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
    }
}

proc eco_timing {tag} {
    upvar #0 report report
    foreach corner [sta::scenes] {
        set setup [sta::worst_slack_scene $corner max]
        set hold  [sta::worst_slack_scene $corner min]
        set tns   [sta::total_negative_slack_scene_cmd $corner max]
        set line [format "%-6s %-5s setup %9.1f ps  TNS %11.1f ps  hold %9.1f ps" \
            $tag $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
        puts $report $line
        utl::info FLW 9151 "route_eco: $line"
    }
    flush $report
}

eco_extract before
eco_timing before

# ----------------------------------------------------------------------
# Nets and their pins before the repair
# ----------------------------------------------------------------------
set block [ord::get_db_block]

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@$x,$y,[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]"
    }
    return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
remove_fillers
global_route -start_incremental
# Setup first, with room for the hold buffers that follow; the last
# pass keeps those buffers. On the globally routed database (run
# top_route_3) one setup pass took setup from -158.7 to +0.7 ps, and the
# hold pass after it left -31.5 ps of setup, which the last pass is for.
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose

# Nets that are new or whose pins changed or moved lose their wires, so
# that the router connects them afresh.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 9152 "route_eco: $rerouted nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 9153 "route_eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------
# After
# ----------------------------------------------------------------------
eco_extract after
eco_timing after
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
