# ======================================================================
# global_route.tcl  The top's global route, with overflow allowed
# ======================================================================
# The flow's global-route stage in the order of the flow's own script:
# pin access, the route with GLOBAL_ROUTE_ARGS and layers by resistance,
# antenna repair, the guides, the stage hook and 5_1_grt.odb. The route
# itself runs on a wider layer range than the database keeps (below).
# The flow's script ends every stage with an incremental route for power
# recovery (RECOVER_POWER is 0 here, so it changes nothing), and that
# call takes no -allow_congestion: in run top_route_7's first attempt it
# stopped the stage with GRT-0116 on an overflow that the first route had
# allowed.
# The repair between them is off at the top (SKIP_INCREMENTAL_REPAIR)
# and is done by grt_eco.tcl, so this script leaves out both.

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

if {!$::env(SKIP_INCREMENTAL_REPAIR) || $::env(RECOVER_POWER) != 0} {
    utl::error FLW 9156 "global_route.tcl: the top's route leaves out incremental repair and power recovery"
}

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args

# Layer range of the route
source $::env(TOP_HOOKS)/route_layers.tcl
route_layers_open

set res_aware ""
append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
log_cmd global_route -congestion_report_file $::global_route_congestion_report \
    {*}$::env(GLOBAL_ROUTE_ARGS) {*}$res_aware

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

if {!$::env(SKIP_ANTENNA_REPAIR) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
    puts "Repair antennas..."
    repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
    check_placement -verbose
    check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}

log_cmd estimate_parasitics -global_routing
report_metrics 5 "global route"
source [file join $::env(SCRIPTS_DIR) "write_ref_sdc.tcl"]

route_layers_drop_guides [ord::get_db_block] global_route.tcl
write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
route_layers_close
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
