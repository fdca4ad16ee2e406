# ======================================================================
# flip_macro.tcl  Deliberate test bug: one register file turned around
# ======================================================================
# Turns the westmost register file from MY to R0 in the placed database,
# so that its pins face away from the channel. The floorplan check must
# then fail on macro orientation.

set database build/sdf_part/results/asap7/sdf_part/base/3_place.odb
read_db $database
set block [ord::get_db_block]

set west ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {$west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin]} {
            set west $inst
        }
    }
}
set box [$west getBBox]
$west setPlacementStatus PLACED
$west setOrient R0
$west setLocation [$box xMin] [$box yMin]
$west setPlacementStatus FIRM
write_db $database
puts "flip_macro: [$west getName] turned to R0"
