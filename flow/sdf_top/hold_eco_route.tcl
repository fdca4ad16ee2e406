# ======================================================================
# hold_eco_route.tcl  Detailed routing of the hold ECO's nets
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Each run routes one cluster of nets and writes 6_0_hold_eco_route.odb,
# which the next run reads. The run that finds nothing left to route
# checks the result and writes the ECO's output (ECO_OUT).
set routed_db $::env(RESULTS_DIR)/6_0_hold_eco_route.odb
set input [expr {[file exists $routed_db] ? $routed_db : "$::env(RESULTS_DIR)/6_0_hold_eco.odb"}]
read_db $input
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Length, size and a hash of each net's wire, to tell which ones the
# router touched
proc hold_eco_wires {block} {
    set wires [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set count [$wire count]
        set hash 0
        for {set i 0} {$i < $count} {incr i} {
            set hash [expr {($hash * 31 + [$wire getData $i] + [$wire getOpcode $i]) & 0x7fffffff}]
        }
        dict set wires [$net getName] [list [$wire length] $count $hash]
    }
    return $wires
}
set wires_before [hold_eco_wires $block]

# ----------------------------------------------------------------------
# Nets and clusters
# ----------------------------------------------------------------------
# The nets to route are those that hold_eco.tcl left without a wire.
# Every net's guides are taken off and kept, because the detailed router
# routes every net that has one afresh: with the flow's guides in place
# it assigned tracks to 297,000 wires and passed 13 GB in its first pass.
set guides [dict create]
set to_route {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$guide isConnectedToTerm] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set guides [$net getName] $boxes
    $net clearGuides
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        if {![llength $boxes]} {
            utl::error FLW 9230 "hold_eco_route: net [$net getName] has neither wire nor guide"
        }
        lappend to_route [$net getName]
    }
}

proc hold_eco_window {boxes margin} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lappend xs [lindex $box 3] [lindex $box 5]
        lappend ys [lindex $box 4] [lindex $box 6]
    }
    return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# Each net's window holds its guides and 3 um around them. Windows less
# than 10 um apart form one cluster.
set margin [expr {3 * $dbu}]
set gap [expr {10 * $dbu}]
set clusters {}
foreach name $to_route {
    lappend clusters [list [list $name] {*}[hold_eco_window [dict get $guides $name] $margin]]
}
set merged 1
while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $clusters] && !$merged} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $clusters] && !$merged} {incr j} {
            lassign [lindex $clusters $i] nets_a ax0 ay0 ax1 ay1
            lassign [lindex $clusters $j] nets_b bx0 by0 bx1 by1
            if {$ax0 <= $bx1 + $gap && $bx0 <= $ax1 + $gap && $ay0 <= $by1 + $gap && $by0 <= $ay1 + $gap} {
                set union [list [concat $nets_a $nets_b] [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                    [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
                set clusters [lreplace [lreplace $clusters $j $j] $i $i $union]
                set merged 1
            }
        }
    }
}

proc hold_eco_add_guides {net boxes} {
    foreach guide $boxes {
        lassign $guide layer via_layer at_term x0 y0 x1 y1
        set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
        $new setIsConnectedToTerm $at_term
    }
}

proc hold_eco_restore_guides {block guides} {
    dict for {name boxes} $guides {
        hold_eco_add_guides [$block findNet $name] $boxes
    }
}

# ----------------------------------------------------------------------
# Last run: checks and output
# ----------------------------------------------------------------------
if {![llength $clusters]} {
    hold_eco_restore_guides $block $guides
    if {![design_is_routed]} {
        utl::error FLW 9233 "hold_eco_route: nets left unrouted"
    }
    check_antennas -report_file $::env(REPORTS_DIR)/6_0_hold_eco_antennas.log
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
    exit
}

# ----------------------------------------------------------------------
# Routing of one cluster
# ----------------------------------------------------------------------
lassign [lindex $clusters 0] nets x0 y0 x1 y1

# The clock nets' double-spacing rule is lifted while the router runs.
# Read back from their routed wires, it made the router see 23 spacing
# faults against the rails at the clock buffers' pins (run top_route_10,
# sorter 1), which the flow's own route did not report and which it
# could not mend without guides, and it then swept its stubborn tiles
# to the last iteration. The new nets keep the kit's spacing to them, as
# sign-off checks. The router writes those nets' wires back without their
# rule, so they are copied again from the input database afterwards.
set rules [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getName] ni $nets} {
        dict set rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
}

