# ======================================================================
# clock_partition_unplaced.tcl  Deliberate test bug: one partition unplaced
# ======================================================================
# Marks the first partition of the top's floorplan unplaced and writes
# the database back in place. The utilization report must then fail on
# an unplaced partition. FAULT_DB can name another database.

set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/sdf_top/results/asap7/sdf_top/base/2_floorplan.odb"}]
read_db $database
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sdf_part"} {
        $inst setPlacementStatus UNPLACED
        puts "clock_partition_unplaced: [$inst getName] unplaced"
        break
    }
}
write_db $database
