# ======================================================================
# pdn.tcl  Power grid of sdf_top, M1 to M9
# ======================================================================

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------
# The rails reach M7 through stacked vias, since the strips are too short
# for M5 and M6 straps. M8 and M9 carry power only, and the M9 straps are
# the block's supply pins, which the chip's M9 grid joins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# M7 straps in pairs (VSS, VDD): the first strap's centre at the offset,
# the pair from there - w/2 to there + w/2 + s + w
set pdn_w 0.544
set pdn_s 0.48
set pdn_pitch 10.8
set pdn_offset 2.0

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $pdn_w -spacing $pdn_s -pitch $pdn_pitch -offset $pdn_offset
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6  -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6  -pitch 21.6 -offset 6.0

# Channel straps: a channel between two partition columns gets one pair
# of the regular M7 straps (pitch 10.8 um), which can stand 6 um from
# one end of its rows. In run top_route_7 the rails at the south row's
# top edge drew the clock feed's chain buffers, CTS leaf buffers and port
# buffers at the west channel's east end over 6 um of M1 and M2 from the
# pair (sign-off drop 2.43% VDD and 3.15% VSS at (192.4, 95.0) um). Each
# channel end with no regular pair within 4 um gets a pair of its own,
# 2 um inside the partition's edge.
set pdn_block [ord::get_db_block]
set pdn_dbu   [expr {double([$pdn_block getDbUnitsPerMicron])}]
set pdn_core_x0 [expr {[[$pdn_block getCoreArea] xMin] / $pdn_dbu}]
set pdn_columns {}
foreach inst [$pdn_block getInsts] {
    if {[[$inst getMaster] getName] ne "sdf_part"} continue
    set box [$inst getBBox]
    lappend pdn_columns [list [expr {[$box xMin] / $pdn_dbu}] [expr {[$box xMax] / $pdn_dbu}]]
}
set pdn_columns [lsort -unique -real -index 0 $pdn_columns]
if {[llength $pdn_columns] != 3} {
    utl::error FLW 9190 "pdn.tcl: [llength $pdn_columns] partition columns, 3 expected"
}
set pdn_channel_pairs {}
for {set column 0} {$column < 2} {incr column} {
    set edge0 [lindex $pdn_columns $column 1]
    set edge1 [lindex $pdn_columns [expr {$column + 1}] 0]
    set width [expr {$pdn_w * 2 + $pdn_s}]
    set regular {}
    for {set k 0} {$pdn_core_x0 + $pdn_offset + $k * $pdn_pitch < $edge1 + $pdn_pitch} {incr k} {
        set first [expr {$pdn_core_x0 + $pdn_offset + $k * $pdn_pitch}]
        lappend regular [list [expr {$first - $pdn_w / 2.0}] [expr {$first - $pdn_w / 2.0 + $width}]]
    }
    foreach {end centre} [list $edge0 [expr {$edge0 + 2.0 + $pdn_w / 2.0}] \
                              $edge1 [expr {$edge1 - 2.0 - $width + $pdn_w / 2.0}]] {
        set lo [expr {$centre - $pdn_w / 2.0}]
        set hi [expr {$lo + $width}]
        set needed 1
        foreach span $regular {
            lassign $span rlo rhi
            if {$rhi > $edge0 && $rlo < $edge1 && min(abs($rlo - $end), abs($rhi - $end)) < 4.0} {
                set needed 0
            }
            if {$rlo < $hi + $pdn_s && $rhi > $lo - $pdn_s} {
                set needed 0
            }
        }
        if {$needed} {
            lappend pdn_channel_pairs [list $lo $hi]
            add_pdn_stripe -grid top -layer M7 -width $pdn_w -spacing $pdn_s -pitch $pdn_pitch \
                -number_of_straps 1 -offset [format %.3f [expr {$centre - $pdn_core_x0}]]
            utl::info FLW 9191 [format "pdn.tcl: channel straps %.3f to %.3f um" $lo $hi]
        }
    }
}

# Record region edges
# floorplan.tcl puts both edges of every record region midway between two
# strap pairs, because the buffers piled outside a region and the cells
# piled inside it cross whatever rail stacks lie between them (run
# top_route_10, x 466.4 um). A change of the strap pattern that brings a
# pair within 4 um of such an edge stops the floorplan here.
set pdn_pairs {}
for {set k 0} {$pdn_core_x0 + $pdn_offset + $k * $pdn_pitch < [[$pdn_block getDieArea] xMax] / $pdn_dbu} {incr k} {
    set first [expr {$pdn_core_x0 + $pdn_offset + $k * $pdn_pitch}]
    lappend pdn_pairs [list [expr {$first - $pdn_w / 2.0}] [expr {$first - $pdn_w / 2.0 + $pdn_w * 2 + $pdn_s}]]
}
foreach region [$pdn_block getRegions] {
    if {![string match records_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
        set edges [list [expr {[$box xMin] / $pdn_dbu}] [expr {[$box xMax] / $pdn_dbu}]]
        set clearances {}
        foreach edge $edges {
            set clear 1.0e9
            foreach span [concat $pdn_pairs $pdn_channel_pairs] {
                lassign $span lo hi
                set clear [expr {min($clear, max($lo - $edge, $edge - $hi))}]
            }
            if {$clear < 4.0} {
                utl::error FLW 9192 [format "pdn.tcl: %s edge at %.3f um lies %.3f um from a strap pair" \
                    [$region getName] $edge $clear]
            }
            lappend clearances $clear
        }
        utl::info FLW 9193 [format "pdn.tcl: %-10s edges %.3f and %.3f um, %.3f and %.3f um from the nearest strap pairs" \
            [$region getName] {*}$edges {*}$clearances]
    }
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------
# The rails' stacks to M7 are one cut wide and take the kit's single-cut
# vias, pads 28 to 46 nm wide. The stock arrays, seven cuts across the
# strap on V2, V3, V4 and V6, put a pad 0.51 um wide on M3 and M4 at
# every rail of the strap's net: in run top_route_9, 161 of the detailed
# route's 165 violations lay inside the strap pairs' footprints, 108 of
# them on M3, beside result station 5 and at the east edge of partition
# 4's record region. The grid regenerated with one cut on run
# top_route_8's final database read the same drop in the sign-off
# command's own scripts as the stock arrays (1.56% VDD, 1.57% VSS, worst
# inside partition 2).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -max_columns 1

# The stock V7 arrays (78 nm pitch, 46 nm between cuts) already keep the
# deck's 45 nm, and the 80 nm pitch adds a margin.
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
# Each copy's M6 straps are joined from the top's M7 straps above them.
# The stock V6 arrays stand 66 nm apart, 34 nm between cuts against the
# deck's 45 nm, so the connect takes a cut pitch of 80 nm.
# The halo is zero in y: with one row of halo, the rails of the rows next
# to each partition got no stack to M7 and drew their current along
# 90 um of M1 and M2 from the channels (11% drop in an estimate on the
# placed top, 1.1% with the stacks).
define_pdn_grid -name partition -macro -cells sdf_part -voltage_domains CORE \
    -halo {1.0 0 1.0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}
