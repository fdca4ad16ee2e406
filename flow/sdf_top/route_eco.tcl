# ======================================================================
# route_eco.tcl  Timing ECO on the global or detailed routes
# ======================================================================
# ECO_STAGE global repairs the globally routed database (ECO_IN) from the
# router's parasitics and writes 5_1_grt.odb. ECO_STAGE detailed repairs
# the filled database from extracted parasitics, routes the changed nets
# in detail and writes 5_route.odb. ECO_REPORT gets the timing before
# and after.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_stage $::env(ECO_STAGE)
if {$eco_stage eq "global"} {
    load_design $::env(ECO_IN) 5_1_grt.sdc
} elseif {$eco_stage eq "detailed"} {
    load_design $::env(ECO_IN) 5_route.sdc
} else {
    utl::error FLW 9150 "route_eco: ECO_STAGE must be global or detailed, not '$eco_stage'"
}

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(ECO_REPORT) w]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# Extracted parasitics are read for each corner on its own, after a
# placement estimate, so that the nets that the repair changes are
# estimated from placement.
proc eco_parasitics {tag} {
    if {$::eco_stage eq "global"} {
        estimate_parasitics -global_routing
        return
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
    write_spef $spef
    estimate_parasitics -placement
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
    }
}

proc eco_timing {tag} {
    foreach corner [sta::scenes] {
        set setup [sta::worst_slack_scene $corner max]
        set hold  [sta::worst_slack_scene $corner min]
        set tns   [sta::total_negative_slack_scene_cmd $corner max]
        set line [format "%-6s %-5s setup %9.1f ps  TNS %11.1f ps  hold %9.1f ps" \
            $tag $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
        puts $::report $line
        utl::info FLW 9151 "route_eco: $::eco_stage $line"
    }
    flush $::report
}

eco_parasitics before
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
# Setup first, with room for the hold buffers that follow; the last pass
# keeps those buffers. On the globally routed database of run
# top_route_3 this took setup from -158.7 to -15.9 ps and hold from
# -56.5 to -5.6 ps.
# The resizer builds the trees of the nets that it buffers for setup from
# the global routes, and those read back from the routed database's
# guides reached 1 of 39 pins of a net there (RSZ-0074). On the routed
# database setup is therefore repaired by sizing and pin swaps only.
# Hold repair takes an adder's CON output for a load of its own SN pin
# and stops (ODB-1200), so the adders' carry nets are left alone.
set carry_nets [get_nets -of_objects [get_pins -of_objects \
    [get_cells -hierarchical -filter "ref_name =~ FAx1* || ref_name =~ HAxp5*"] -filter "lib_pin_name == CON"]]
set_dont_touch $carry_nets
set setup_moves {}
if {$eco_stage eq "detailed"} {
    remove_fillers
    set setup_moves [list -sequence "sizeup,swap"]
}
global_route -start_incremental
repair_timing -setup -setup_margin 20 -repair_tns 100 {*}$setup_moves -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal {*}$setup_moves -verbose
unset_dont_touch $carry_nets
detailed_placement
check_placement -verbose

# Nets that are new or whose pins changed or moved lose their wires, so
# that the router connects them afresh.
set changed 0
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
    incr changed
}
utl::info FLW 9152 "route_eco: $changed nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed routing, antennas and fill
# ----------------------------------------------------------------------
if {$eco_stage eq "detailed"} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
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
}

# ----------------------------------------------------------------------
# After
# ----------------------------------------------------------------------
eco_parasitics after
eco_timing after
close $report

if {$eco_stage eq "global"} {
    source $::env(TOP_HOOKS)/clock_report.tcl
    clock_report 5_1_grt_eco
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
} else {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
}
