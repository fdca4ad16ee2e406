# ======================================================================
# hold_eco.tcl  Hold ECO on the final routed database
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) [file rootname $::env(ECO_IN)].sdc
source $::env(TOP_HOOKS)/eco_common.tcl
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# The final database has every filler's supply pins connected. Removed
# after any parasitics are set, they mark VDD and VSS as changed, and the
# first repair command then stops with EST-0104 (inconsistent parasitics
# state), so they go first.
remove_fillers

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# Each sign-off corner reads its own SPEF (HOLD_ECO_SPEF, pairs of corner
# and file). The SPEF is read alone, without a placement estimate under
# it, so that a net whose name the file does not match is left without
# parasitics and stops the stage: sign-off's own SPEF writes the tree
# builder's escaped slashes (clkbuf_0_u_sorter\[0\]\/holding_clk) plain,
# and read here it left 229 routed clock nets of the sorters bare.
proc hold_eco_parasitics {spefs} {
    set block [ord::get_db_block]
    foreach corner {slow typ fast} {
        if {$corner ni [sta::scenes]} {
            utl::error FLW 9222 "hold_eco: corner $corner is not loaded (CORNERS is [sta::scenes])"
        }
    }
    foreach corner [sta::scenes] {
        if {![dict exists $spefs $corner]} {
            utl::error FLW 9223 "hold_eco: no SPEF for corner $corner"
        }
    }
    dict for {corner spef} $spefs {
        if {$corner ni [sta::scenes]} {
            utl::error FLW 9222 "hold_eco: SPEF $spef is for corner $corner, which is not loaded"
        }
        if {![file readable $spef]} {
            utl::error FLW 9223 "hold_eco: SPEF $spef of corner $corner cannot be read"
        }
        set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        sta::set_path_divider $divider
        read_spef -corner $corner $spef
        sta::set_path_divider /
    }

    # Every driver of a routed net must be annotated
    set scene [sta::cmd_scene]
    dict for {corner spef} $spefs {
        sta::set_cmd_scene $corner
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set unannotated [sta::redirect_string_end]
        set missing {}
        foreach line [split $unannotated \n] {
            set pin [string trim $line]
            if {$pin eq "" || [string match Found* $pin]} continue
            set bterm [$block findBTerm $pin]
            if {$bterm ne "NULL"} {
                set net [$bterm getNet]
            } else {
                set iterm [sta::sta_to_db_pin [get_pins $pin]]
                set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            }
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                lappend missing $pin
            }
        }
        if {[regexp {Found (\d+) partially unannotated} $unannotated -> partial] && $partial > 0} {
            lappend missing "$partial partially annotated"
        }
        if {[llength $missing]} {
            utl::error FLW 9224 "hold_eco: $spef leaves [llength $missing] routed nets of corner $corner without parasitics: [lrange $missing 0 4]"
        }
        utl::info FLW 9225 "hold_eco: corner $corner reads $spef"
    }
    sta::set_cmd_scene $scene

    # Nets that the repair changes are estimated from their global routes
    est::set_parasitics_src detailed_routing
}

set report [open $::env(ECO_REPORT) w]
hold_eco_parasitics $::env(HOLD_ECO_SPEF)
eco_timing $report detailed before

