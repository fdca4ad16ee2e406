# ======================================================================
# post_detail_place.tcl  Checks and reports after detailed placement
# ======================================================================

source $::env(PART_SCRIPTS)/timing_check.tcl
source $::env(PART_SCRIPTS)/supply_check.tcl
source $::env(PART_SCRIPTS)/part_reports.tcl

check_placement -verbose

# Every legalized cell on the rails
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}
part_reports 3_5_place_dp
