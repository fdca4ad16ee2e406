# ======================================================================
# grt_eco.tcl  Slew and timing ECO on the global routes
# ======================================================================
# Reads the flow's global route (ECO_IN), repairs from the router's
# parasitics, reroutes the changed nets and writes 5_1_grt.odb. ECO_REPORT
# gets the timing before and after.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
source $::env(TOP_HOOKS)/eco_common.tcl

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# A stage script of the project sets the flow's don't-use list itself
# (flow/top.mk), as route_eco.tcl does.
set_dont_use $::env(DONT_USE_CELLS)

set report [open $::env(ECO_REPORT) w]
eco_parasitics global before
eco_timing $report global before

set block [ord::get_db_block]
set before [eco_net_signatures $block]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Slew and capacitance first, since the flow's repair after global
# routing is off. Setup is repaired with room for the hold buffers that
# follow, and the last pass keeps those buffers. The setup margin allows
# for the extracted routes, which read setup 78 ps worse than the global
# routes in run top_route_4.
set carry_nets [eco_carry_nets]
set_dont_touch $carry_nets
source $::env(TOP_HOOKS)/route_layers.tcl
route_layers_open
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
# The repair fixes all but one endpoint (a scan input at -19.2 ps, the
# same with hold margins of 5 and 20 ps) in about 200 passes and then
# adds one buffer a pass without moving it, so the passes are capped.
repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -max_passes 250 -verbose
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal -verbose
unset_dont_touch $carry_nets
detailed_placement
check_placement -verbose

set changed [eco_unroute_changed $block $before]
utl::info FLW 9152 "grt_eco: [llength $changed] nets to route again"
# The incremental route keeps the layer assignment by resistance of the
# flow's route (without -resistance_aware it assigns by congestion alone)
# and stops after its first maze pass: with a stop on overflow, the route
# after the clock feeds of run top_route_6's trial ended in congestion
# (GRT-0116). The detailed router clears what overflow is left.
global_route -end_incremental -congestion_iterations 30 -verbose -resistance_aware -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_1_1_grt_eco_congestion.rpt
route_layers_drop_guides $block grt_eco

# ----------------------------------------------------------------------
# After
# ----------------------------------------------------------------------
eco_parasitics global after
eco_timing $report global after
close $report

source $::env(TOP_HOOKS)/clock_report.tcl
clock_report 5_1_grt_eco
route_layers_close
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
