# ======================================================================
# floorplan.tcl  Partition placement and top regions of sdf_top
# ======================================================================

# The scan swap comes first, because it recreates the flops and the
# regions below collect instances.
source [file join [file dirname [info script]] .. scripts scan_swap.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
# Partition k takes stream k. The north row holds 0 to 2 in R0 and the
# south row 3 to 5 in MX, so that all six face the spine with their
# record, configuration, clock and scan pins.
set strip   4.0
set spine  50.0
set channel 12.0
set row_height 0.27

# Columns step on 0.432 um, a multiple of the site width and of the M5
# pitch, so that every copy's M5 pins land on the top's tracks. The step
# is rounded down to keep each channel within 12 um.
set column_grid 0.432

set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sdf_part"} continue
    if {![regexp {\[(\d+)} [$inst getName] -> index]} {
        utl::error FLW 9101 "partition [$inst getName] has no index in its name"
    }
    dict set partitions $index $inst
}
if {[dict size $partitions] != 6} {
    utl::error FLW 9102 "expected 6 sdf_part instances, found [dict size $partitions]"
}

set master [[dict get $partitions 0] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

set column_step [expr {floor(($width + $channel) / $column_grid) * $column_grid}]
set row_width   [expr {2 * $column_step + $width}]
set west        [expr {round(($die_width - $row_width) / 2.0 / $column_grid) * $column_grid}]
set south_y     [expr {ceil($strip / $row_height) * $row_height}]
set north_y     [expr {round(($south_y + $height + $spine) / $row_height) * $row_height}]

dict for {index inst} $partitions {
    set column [expr {$index % 3}]
    set x [expr {$west + $column * $column_step}]
    if {$index < 3} {
        set y $north_y
        set orientation R0
    } else {
        set y $south_y
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 9103 [format "%-12s %-2s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

utl::info FLW 9104 [format "spine %.3f to %.3f um, channels %.3f um" \
    [expr {$south_y + $height}] $north_y [expr {$column_step - $width}]]

# ----------------------------------------------------------------------
# Spine regions
# ----------------------------------------------------------------------
# Each partition's result station and sorter sit in the half of the spine
# on its own side, beside its record pins: a north region is centred on
# them and a south region lies half its width further west, each moved to
# the nearest gap between M7 strap pairs (below). Placement
# piles each sorter against its region's west edge, nearest the merger.
# With both halves' regions centred, the north and south piles shared a
# column (x 490 um beside partitions 2 and 5), whose horizontal overflow
# the global route cleared by sending 45 nets of the spine around through
# the die's edge strips, the candidate bus among them (run top_route_7).
# With the south regions offset, the same route on a trial copy sent none
# of the spine's own nets round and was 7% shorter. The host side is
# placed below (Host side).
# Global placement keeps other cells out of a region, so each region is
# only a few times the area of its units and leaves the rest of the spine
# to the merger, the order queue and the repair buffers.
proc spine_region {name x0 y0 x1 y1 units} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach other [$block getRegions] {
        foreach box [$other getBoundaries] {
            if {[$box xMin] < $x1 * $dbu && [$box xMax] > $x0 * $dbu
                && [$box yMin] < $y1 * $dbu && [$box yMax] > $y0 * $dbu} {
                utl::error FLW 9108 "floorplan.tcl: region $name meets region [$other getName]"
            }
        }
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach unit $units {
            if {[string first "$unit/" $inst_name] == 0 || [string first "$unit." $inst_name] == 0} {
                $group addInst $inst
                break
            }
        }
    }
    set members [llength [$group getInsts]]
    if {$members == 0} {
        utl::error FLW 9106 "region $name holds no cell of $units"
    }
    utl::info FLW 9107 [format "region %-10s %5d cells  x %7.3f to %7.3f  y %7.3f to %7.3f" \
        $name $members $x0 $x1 $y0 $y1]
}

set halo         $::env(MACRO_ROWS_HALO_Y)
set spine_bottom [expr {$south_y + $height + $halo}]
set spine_top    [expr {$north_y - $halo}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]

# Record regions and the M7 straps
# Buffers on a record region's nets are kept out of the region and pile
# against its edge, facing the station and sorter cells piled inside, so
# a strap pair between the two piles is crossed by every such path. In run
# top_route_10 region 5's west edge lay 0.35 um from the pair at x 466.1
# to 467.7 um, where the tower bus already fills most of M4 and M6, and
# the detailed route's violations sat on that pair's rail stacks. Each
# region is four strap pitches wide, with both edges midway between two
# pairs, at the gap nearest its place centred on the pins. The pattern
# repeats pdn.tcl's, which stops the floorplan (FLW-9192) if an edge
# comes within 4 um of a pair.
set strap_pitch   10.8
set strap_offset  2.0
set strap_width   0.544
set strap_spacing 0.48
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_gap [expr {$core_x0 + $strap_offset - $strap_width / 2 \
                     + ($strap_pitch + 2 * $strap_width + $strap_spacing) / 2}]

set records_width  [expr {4 * $strap_pitch}]
set records_offset [expr {2 * $strap_pitch}]

dict for {index inst} $partitions {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[string match res_* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set centre [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    set box [$inst getBBox]
    set offset [expr {$index < 3 ? 0.0 : $records_offset}]
    set x0 [expr {$centre - $records_width / 2 - $offset}]
    set x0 [expr {$strap_gap + round(($x0 - $strap_gap) / $strap_pitch) * $strap_pitch}]
    while {$x0 < [$box xMin] / double($dbu)} {
        set x0 [expr {$x0 + $strap_pitch}]
    }
    while {$x0 + $records_width > [$box xMax] / double($dbu)} {
        set x0 [expr {$x0 - $strap_pitch}]
    }
    set x1 [expr {$x0 + $records_width}]
    if {$index < 3} {
        spine_region "records_$index" $x0 $spine_middle $x1 $spine_top \
            [list "u_sorter\[$index\]" "u_result_station\[$index\]"]
    } else {
        spine_region "records_$index" $x0 $spine_bottom $x1 $spine_middle \
            [list "u_sorter\[$index\]" "u_result_station\[$index\]"]
    }
    if {$index == 3} {
        set records_end $x1
    }
}

# Host side
# The AHB-Lite port and the configuration sender (hclk) sit in the south
# row's west channel, between the AHB-Lite pins and the spine; the
# configuration receiver and the counters (clk) sit in the spine's south
# half between partition 3's record region and the channel. The two sides
# share about 60 nets, the port and the sender about 180. Until release
# 1.0 all four units shared one region 70 um wide centred on the channel,
# across partition 1's west edge, where about 65 of their own nets
# crossed on M4 and M6 and the bus-track count read 60.9% of the usable
# tracks (run release_1). Below the spine no cut of the bus plan counts
# them. The host region is 6 um of the channel's 9.7 um between the halos:
# the legalizer keeps every other cell out of a region, and with the whole
# channel in it the AHB-Lite pins' port buffers and the repair's buffers
# on the port's nets found no site within reach (DPL-0036, 48 cells, on a
# trial copy). They take the channel's east side.
set halo_x       $::env(MACRO_ROWS_HALO_X)
set host_width   6.0
set west_channel [list [expr {[[[dict get $partitions 3] getBBox] xMax] / double($dbu)}] \
                       [expr {[[[dict get $partitions 4] getBBox] xMin] / double($dbu)}]]
set south_y0     [expr {[[[dict get $partitions 3] getBBox] yMin] / double($dbu)}]
lassign $west_channel channel_x0 channel_x1
if {$channel_x1 - $channel_x0 - 2 * $halo_x < $host_width + 2.0} {
    utl::error FLW 9238 [format "floorplan.tcl: the west channel is %.3f um wide, too narrow for the host region" \
        [expr {$channel_x1 - $channel_x0}]]
}
spine_region host [expr {$channel_x0 + $halo_x}] $south_y0 [expr {$channel_x0 + $halo_x + $host_width}] $spine_bottom \
    {u_ahb_port u_cfg_sender}
set receiver_x0 [expr {$records_end + 2.0}]
set receiver_x1 [expr {$channel_x0 - $halo_x}]
if {$receiver_x1 - $receiver_x0 < 20.0} {
    utl::error FLW 9237 [format "floorplan.tcl: %.3f um between partition 3's record region and the west channel, 20 needed" \
        [expr {$receiver_x1 - $receiver_x0}]]
}
spine_region receiver $receiver_x0 $spine_bottom $receiver_x1 $spine_middle \
    {u_cfg_receiver u_counters}

# The reset control sits in the middle of the die, in the spine's north
# half, so that the trigger synchronizer's synchronous reset reaches the
# stream stations of both strips over about half the die's height. In run
# top_route_8 the placement put it in the south strip at (238.9, 1.6) um;
# its reset tree climbed 235 um to the north strip and every setup miss
# at sign-off (-157.5 ps) was on it. On a trial copy with the region at
# x 270 to 295 um (placement to the global-route ECO, six threads), the
# reset paths' slack on the global routes after that ECO read +42.5 ps
# worst and +133 ps mean, against +30.5 and +67 ps in run top_route_8;
# the ECO ended at -16.7 ps on scan-enable paths (+22.1 ps in the run),
# and the hclk tree's mean insertion rose from 155 to 211 ps (slow).
# spine_region stops the floorplan if the region meets another (FLW-9108;
# seen with a 40 um wide reset region, which meets partition 1's record
# region).
set die [$block getDieArea]
set reset_x0 [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu - 12.5}]
set reset_x1 [expr {$reset_x0 + 25.0}]
spine_region reset $reset_x0 $spine_middle $reset_x1 $spine_top {u_reset_ctrl}
