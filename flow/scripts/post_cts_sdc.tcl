# ======================================================================
# post_cts_sdc.tcl  Macro clocks and port budgets against the built tree
# ======================================================================
# The port delays count from the mean clock arrival at the registers,
# which exists only once the tree is built, so the constraints are read
# again here and timing is repaired against them (SKIP_CTS_REPAIR_TIMING
# keeps the flow's own repair from running on the ideal-clock budgets).

sram_clocks_attach

set ::clock_tree_built 1
source $::env(PART_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(PART_SCRIPTS)/part_reports.tcl
part_reports 4_cts placement
