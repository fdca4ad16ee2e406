# ======================================================================
# route_eco.tcl  Timing ECO on the routed and filled database
# ======================================================================
# Reads the filled database (ECO_IN), repairs from extracted parasitics,
# routes the changed nets globally, every signal net again in detail, and
# writes 5_route.odb. ECO_REPORT gets
# the timing before and after.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_route.sdc
source $::env(TOP_HOOKS)/eco_common.tcl

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The flow's own stages set the list of cells that repair must not use
# (flow/top.mk); a stage script of the project sets it itself. Without it
# run top_route_5's final database held 400 HB4xp67 delay cells, 63 of
# them from the global-route ECO (grt_eco.tcl, open) and the rest from
# this stage's hold repair.
set_dont_use $::env(DONT_USE_CELLS)

set report [open $::env(ECO_REPORT) w]
eco_parasitics detailed before
eco_timing $report detailed before

set block [ord::get_db_block]
set before [eco_net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Setup is repaired by sizing and pin swaps only: the resizer builds the
# trees of the nets that it buffers from the global routes, and those
# read back from the routed database's guides reached 1 of 39 pins of a
# net (RSZ-0074).
set carry_nets [eco_carry_nets]
set_dont_touch $carry_nets
remove_fillers
# The incremental route counts the other nets' routes against each
# gcell's capacity, so near the spine's full gcells the changed nets took
# detours: in run top_route_7 its 1,639 nets came to 110,593 um with an
# overflow of 540. The detailed router works on real tracks, so the ECO's
# route leaves out the flow's layer adjustment (0.25 from the floorplan
# on): on the copy of that run, 75,234 um and an overflow of 230; in run
# top_route_8, 682 nets, 24,779 um and an overflow of 21.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
source $::env(TOP_HOOKS)/route_layers.tcl
route_layers_open
global_route -start_incremental
# Every output port that switches gets a buffer of its own: the scan
# outputs of the partitions' chains and of the top's last chain reach
# their ports straight from a partition pin or a flop (the sign-off
# command's port_buffers item). They come before the slew repair, which
# then sees the wire from the driver to the port: added after it, as in
# run top_route_8, the inputs of five of them read 0.36 to 0.71 ns of
# slew at the slow corner against the 0.32 ns limit.
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
        utl::error FLW 9154 "route_eco: port [$bterm getName] has no pin shape"
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_buffer_[regsub -all {\W} [$bterm getName] _]
    utl::info FLW 9155 "route_eco: port [$bterm getName] buffered, driven by [[$driver getInst] getName]"
}
# Slew and capacitance on the extracted routes: run top_route_5's final
# database had 141 pins over the slew limit at the slow corner. The margin
# of 15% covers the detailed route below, which routes every signal net
# again: in run top_route_11 a 180 um tower net's slew rose from 284 to
# 392 ps there, and without the margin one BUFx2 on a partition pin stayed
# at 354 ps after the repair (repaired with it on that run's database).
repair_design -slew_margin 15 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence "sizeup,swap" -verbose
# The passes are capped as on the global routes, where one scan input
# took a buffer a pass without moving (grt_eco.tcl).
repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -max_passes 250 -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -sequence "sizeup,swap" -verbose
unset_dont_touch $carry_nets

# Legalization moves only the repair's new and resized cells where it
# can. In run top_route_9 the clock network's cells alone were locked;
# every net of a moved cell was then routed again, and the worst path of
# its sign-off (result station 3 into sorter 3, -134.2 ps against -26.2 ps
# before the ECO) ran through five nets between cells that were there
# before the ECO whose extracted load grew from about 3 fF to 8 to 10 fF
# (SPEF before and after the ECO). So every unchanged cell is
# locked first. Where that leaves a new cell without a legal site, the
# legalization runs again with only the clock network's cells locked, from
# the places that the first one gave. On the copy of run top_route_8's
# filled database, the first left two new hold buffers on registers of
# the west tower station (DPL-0033); the second moved cells by 154.7 um
# in all, at most 13.9 um, and 483 nets changed, of which the incremental
# route rerouted 375 (18 detoured). With the clock network's cells alone
# locked, as before, the same copy's legalization moved cells by
# 1,871.1 um and the incremental route rerouted 1,536 nets.
proc eco_clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc eco_legalize {block masters strips} {
    set unchanged {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            lappend unchanged $inst
        }
    }
    foreach scope {all clock} {
        set locked {}
        foreach inst $unchanged {
            if {$scope eq "clock" && ![eco_clock_cell $inst]} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        utl::info FLW 9157 "route_eco: legalization with [llength $locked] of [llength $unchanged] unchanged cells locked ($scope)"
        set blockages {}
        foreach strip $strips {
            lappend blockages [odb::dbBlockage_create $block {*}$strip]
        }
        set failed [catch { detailed_placement } message]
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
        if {!$failed} {
            set failed [catch { check_placement -verbose } message]
        }
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        if {!$failed} {
            return
        }
        if {$scope eq "clock"} {
            utl::error FLW 9165 "route_eco: legalization failed: $message"
        }
        utl::warn FLW 9166 "route_eco: legalization with every unchanged cell locked failed ($message), again with the clock network's cells locked"
    }
}

