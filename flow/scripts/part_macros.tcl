# ======================================================================
# part_macros.tcl  Register-file band and channel mouth blockages
# ======================================================================
# The eight register files form a band along the south (spine) edge. The
# two macros of a bank slice face each other across a channel that holds
# the slice's read-modify-write logic: the west one MY, the east one R0,
# since the LEF puts every signal pin on the macro's west edge.

namespace eval part_macros {

variable block [ord::get_db_block]
variable dbu   [$block getDbUnitsPerMicron]
variable core  [$block getCoreArea]
variable site  [[lindex [$block getRows] 0] getSite]
variable site_width [$site getWidth]

# ----------------------------------------------------------------------
# Macros by slice
# ----------------------------------------------------------------------
# Instance names sort by slice first and by event buffer second.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
set macros [lsort -dictionary -index 0 $macros]
if {[llength $macros] != 8} {
    error "part_macros: found [llength $macros] macros, the floorplan holds 8"
}

set master       [[lindex $macros 0 1] getMaster]
set macro_width  [$master getWidth]
set macro_height [$master getHeight]

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# Four pairs share the core width evenly. West macros round up to the
# site grid and east macros down, so neighbouring pairs never overlap and
# the last macro stays inside the core.
set core_width [expr {[$core xMax] - [$core xMin]}]
set channel    [expr {($core_width - 8 * $macro_width) / 4.0}]
set pair_pitch [expr {2 * $macro_width + $channel}]
set y          [$core yMin]

proc to_site {x direction} {
    variable core
    variable site_width
    set sites [expr {double($x - [$core xMin]) / $site_width}]
    set sites [expr {$direction eq "up" ? ceil($sites) : floor($sites)}]
    return [expr {[$core xMin] + int($sites) * $site_width}]
}

for {set pair 0} {$pair < 4} {incr pair} {
    set west [lindex $macros [expr {2 * $pair}]]
    set east [lindex $macros [expr {2 * $pair + 1}]]
    set west_x [to_site [expr {[$core xMin] + $pair * $pair_pitch}] up]
    set east_x [to_site [expr {[$core xMin] + ($pair + 1) * $pair_pitch - $macro_width}] down]

    place_macro -macro_name [lindex $west 0] -orientation MY \
        -location [list [expr {double($west_x) / $dbu}] [expr {double($y) / $dbu}]]
    place_macro -macro_name [lindex $east 0] -orientation R0 \
        -location [list [expr {double($east_x) / $dbu}] [expr {double($y) / $dbu}]]

    set gap [expr {double($east_x - $west_x - $macro_width) / $dbu}]
    puts [format "part_macros: slice %d %s MY, %s R0, channel %.3f um" \
        $pair [lindex $west 0] [lindex $east 0] $gap]
    lappend channels [list [expr {$west_x + $macro_width}] $east_x]
}

# ----------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------
set boxes {}
foreach entry $macros {
    set inst [lindex $entry 1]
    set box  [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "part_macros: [$inst getName] lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        error "part_macros: [$inst getName] is off the site grid"
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "part_macros: [$inst getName] overlaps another macro"
        }
    }
    lappend boxes $box
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------
# Soft blockages over the north end of each channel keep the placer's
# first spreading out of the opening, which every wire between the
# channel and the rest of the partition must cross. Repair and
# legalization may still use them.
set row_height   [$site getHeight]
set mouth_bottom [expr {$y + $macro_height - 8 * $row_height}]
set mouth_top    [expr {$y + $macro_height + 4 * $row_height}]

foreach channel $channels {
    lassign $channel left right
    set blockage [odb::dbBlockage_create $block $left $mouth_bottom $right $mouth_top]
    $blockage setSoft
}
puts "part_macros: [llength $channels] soft blockages over the channel mouths"

}
