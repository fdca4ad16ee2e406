# ======================================================================
# floorplan_check.tcl  Partition floorplan and scan targets
# ======================================================================
#
# CHECK_DB=DB.odb CHECK_STAGE=floorplan|placed [CHECK_MARK=FILE]
#
# Run through the flow's own environment (make run), so that the flow's
# settings are read as the flow used them. Every item is printed as PASS
# or FAIL, and CHECK_MARK is written only when none fails. A miss listed
# in signoff/pending under floorplan_check.ITEM is printed as OPEN and
# still reported, and a listed item that passes fails, so that its row
# is removed.

read_db $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]

set failures 0
set pending  {}
set pending_file [file join $::env(PROJECT_ROOT) signoff pending]
if {[file exists $pending_file]} {
    set file [open $pending_file r]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^floorplan_check\.(\S+)} $line -> name]} {
            lappend pending $name
        }
    }
    close $file
}

proc item {name passed detail} {
    global failures pending
    set listed [expr {$name in $pending}]
    if {$passed && $listed} {
        set verdict FAIL
        append detail ", listed in signoff/pending but met"
    } elseif {$passed} {
        set verdict PASS
    } elseif {$listed} {
        set verdict OPEN
    } else {
        set verdict FAIL
    }
    puts [format "floorplan_check: %-4s %-22s %s" $verdict $name $detail]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc physical_only {master} {
    set name [$master getName]
    return [expr {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]}]
}

proc routing_level {name} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "floorplan_check: no layer $name"
    }
    return [$layer getRoutingLevel]
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------
# Cells, taps and macros over the core, the same count as sign-off's.
# The outline is sized for 53% at the first floorplan.
set target_pct    53.0
set tolerance_pct 3.0

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set util_pct  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $util_pct \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
if {$stage eq "floorplan"} {
    item utilization [expr {abs($util_pct - $target_pct) <= $tolerance_pct}] "$detail, target $target_pct% +/- $tolerance_pct"
} else {
    # Judged at the floorplan only; after placement it is printed as a note
    # so that a pending row for the floorplan's figure does not apply here.
    puts [format "floorplan_check: %-4s %-22s %s" NOTE utilization "$detail at placement, for the record"]
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# Four facing pairs along the south edge: MY then R0, pins toward a
# channel of at least 15 um, on the site grid and flush with the core.
# Flush means that no row fits between a macro and the core edge, since
# place_macro lifts a macro to put its pins on the M4 tracks.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
set macros [lsort -integer -index 0 $macros]
item macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"

set site_width   [$site getWidth]
set min_channel  [expr {15 * $dbu}]
set channels     {}
set orient_ok    1
set grid_ok      1
set flush_ok     1
set pairing_ok   1
set spacing_ok   1
set status_ok    1
set previous_box ""
set index 0
foreach entry $macros {
    set inst [lindex $entry 1]
    set box  [$inst getBBox]
    set want [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} {
        set orient_ok 0
        puts "floorplan_check:      [$inst getName] is [$inst getOrient], expected $want"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        set grid_ok 0
        puts "floorplan_check:      [$inst getName] is off the site grid"
    }
    if {[$box yMin] < [$core yMin] || [$box yMin] - [$core yMin] >= [$site getHeight]} {
        set flush_ok 0
        puts "floorplan_check:      [$inst getName] is not flush with the south core edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set status_ok 0
        puts "floorplan_check:      [$inst getName] is [$inst getPlacementStatus]"
    }
    if {$previous_box ne ""} {
        set gap [expr {[$box xMin] - [$previous_box xMax]}]
        if {$index % 2} {
            lappend channels [list [$previous_box xMax] [$box xMin] [$box yMax]]
            if {$gap < $min_channel} {
                set spacing_ok 0
                puts "floorplan_check:      channel west of [$inst getName] is [um $gap] um"
            }
            set partner [regsub {g_buffer\\?\[\d+\\?\]} [$inst getName] {}]
            set first   [regsub {g_buffer\\?\[\d+\\?\]} [$previous_inst getName] {}]
            if {$partner ne $first} {
                set pairing_ok 0
                puts "floorplan_check:      [$previous_inst getName] and [$inst getName] are not one slice"
            }
        } elseif {$gap < 0 || $gap >= $site_width && $gap < $min_channel} {
            set spacing_ok 0
            puts "floorplan_check:      [um $gap] um between back-to-back macros"
        }
    }
    set previous_box  $box
    set previous_inst $inst
    incr index
}
if {[llength $macros]} {
    set first_x [[[lindex $macros 0 1] getBBox] xMin]
    set last_x  [[[lindex $macros end 1] getBBox] xMax]
    if {$first_x != [$core xMin] || [$core xMax] - $last_x >= $site_width} {
        set flush_ok 0
        puts "floorplan_check:      macro band spans [um $first_x] to [um $last_x] um"
    }
}
item macro_orientation $orient_ok "west macro of each pair MY, east R0"
item macro_pairs       $pairing_ok "each channel between the two buffers of one slice"
item macro_grid        $grid_ok "origins on the [um $site_width] um site grid"
item macro_flush       $flush_ok "band on the south core edge, first and last macro at the core sides"
item macro_channels    $spacing_ok "channels of at least 15 um, backs abutted"
item macro_fixed       $status_ok "placement status FIRM or LOCKED"

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------
# One soft blockage over the north mouth of each channel. At the
# floorplan no cell may lie in one.
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend blockages [$blockage getBBox]
    }
}
set mouths_ok [expr {[llength $blockages] == [llength $channels] && [llength $channels] == 4}]
foreach channel $channels {
    lassign $channel left right top
    set covered 0
    foreach box $blockages {
        if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] < $top && [$box yMax] > $top} {
            set covered 1
        }
    }
    if {!$covered} {
        set mouths_ok 0
        puts "floorplan_check:      no soft blockage over the channel from [um $left] to [um $right] um"
    }
}
item keepout_mouths $mouths_ok "[llength $blockages] soft blockages over [llength $channels] channel mouths"

