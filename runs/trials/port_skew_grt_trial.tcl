# ======================================================================
# port_skew_grt_trial.tcl  Trial: port_skew_balance on the global routes
# ======================================================================
# A trial of run top_route_5, not part of the flow. Run as an ORFS
# RUN_SCRIPT in the top's work folder with PROBE_DB=5_1_grt.odb,
# PROBE_SDC=5_1_grt.sdc and optionally PROBE_WRITE; it moves leaves
# inside an incremental global route and then measures the port
# registers again on the rebuilt routes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_DB) $::env(PROBE_SDC)
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(TOP_HOOKS)/clock_report.tcl
source [file join [file dirname [info script]] port_skew.tcl]
set t0 [clock seconds]
global_route -start_incremental
port_skew_balance grt -global_routing
global_route -end_incremental
puts "balance took [expr [clock seconds]-$t0] s"
estimate_parasitics -global_routing
sta::worst_slack_cmd max
set means [port_skew_means]
puts "after end_incremental: means $means worst [port_skew_cost [dict keys $::port_skew_leaf_pins] $means]"
dict for {name pins} $::port_skew_leaf_pins {
  set c [port_skew_cost [list $name] $means]
  if {$c > 30} { puts [format "  %s %.1f" $name $c] }
}
if {[info exists ::env(PROBE_WRITE)]} { write_db $::env(PROBE_WRITE) }
