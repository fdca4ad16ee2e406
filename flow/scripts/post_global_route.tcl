# ======================================================================
# post_global_route.tcl  Reports after global routing and repair
# ======================================================================

source $::env(PART_SCRIPTS)/part_reports.tcl
part_reports 5_1_grt global_routing
