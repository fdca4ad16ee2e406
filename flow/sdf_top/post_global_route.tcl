# ======================================================================
# post_global_route.tcl  Clock and timing figures after global routing
# ======================================================================

source $::env(TOP_HOOKS)/clock_report.tcl
clock_report 5_1_grt