set inside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach blockage $blockages {
        if {[$box xMin] < [$blockage xMax] && [$blockage xMin] < [$box xMax] &&
            [$box yMin] < [$blockage yMax] && [$blockage yMin] < [$box yMax]} {
            incr inside
            break
        }
    }
}
if {$stage eq "floorplan"} {
    item keepout_empty [expr {$inside == 0}] "$inside cells inside the blockages"
} else {
    item keepout_empty 1 "$inside cells inside the soft blockages after placement, for the record"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Stream pins on the north edge, every other pin on the south edge.
set top_level [routing_level $::env(MAX_ROUTING_LAYER)]
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [$bterm getName]
    set edge [expr {[string match cs_* $name] ? "north" : "south"}]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
            if {!$on_edge} {
                lappend misplaced "$name off the $edge edge"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend misplaced "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
item pin_sides [expr {![llength $misplaced]}] "$pin_count signal pins, cs_* north, the rest south[expr {[llength $misplaced] ? ", [lrange $misplaced 0 4]" : ""}]"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
# Signals route M2 to M6 by the flow's setting, and no supply wire is
# drawn above M6.
set layer_limit 6
set max_level [routing_level $::env(MAX_ROUTING_LAYER)]
item routing_setting [expr {$max_level <= $layer_limit}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"

set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $layer_limit} {
                lappend high "[$net getName] [$layer getName]"
            }
        }
    }
}
set high [lsort -unique $high]
item routing_layers [expr {![llength $high]}] "no supply wire above M6[expr {[llength $high] ? ", found [lrange $high 0 4]" : ""}]"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Four chains from scan_in[i] to scan_out[i], each flop on exactly one,
# every flop clocked from the port clk.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return "[$inst getName] ($master)"
        }
    }
    return ""
}

# Scan inputs and ports that a net reaches, through the buffers and
# inverter pairs that repair puts on long nets
proc chain_loads {net} {
    set ports {}
    set inputs {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [list $ports $inputs]
}

if {$stage eq "placed"} {
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            dict set flops [$inst getName] 0
        }
    }

    set chain_count 0
    set chain_ok 1
    set lengths {}
    while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
        set chain $chain_count
        set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while 1 {
            if {$net eq "NULL"} {
                set chain_ok 0
                puts "floorplan_check:      chain $chain breaks after $length flops"
                break
            }
            lassign [chain_loads $net] ends next
            if {"scan_out\[$chain\]" in $ends} {
                break
            }
            if {[llength $next] != 1} {
                set chain_ok 0
                puts "floorplan_check:      chain $chain has [llength $next] scan inputs after [$net getName]"
                break
            }
            set flop [lindex $next 0]
            set name [$flop getName]
            if {![dict exists $flops $name]} {
                set chain_ok 0
                puts "floorplan_check:      chain $chain passes $name, which is no flop"
                break
            }
            dict incr flops $name
            if {[dict get $flops $name] > 1} {
                set chain_ok 0
                puts "floorplan_check:      $name is on a chain twice"
                break
            }
            set root [clock_root [$flop findITerm CLK]]
            if {$root ne "clk"} {
                set chain_ok 0
                puts "floorplan_check:      $name on chain $chain is clocked from '$root'"
            }
            set net [[$flop findITerm QN] getNet]
            incr length
        }
        lappend lengths $length
        incr chain_count
    }

    set missing [dict size [dict filter $flops value 0]]
    item scan_chains [expr {$chain_count == 4 && $chain_ok}] "$chain_count chains of $lengths flops, all on clk"
    item scan_coverage [expr {$missing == 0}] "[dict size $flops] flops, $missing on no chain"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if {$failures} {
    puts "floorplan_check: FAIL, $failures items"
    exit 1
}
puts "floorplan_check: PASS"
if {[info exists ::env(CHECK_MARK)]} {
    set mark [open $::env(CHECK_MARK) w]
    puts $mark [format "utilization_pct %.2f" $util_pct]
    close $mark
}
