# ======================================================================
# stations.tcl  Fixed places of stream stations and tower stages
# ======================================================================
#
# The port registers, stream stations and tower stages are placed here,
# after the tap cells, and fixed before global placement. Each stream flop
# sits in the strip beside its partition, at the x of the partition pin
# that its bit feeds. The runs of streams 3 to 5 get a repeater in the
# spine, and their stations' input gates are fixed beside the stations.
# Every other reset gate and buffer stays free and follows them.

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

proc place_cell {inst row target_x {sites 30}} {
    upvar #0 sdf_occupied occupied
    set site   [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set limit  [[$row getBBox] xMax]
    set y      [[$row getBBox] yMin]
    set width  [[$inst getMaster] getWidth]
    set taken  [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]

    set reserve [expr {max($width, $sites * $site)}]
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
# a free row between groups for gates and buffers. The port registers of
# streams 3 to 5 drive about 118 um of M7 to their spine repeaters and
# take the x2 scan flop for it.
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
    dict lappend stream_flops "$stage $stream" [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst $field $bit]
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
            if {$stage eq "port" && $stream >= 3} {
                set drive NULL
                if {[regexp {^SDFHx\d+_(.*)$} [[$inst getMaster] getName] -> suffix]} {
                    set drive [[ord::get_db] findMaster SDFHx2_$suffix]
                }
                if {$drive eq "NULL"} {
                    utl::error FLW 9172 "no x2 scan flop for [$inst getName] ([[$inst getMaster] getName])"
                }
                $inst swapMaster $drive
            }
            place_cell $inst [lindex $rows [expr {$first + $index % 2}]] $x
            incr index
            incr placed
        }
    }
}
utl::info FLW 9114 "placed $placed stream port and station flops"

# ----------------------------------------------------------------------
# Tower stages
# ----------------------------------------------------------------------
# Three flops a row, bit 0 lowest, within 20 um of their edge. Every slot
# lies beyond the partitions' outer sides (4.32 um in), so that each bit
# crosses the cut at that side once, on its pin's layer. With a slot at
# 2 um, run top_route_11 counted 487 tower wires across the west cut, 169
# of them on M2, 62.1% of its tracks.
set die       [$block getDieArea]
set slots_um  {6.0 12.0 18.0}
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
        place_cell $inst $row $x
        incr index
    }
    utl::info FLW 9116 "placed [llength $flops] flops of $stage at the $edge edge"
}

# ----------------------------------------------------------------------
# Spine repeaters
# ----------------------------------------------------------------------
# Each bit of streams 3 to 5 runs about 235 um of M7 from its port
# register in the north strip to its station in the south strip. A BUFx4
# at the bit's x on the spine's centre line halves that run. Its load, the
# station's input gate, is fixed beside the station, so that placement
# cannot pull the gate into the spine to drive the south half.
#
# The repeaters are fixed, which the placer's buffer removal respects,
# and their output nets are dont_touch against repair. A dont_touch
# repeater stops placement repair with RSZ-3006 once the scan stitch
# hangs a far scan input on its port register's net.
set spine_middle [expr {($south_top + $north_bottom) / 2}]
set middle_index -1
for {set index 0} {$index < [llength $spine_rows]} {incr index} {
    set box [[lindex $spine_rows $index] getBBox]
    if {[$box yMin] <= $spine_middle && $spine_middle < [$box yMax]} {
        set middle_index $index
    }
}
if {$middle_index < 1} {
    utl::error FLW 9173 "no spine row on the centre line at y [expr {$spine_middle / double($dbu)}] um"
}
set repeater_rows [lrange $spine_rows [expr {$middle_index - 1}] $middle_index]
set gate_rows     [lrange $south_rows 2 3]

# Each repeater and gate keeps room for a larger drive (BUFx12, NOR2x2).
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set repeater_sites  16
set gate_sites      12

set repeaters 0
set gates 0
for {set stream 3} {$stream < 6} {incr stream} {
    set stations [dict create]
    foreach entry [dict get $stream_flops "station $stream"] {
        lassign $entry x inst field bit
        dict set stations "$field $bit" [list $x $inst]
    }

    set index 0
    foreach entry [lsort -integer -index 0 [dict get $stream_flops "port $stream"]] {
        lassign $entry x port field bit
        lassign [dict get $stations "$field $bit"] station_x station
        set label [string trimright "cs${stream}_${field}_$bit" _]

        # Station input gate
        set gate_net NULL
        foreach iterm [$station getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                set gate_net [$iterm getNet]
            }
        }
        set gate ""
        if {$gate_net ne "NULL"} {
            foreach iterm [$gate_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set gate [$iterm getInst]
                }
            }
        }
        if {$gate eq "" || [[$gate getMaster] isSequential]} {
            utl::error FLW 9174 "station [$station getName] has no input gate"
        }
        place_cell $gate [lindex $gate_rows [expr {$index % 2}]] $station_x $gate_sites
        incr gates

        # Repeater on the port register's run
        set run NULL
        foreach iterm [$port getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set run [$iterm getNet]
            }
        }
        if {$run eq "NULL"} {
            utl::error FLW 9175 "port register [$port getName] drives no net"
        }
        set repeater [odb::dbInst_create $block $repeater_master "${label}_repeater"]
        set spine_net [odb::dbNet_create $block "${label}_spine"]
        foreach iterm [$run getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $spine_net
            }
        }
        [$repeater findITerm A] connect $run
        [$repeater findITerm Y] connect $spine_net
        place_cell $repeater [lindex $repeater_rows [expr {$index % 2}]] $x $repeater_sites
        $spine_net setDoNotTouch 1
        incr repeaters
        incr index
    }
}
utl::info FLW 9170 [format "placed %d spine repeaters on rows at y %.3f and %.3f um and fixed %d station input gates" \
    $repeaters [expr {[[[lindex $repeater_rows 0] getBBox] yMin] / double($dbu)}] \
    [expr {[[[lindex $repeater_rows 1] getBBox] yMin] / double($dbu)}] $gates]
