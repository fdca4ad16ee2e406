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
# ----------------------------------------------------------------------
# Port budgets at sign-off's reference registers
# ----------------------------------------------------------------------
# The SDC times every port against one register of its clock
# (at_mean_arrival): here the register nearest the mean arrival at all
# three corners at once, picked when the SDC was read, before the SPEF.
# Sign-off reads one corner a run, with its parasitics, and takes the
# register nearest that corner's mean. On run release_3's final database
# this session's clk register came 9.7 ps later than sign-off's at FF
# (early arrivals, 288.6 against 278.0 ps midway), so a path from an
# input port read 9.7 ps more hold here than at sign-off: 11.4 against
# 1.6 ps at u_cs_port[5].word1_out[0]. The offset of each clock at each
# corner is this session's register's early arrival less that of the
# register that sign-off's rule takes there; a path from an input port
# of that clock has that much less hold at sign-off, and a hold check at
# an output port that much more.
proc hold_eco_early_arrival {pin clock corner} {
    set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
    set key [list $clock $corner rise]
    if {![dict exists $found $key]} {
        utl::error FLW 9245 "hold_eco: no early arrival of clock $clock at [get_full_name $pin] at corner $corner"
    }
    return [dict get $found $key]
}

proc hold_eco_port_offsets {} {
    set offsets [dict create]
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure $clock] name pins means
        set chosen [array names ::clock_arrival::chosen $name,*]
        if {[llength $chosen] != 1} {
            utl::error FLW 9245 "hold_eco: clock $name has [llength $chosen] reference registers from the SDC, not one"
        }
        set reference $::clock_arrival::chosen([lindex $chosen 0])
        foreach corner [sta::scenes] {
            if {![dict exists $means $corner]} {
                utl::error FLW 9245 "hold_eco: clock $name has no mean arrival at corner $corner"
            }
            set mean [dict get $means $corner]
            set ranked {}
            dict for {pin times} $pins {
                lappend ranked [list [expr {abs([dict get $times $corner] - $mean)}] [get_full_name $pin] $pin]
            }
            set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
            set offset [sta::time_sta_ui [expr {[hold_eco_early_arrival $reference $name $corner]
                - [hold_eco_early_arrival [lindex $nearest 2] $name $corner]}]]
            dict set offsets $name $corner $offset
            utl::info FLW 9246 [format "hold_eco: %s at %s: reference %s, sign-off's %s, offset %.1f ps" \
                $name $corner [get_full_name $reference] [lindex $nearest 1] $offset]
        }
    }
    return $offsets
}

# Input ports by the clock that launches them
proc hold_eco_input_clocks {} {
    set inputs [dict create]
    foreach port [all_inputs] {
        foreach end [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {
            set clock [get_property $end startpoint_clock]
            if {$clock ne "" && $clock ne "NULL"} {
                dict lappend inputs [get_name $clock] $port
            }
        }
    }
    return $inputs
}

# Worst slack of a pin over the corners, in ps. Hold from an input port
# counts as sign-off reads it.
proc hold_eco_slack {pin side} {
    set port_offsets $::port_offsets
    set input_clocks $::input_clocks
    set worst ""
    foreach corner [sta::scenes] {
        set slacks {}
        foreach end [find_timing_paths -to $pin -path_delay $side -scenes $corner -group_path_count 1] {
            lappend slacks [sta::time_sta_ui [$end slack]]
        }
        if {$side eq "min"} {
            dict for {clock ports} $input_clocks {
                foreach end [find_timing_paths -from $ports -to $pin -path_delay min -scenes $corner -group_path_count 1] {
                    lappend slacks [expr {[sta::time_sta_ui [$end slack]] - [dict get $port_offsets $clock $corner]}]
                }
            }
        }
        foreach slack $slacks {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

set ::port_offsets [hold_eco_port_offsets]
set ::input_clocks [hold_eco_input_clocks]
dict for {clock ports} $::input_clocks {
    utl::info FLW 9247 "hold_eco: clock $clock launches [llength $ports] input ports"
}

# Margin in ps. On run top_route_10's final database this session's hold
# slack equalled sign-off's at every register endpoint within 80 ps of a
# miss (0.00 ps apart at SS, TT and FF), except for paths from ports,
# which the offsets above now bring to sign-off's reference. What is
# left is the cost of the new buffers' routes against this session's
# estimate: up to 2.7 ps at a repaired endpoint, and 0.6 ps at FF (1.3 ps
# at SS) at endpoints left alone.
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
        # Output ports as sign-off reads them; the search reaches past the
        # margin by the most that an offset adds there.
        set reach $hold_margin
        dict for {clock corners} $::port_offsets {
            set reach [expr {max($reach, $hold_margin - [dict get $corners $corner])}]
        }
        foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $reach] {
            set name [get_full_name [$end pin]]
            set slack [sta::time_sta_ui [$end slack]]
            if {[[$end pin] is_top_level_port]} {
                set clock [get_name [get_property $end endpoint_clock]]
                set slack [expr {$slack + [dict get $::port_offsets $clock $corner]}]
                if {$slack < $hold_margin} {
                    utl::warn FLW 9229 [format "hold_eco: port %s at %.1f ps at %s, left alone" $name $slack $corner]
                }
            } elseif {$slack < $hold_margin && $name ni $failing} {
                lappend failing $name
            }
        }
        # Paths from input ports, up to their clock's offset above the margin
        dict for {clock ports} $::input_clocks {
            set offset [dict get $::port_offsets $clock $corner]
            if {$offset <= 0} continue
            foreach end [find_timing_paths -from $ports -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max [expr {$hold_margin + $offset}]] {
                set name [get_full_name [$end pin]]
                if {[sta::time_sta_ui [$end slack]] - $offset < $hold_margin
                        && ![[$end pin] is_top_level_port] && $name ni $failing} {
                    lappend failing $name
                }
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