set before [eco_net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Worst slack of a pin over the corners, in ps
proc hold_eco_slack {pin side} {
    set worst ""
    foreach corner [sta::scenes] {
        foreach end [find_timing_paths -to $pin -path_delay $side -scenes $corner -group_path_count 1] {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Margin in ps. On run top_route_10's final database this session's hold
# slack equalled sign-off's at every register endpoint within 80 ps of a
# miss (0.00 ps apart at SS, TT and FF); only inputs timed from a port
# read up to 34 ps better here, and sign-off gives those 16 ps or more.
# What is left is the cost of the new buffers' routes against this
# session's estimate: up to 2.7 ps at a repaired endpoint, and 0.6 ps at
# FF (1.3 ps at SS) at endpoints left alone.
set hold_margin 5
set hold_buffer BUFx2_ASAP7_75t_L

# The new nets' global routes leave out the flow's layer adjustment, as
# in route_eco.tcl, since the detailed router works on real tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
global_route -start_incremental

# insert_buffer -load_pins places its buffer on the legalizer's grid,
# which a placement command must set up first: without one it stops
# with signal 8 in dpl::Opendp::pointOffMacro.
check_placement

set repaired [dict create]
set repaired_iterms [dict create]

# A scan input port that reaches a flop straight gets a buffer of its own
# (the sign-off command's port_buffers item). The top's scan stitch joins
# each chain to its port after the flow has buffered the ports, so a
# chain whose port had no load then starts unbuffered, as the host
# side's chain did in run release_3.
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match {scan_in\[*\]} [$bterm getName]]} continue
    set net [$bterm getNet]
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set unbuffered 1
        }
    }
    if {!$unbuffered} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict set repaired_iterms $iterm [$bterm getName]
        }
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
        utl::error FLW 9239 "hold_eco: port [$bterm getName] has no pin shape"
    }
    set tag [regsub -all {\W} [$bterm getName] _]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $hold_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_buffer_$tag -net_name port_buffer_net_$tag
    utl::info FLW 9240 "hold_eco: port [$bterm getName] buffered"
}

# Each endpoint under the margin at some corner gets buffers at its own
# pin, one at a time. A buffer takes load off the endpoint's driver and
# speeds up its other loads, so the endpoints are searched again. The
# buffers and their nets take different names: insert_buffer numbers
# both alike, and a net named as an instance has its SPEF nodes
# (hold_eco20179:24) read as that instance's pins, so sign-off found 30
# nets without parasitics.
for {set round 1} {1} {incr round} {
    set failing {}
    foreach corner [sta::scenes] {
        foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
            set name [get_full_name [$end pin]]
            # Output ports read up to 29 ps less hold here than at sign-off
            if {[[$end pin] is_top_level_port]} {
                utl::warn FLW 9229 "hold_eco: port $name under the margin at $corner, left alone"
                continue
            }
            if {$name ni $failing} {
                lappend failing $name
            }
        }
    }
    if {![llength $failing]} break
    if {$round > 3} {
        utl::error FLW 9226 "hold_eco: [llength $failing] endpoints still under the margin: [lrange $failing 0 4]"
    }
    foreach name $failing {
        set pin [get_pins $name]
        dict incr repaired $name 0
        dict set repaired_iterms [sta::sta_to_db_pin $pin] $name
        while {[set slack [hold_eco_slack $pin min]] < $hold_margin} {
            if {[dict get $repaired $name] == 4} {
                utl::error FLW 9226 "hold_eco: $name still at $slack ps after four buffers"
            }
            insert_buffer -load_pins $pin -buffer_cell $hold_buffer -buffer_name hold_eco -net_name hold_eco_net
            dict incr repaired $name
        }
        set setup [hold_eco_slack $pin max]
        utl::info FLW 9227 [format "hold_eco: %s, %d buffers, hold %.1f ps, setup %.1f ps" \
            $name [dict get $repaired $name] $slack $setup]
        if {$setup < 0} {
            utl::error FLW 9226 "hold_eco: $name misses setup after its buffers"
        }
    }
}

# Only buffers at the repaired pins and buffered ports, or ahead of
# another new buffer, may be new, and no other cell may change
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        lappend added [$inst getName]
    }
}
foreach name $added {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
        utl::error FLW 9226 "hold_eco: $name ($master) is no buffer"
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [[$iterm getInst] getName]
        if {$load ni $added && ![dict exists $repaired_iterms $iterm]} {
            utl::error FLW 9226 "hold_eco: $name drives $load/[[$iterm getMTerm] getName], which was not repaired"
        }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        utl::error FLW 9226 "hold_eco: $name was resized to [[$inst getMaster] getName]"
    }
}
if {[llength $added] + [dict size $masters] != [llength [$block getInsts]]} {
    utl::error FLW 9226 "hold_eco: cells were removed"
}

# Legalization moves the new buffers alone
set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------
# Nets whose pins changed lose their wires and get global routes of
# their own. hold_eco_route.tcl routes them in detail.
set changed [eco_unroute_changed $block $before]
utl::info FLW 9228 "hold_eco: [llength $added] buffers, [llength $changed] nets to route again"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

global_route -end_incremental -congestion_iterations 30 -verbose -resistance_aware -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/6_0_hold_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
close $report
