# ======================================================================
# clock_partition_unplaced.tcl  Deliberate test bug: one partition unplaced
# ======================================================================
# Takes the first partition of the top's floorplan out of its place, so
# that the top's utilization counts five macros. The utilization report
# must then fail.

set database build/sdf_top/results/asap7/sdf_top/base/2_floorplan.odb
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
