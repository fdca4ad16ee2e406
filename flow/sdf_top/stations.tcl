# ======================================================================
# stations.tcl  Fixed places of stream stations and tower stages
# ======================================================================
#
# The port registers, stream stations and tower stages are placed here,
# after the tap cells, and fixed before global placement. Each stream flop
# sits in the strip beside its partition, at the x of the partition pin
# that its bit feeds. Their reset gates and buffers stay free and follow
# them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Partitions and strips
# ----------------------------------------------------------------------
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sdf_part"} {
        regexp {\[(\d+)} [$inst getName] -> index
        dict set partitions $index $inst
    }
}
set north_top    [[[dict get $partitions 0] getBBox] yMax]
set north_bottom [[[dict get $partitions 0] getBBox] yMin]
set south_top    [[[dict get $partitions 3] getBBox] yMax]
set south_bottom [[[dict get $partitions 3] getBBox] yMin]

# Full-width rows by region, nearest the partitions first. Row pieces
# left in the channels are not used.
set north_rows {}
set south_rows {}
set spine_rows {}
set die_width [[$block getDieArea] dx]
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < $die_width / 2} continue
    set y [[$row getBBox] yMin]
    if {$y >= $north_top} {
        lappend north_rows [list $y $row]
    } elseif {[[$row getBBox] yMax] <= $south_bottom} {
        lappend south_rows [list $y $row]
    } elseif {$y >= $south_top && [[$row getBBox] yMax] <= $north_bottom} {
        lappend spine_rows [list $y $row]
    }
}
set north_rows [lmap entry [lsort -integer -index 0 $north_rows] {lindex $entry 1}]
set south_rows [lmap entry [lsort -integer -decreasing -index 0 $south_rows] {lindex $entry 1}]
set spine_rows [lmap entry [lsort -integer -index 0 $spine_rows] {lindex $entry 1}]

# ----------------------------------------------------------------------
# End channels
# ----------------------------------------------------------------------
# West of the west column and east of the east column, the row pieces
# beside the partitions are 3.3 um wide once the halo is cut. Cells there
# can only be reached through the few vertical tracks of that strip: in
# run top_route_2 the repair's buffers at the spine's west end, by the
# south row's corner, overflowed the incremental global route
# (GRT-0232). Those row pieces and their end caps are removed, so that
# nothing is placed there; the spine and the north and south strips keep
# their full-width rows. (Placement blockages would serve, but the global
# placer counts every blockage's area into each region's utilization.)
set west_edge 1.0e12
set east_edge -1.0e12
dict for {index inst} $partitions {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
}
set end_rows {}
set end_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $west_edge || [$box xMin] >= $east_edge} {
        lappend end_rows $row
        dict lappend end_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set end_cells 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $west_edge && [$box xMin] < $east_edge} continue
    if {![dict exists $end_spans [$box yMin]]} continue
    foreach span [dict get $end_spans [$box yMin]] {
        lassign $span x0 x1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
            odb::dbInst_destroy $inst
            incr end_cells
            break
        }
    }
}
foreach row $end_rows {
    odb::dbRow_destroy $row
}
utl::info FLW 9117 "removed [llength $end_rows] row pieces and $end_cells end caps in the end channels"

# ----------------------------------------------------------------------
# Row occupancy
# ----------------------------------------------------------------------
# Taps and end caps are already placed, so every flop takes the free
# sites nearest its target. Each flop keeps 30 sites (1.62 um), room for
# its scan twin or a larger drive, because fixed cells are not moved when
# repair resizes them. The flow sources this file inside a proc, so
# the table is a global.
set ::sdf_occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::sdf_occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc place_flop {inst row target_x} {
    upvar #0 sdf_occupied occupied
    set site   [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set limit  [[$row getBBox] xMax]
    set y      [[$row getBBox] yMin]
    set width  [[$inst getMaster] getWidth]
    set taken  [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]

    set reserve [expr {max($width, 30 * $site)}]
    set base [expr {$origin + round(double($target_x - $reserve / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step < 4000} {incr step} {
        set x [expr {$base + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
        if {$x < $origin || $x + $reserve > $limit} continue
        set free 1
        foreach span $taken {
            lassign $span x0 x1
            if {$x < $x1 && $x + $reserve > $x0} {
                set free 0
                break
            }
        }
        if {$free} {
            set margin [expr {(($reserve - $width) / 2 / $site) * $site}]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {$x + $margin}] $y
            $inst setPlacementStatus FIRM
            dict lappend occupied $y [list $x [expr {$x + $reserve}]]
            return
        }
    }
    utl::error FLW 9111 "no free site for [$inst getName] in row [$row getName]"
}

# ----------------------------------------------------------------------
# Stream flops
# ----------------------------------------------------------------------
# Rows counted from the partition edge: the station nearest the
# partition pins, then the port registers, two rows for each group with
# a free row between groups for gates and buffers.
set stream_flops [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_cs_(port|station)\[(\d)\]\.(valid|start|end|word0|word1)_out(\[(\d+)\])?\$} \
            $name -> stage stream field - bit]} continue
    set pin "cs_$field"
    if {$bit ne ""} { append pin "\[$bit\]" }
    set iterm [[dict get $partitions $stream] findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 9112 "[$inst getName] has no partition pin $pin"
    }
    set box [$iterm getBBox]
    dict lappend stream_flops "$stage $stream" [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}

set placed 0
for {set stream 0} {$stream < 6} {incr stream} {
    set column_partner [expr {($stream + 3) % 6}]
    foreach stage {station port} {
        if {![dict exists $stream_flops "$stage $stream"]} {
            utl::error FLW 9113 "no $stage flops found for stream $stream"
        }
        if {$stage eq "station" && $stream >= 3} {
            set rows $south_rows
            set first 0
        } else {
            set rows $north_rows
            set first [expr {$stage eq "station" ? 0 : ($stream < 3 ? 3 : 6)}]
        }
        set index 0
        foreach entry [lsort -integer -index 0 [dict get $stream_flops "$stage $stream"]] {
            lassign $entry x inst
            place_flop $inst [lindex $rows [expr {$first + $index % 2}]] $x
            incr index
            incr placed
        }
    }
}
utl::info FLW 9114 "placed $placed stream port and station flops"

# ----------------------------------------------------------------------
# Tower stages
# ----------------------------------------------------------------------
# Three flops a row, bit 0 lowest, within 20 um of their edge.
set die       [$block getDieArea]
set slots_um  {2.0 8.0 14.0}
foreach {stage edge} {u_tower_west west u_tower_east east} {
    set flops {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^${stage}\\.tower_out\\\[(\\d+)\\\]\\\$" $name -> bit]} {
            lappend flops [list $bit $inst]
        }
    }
    if {[llength $flops] == 0} {
        utl::error FLW 9115 "no flops found for $stage"
    }
    set rows_needed [expr {([llength $flops] + 2) / 3}]
    set row_step [expr {max(1, [llength $spine_rows] / $rows_needed)}]
    set index 0
    foreach entry [lsort -integer -index 0 $flops] {
        lassign $entry bit inst
        set row [lindex $spine_rows [expr {($index / 3) * $row_step}]]
        set offset [expr {round([lindex $slots_um [expr {$index % 3}]] * $dbu)}]
        if {$edge eq "west"} {
            set x [expr {[$die xMin] + $offset}]
        } else {
            set x [expr {[$die xMax] - $offset}]
        }
        place_flop $inst $row $x
        incr index
    }
    utl::info FLW 9116 "placed [llength $flops] flops of $stage at the $edge edge"
}
