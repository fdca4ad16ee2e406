# ======================================================================
# post_global_place.tcl  Scan chains and checks after global placement
# ======================================================================

source $::env(PART_SCRIPTS)/scan_stitch.tcl
source $::env(PART_SCRIPTS)/timing_check.tcl
source $::env(PART_SCRIPTS)/supply_check.tcl
source $::env(PART_SCRIPTS)/part_reports.tcl

part_reports 3_3_place_gp