# New cells keep 2.5 um from a partition's side. Both router faults of run
# top_route_11 were BUFx12 cells of this repair on the first site beside
# a partition in a south-row channel, whose nets came down the channel on
# M6 between the partition's obstruction and the channel's VSS strap and
# were left shorted there. Hard blockages cover those strips while the
# legalizer runs, and go before check_placement, which would flag the taps
# and end caps under them. On that run's filled database the legalizer put
# 4 new cells there without them and none with them.
proc eco_partition_strips {block distance} {
    set strips {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sdf_part"} continue
        set box [$inst getBBox]
        lappend strips [list [expr {[$box xMin] - $distance}] [$box yMin] [$box xMin] [$box yMax]]
        lappend strips [list [$box xMax] [$box yMin] [expr {[$box xMax] + $distance}] [$box yMax]]
    }
    return $strips
}

proc eco_cells_in_strips {block masters strips} {
    set found 0
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]]} continue
        set box [$inst getBBox]
        foreach strip $strips {
            lassign $strip x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                incr found
                break
            }
        }
    }
    return $found
}

set strips [eco_partition_strips $block [expr {round(2.5 * [$block getDbUnitsPerMicron])}]]
utl::info FLW 9186 "route_eco: [eco_cells_in_strips $block $masters $strips] new cells beside a partition before legalization"
eco_legalize $block $masters $strips
utl::info FLW 9187 "route_eco: [eco_cells_in_strips $block $masters $strips] new cells beside a partition after legalization"

# The changed nets get global routes of their own; every other net keeps
# its guide. The incremental route may leave overflow (-allow_congestion)
# for the detailed router. Without it, in run top_route_6, it was still
# maze routing on one thread after 50 minutes; with it, the global-route
# ECO on the trial copy of run top_route_7's record routed its 1,356
# nets at once. The whole-block route that took its place in run
# top_route_6 detoured 67 nets (two of them clock nets) through the
# strips around the east end of the spine, and setup fell to -550.3 ps.
# The route keeps the flow's layer assignment by resistance, which
# without -resistance_aware it leaves out.
set changed [eco_unroute_changed $block $before]
global_route -end_incremental -congestion_iterations 30 -verbose -resistance_aware -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
route_layers_drop_guides $block route_eco
route_layers_close

# Detours of the changed nets, for the log: a net whose guides run more
# than three times its pins' half perimeter plus 40 um. On the copy of run
# top_route_7, 144 of 1,536 nets; in run top_route_8, 68 of 1,006, most
# beside result station 4 and sorter 3.
set detours 0
set dbu [$block getDbUnitsPerMicron]
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set length 0.0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy]) / double($dbu)}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} continue
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$length > 3.0 * $hpwl + 40.0} {
        incr detours
        utl::info FLW 9158 [format "route_eco: detour %s, guides %.1f um, pins' half perimeter %.1f um at (%.1f, %.1f) um" \
            $name $length $hpwl [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}]]
    }
}
utl::info FLW 9159 "route_eco: $detours of [llength $changed] changed nets detoured"

# The router takes the global routes of every net as guides, so wires
# kept on unchanged nets lie under new routes of their own: with only the
# changed nets' wires destroyed, the first pass of run top_route_5 read
# 1,377,328 violations and the router then crashed (a segmentation fault
# after "bp.y() >= ep.y()"), as in run top_route_4. Every signal net loses
# its wires and is routed again from its guide.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 9152 "route_eco: [llength $changed] nets changed, wires of $destroyed more nets destroyed, all routed again"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb

# ----------------------------------------------------------------------
# Detailed routing, antennas and fill
# ----------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 9153 "route_eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction below, which drops the
# router's patches: written after it, run top_route_5's final database
# lost them and the sign-off command counted 29,191 minimum-area and
# 5,795 corner-spacing markers against the router's 275 violations.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# ----------------------------------------------------------------------
# After
# ----------------------------------------------------------------------
eco_parasitics detailed after
eco_timing $report detailed after
close $report