# The detailed router takes memory by the area that it sweeps, whatever
# lies there: over the whole die, with 61 nets to route, it passed 10 GB
# a fifth into its first pass, as the flow's own route of every net does.
# So the die and the gcell grid are cut down to the cluster. A gcell grid
# smaller than the die made it take 21 GB at once, so the die goes with
# the grid; and a second route in the same session, on another window,
# stopped with DRT-0406 (no tracks at the first window's edge), so a
# run routes one cluster.
set die [$block getDieArea]
set die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set grid [$block getGCellGrid]
lassign [$grid getGridPatternX 0] grid_x0 grid_nx step_x
lassign [$grid getGridPatternY 0] grid_y0 grid_ny step_y
set ix0 [expr {max(0, ($x0 - $grid_x0) / $step_x)}]
set ix1 [expr {min($grid_nx, ($x1 - $grid_x0) / $step_x + 1)}]
set iy0 [expr {max(0, ($y0 - $grid_y0) / $step_y)}]
set iy1 [expr {min($grid_ny, ($y1 - $grid_y0) / $step_y + 1)}]
set box [list [expr {$grid_x0 + $ix0 * $step_x}] [expr {$grid_y0 + $iy0 * $step_y}] \
    [expr {$grid_x0 + $ix1 * $step_x}] [expr {$grid_y0 + $iy1 * $step_y}]]
$block setDieArea [odb::new_Rect {*}$box]
$grid resetGrid
$grid addGridPatternX [lindex $box 0] [expr {$ix1 - $ix0}] $step_x
$grid addGridPatternY [lindex $box 1] [expr {$iy1 - $iy0}] $step_y
utl::info FLW 9231 [format "hold_eco_route: %d nets in %.1f %.1f %.1f %.1f um, %d clusters left" \
    [llength $nets] {*}[lmap value $box { expr {$value / double($dbu)} }] [llength $clusters]]

foreach name $nets {
    hold_eco_add_guides [$block findNet $name] [dict get $guides $name]
}
set report $::env(REPORTS_DIR)/6_0_hold_eco_drc_[llength [glob -nocomplain $::env(REPORTS_DIR)/6_0_hold_eco_drc_*]].rpt
detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
foreach name $nets {
    [$block findNet $name] clearGuides
}

# A net that has no guide cannot be moved, so one whose wire is in the
# way of a new net's pin access stays in a fault with it. Such nets lose
# their wires here and are routed in the next run from the flow's own
# guides. A second route in the same session stopped with DRT-1231 (a
# pin without access point) on a net that was not touched.
set stream [open $report]
set faults [read $stream]
close $stream
set aside {}
foreach {all first second} [regexp -all -inline {srcs: net:(\S+) net:(\S+)} $faults] {
    foreach {own other} [list $first $second $second $first] {
        set net [$block findNet $other]
        if {$own in $nets && $other ni $nets && $other ni $aside && $net ne "NULL" && ![$net isSpecial]} {
            lappend aside $other
        }
    }
}
foreach name $aside {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
if {[llength $aside]} {
    utl::info FLW 9232 "hold_eco_route: [llength $aside] nets in the way, left for the next run: $aside"
}

foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}
$block setDieArea [odb::new_Rect {*}$die]
$grid resetGrid
$grid addGridPatternX $grid_x0 $grid_nx $step_x
$grid addGridPatternY $grid_y0 $grid_ny $step_y
set input_db [odb::dbDatabase_create]
odb::read_db $input_db $input
set input_block [[$input_db getChip] getBlock]
dict for {name rule} $rules {
    set net [$block findNet $name]
    $net setNonDefaultRule $rule
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [[$input_block findNet $name] getWire]
    if {$wire ne "NULL"} {
        [odb::dbWire_create $net] append $wire
    }
}
odb::dbDatabase_destroy $input_db
hold_eco_restore_guides $block $guides

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
foreach name $nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        utl::error FLW 9233 "hold_eco_route: $name left unrouted"
    }
}

# Every other net keeps its wire, though the router may move it
set wires_after [hold_eco_wires $block]
set lost {}
set moved {}
dict for {name wire} $wires_before {
    if {$name in $aside} continue
    if {![dict exists $wires_after $name]} {
        lappend lost $name
    } elseif {[dict get $wires_after $name] ne $wire} {
        lappend moved $name
    }
}
utl::info FLW 9234 "hold_eco_route: [llength $nets] nets routed, [llength $moved] other nets' wires changed by the router: [lrange $moved 0 9]"
if {[llength $lost]} {
    utl::error FLW 9235 "hold_eco_route: [llength $lost] other nets lost their wires: [lrange $lost 0 9]"
}

orfs_write_db $routed_db
