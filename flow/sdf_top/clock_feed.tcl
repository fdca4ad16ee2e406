# ======================================================================
# clock_feed.tcl  Strip and tower clock feeds
# ======================================================================
# Sourced by the tree stage's hooks: pre_cts.tcl calls strip_clock_feed
# after the clock wire model is set, and post_cts.tcl calls
# strip_clock_attach (attach "after", the flow's mode) before the
# constraints are read again. The other mode, attach "tree" with
# strip_clock_align, was tried outside the flow in run top_route_6 and is
# kept for comparison; the flow does not call it.
#
# The stock tree hangs strip leaves on branch buffers in the spine. No
# global route enters a partition, so such a branch runs along the spine
# to the nearest channel, up it and back along the strip (173 um of M6
# and 95 um of M7 for leaves 15 to 52 um east of their branch buffer),
# while the tree builder estimates the straight wire. Here every strip
# register hangs on a segment driver in its own strip, fed by a buffer
# at the top of a channel, which a buffer at the channel's mouth in the
# spine feeds. Each tower stage gets a driver of its own.
#
# With attach "tree" the feed roots are sinks of the macro tree. The
# tree builder's estimate of the feeds is about 55 ps too long at the
# slow corner, so it delays every other branch to match, and
# strip_clock_align then delays the feeds in turn. With attach "after"
# the tree builder sees the segment and tower trees only as clocks of
# their own and balances the main tree as it does without them.
# strip_clock_attach then joins each feed root to the clock root through
# a chain of buffers up the channel and along the spine, long enough to
# bring its registers to the target arrival.

# Placed buffer on a row, its input on a net (or none); returns its
# output net
proc strip_clock_buffer {name x row input_net} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::strip_clock_cell]
    set site   [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + round(double($x - [$master getWidth] / 2 - $origin) / $site) * $site}]

    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    if {$input_net ne ""} {
        [$inst findITerm A] connect $input_net
    }
    [$inst findITerm Y] connect $net
    return $net
}

# Full-width rows between two heights, nearest the given height first
proc strip_clock_rows {y_low y_high near} {
    set block [ord::get_db_block]
    set die_width [[$block getDieArea] dx]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < $die_width / 2} continue
        if {[$box yMin] >= $y_low && [$box yMax] <= $y_high} {
            lappend rows [list [expr {abs([$box yMin] - $near)}] $row]
        }
    }
    if {[llength $rows] == 0} {
        utl::error FLW 9171 "strip_clock_feed: no row between $y_low and $y_high"
    }
    return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}

# Nearest row to a height, of any width
proc strip_clock_row_at {y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set distance [expr {abs([[$row getBBox] yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

# Temporary clock on a driver's output, so that the tree builder builds
# the tree behind it apart from clk
proc strip_clock_own {name} {
    set period [get_property [get_clocks clk] period]
    create_clock -name $name -period $period [get_pins $name/Y]
    lappend ::strip_clock_temporary $name
}

proc strip_clock_feed {{towers 1} {attach after} {cell BUFx12_ASAP7_75t_L}} {
    set ::strip_clock_cell $cell
    set ::strip_clock_temporary {}
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set clock_net [$block findNet clk]
    if {$clock_net eq "NULL"} {
        utl::error FLW 9172 "strip_clock_feed: no net clk"
    }
    set root_net [expr {$attach eq "tree" ? $clock_net : ""}]

    # ------------------------------------------------------------------
    # Partitions, strips and channels
    # ------------------------------------------------------------------
    set north {}
    set south {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sdf_part"} continue
        set box [$inst getBBox]
        set entry [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
            lappend north $entry
        } else {
            lappend south $entry
        }
    }
    if {[llength $north] != 3 || [llength $south] != 3} {
        utl::error FLW 9173 "strip_clock_feed: expected two rows of three partitions"
    }
    set north [lsort -integer -index 0 $north]
    set south [lsort -integer -index 0 $south]

    set channels {}
    set cuts [list [$die xMin]]
    for {set column 0} {$column < 3} {incr column} {
        lassign [lindex $north $column] x0 x1
        lappend cuts [expr {($x0 + $x1) / 2}]
        if {$column < 2} {
            set channel [expr {($x1 + [lindex $north [expr {$column + 1}] 0]) / 2}]
            lappend channels $channel
            lappend cuts $channel
        }
    }
    lappend cuts [$die xMax]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]

    set north_edge [lindex $north 0 3]
    set north_base [lindex $north 0 2]
    set south_edge [lindex $south 0 2]
    set south_base [lindex $south 0 3]
    set ::strip_clock_spine [list $south_base $north_base]
    set ::strip_clock_partitions [concat $north $south]

    # Strip: register band, row band for the buffers, spine row band
    set strips [dict create \
        north [list $north_edge [$die yMax] $north_edge $south_base $north_base $north_base] \
        south [list [$die yMin] $south_edge $south_edge $south_base $north_base $south_base]]

    # ------------------------------------------------------------------
    # Strip registers by segment
    # ------------------------------------------------------------------
    set sinks [dict create]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sdf_part"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict for {strip bands} $strips {
            lassign $bands y_low y_high
            if {$y < $y_low || $y > $y_high} continue
            for {set segment 0} {$segment < [llength $cuts] - 1} {incr segment} {
                if {$x >= [lindex $cuts $segment] && $x < [lindex $cuts [expr {$segment + 1}]]} {
                    dict lappend sinks "$strip $segment" $iterm
                    break
                }
            }
        }
    }

    # ------------------------------------------------------------------
    # Feeds and segment drivers
    # ------------------------------------------------------------------
    # Each strip takes one feed a channel, from a buffer at the channel's
    # mouth in the spine. The segment drivers are roots of trees of about
    # 94 um each.
    set moved 0
    dict for {strip bands} $strips {
        lassign $bands y_low y_high strip_near spine_low spine_high spine_near
        set strip_rows [strip_clock_rows $y_low $y_high $strip_near]
        set strip_row  [lindex $strip_rows [expr {[llength $strip_rows] / 2}]]
        set spine_row  [lindex [strip_clock_rows $spine_low $spine_high $spine_near] 1]

        set feeds {}
        foreach channel $channels side {west east} {
            set spine_net [strip_clock_buffer clkfeed_${strip}_${side}_spine $channel $spine_row $root_net]
            lappend feeds [strip_clock_buffer clkfeed_${strip}_${side}_strip $channel $strip_row $spine_net]
        }

        for {set segment 0} {$segment < [llength $cuts] - 1} {incr segment} {
            if {![dict exists $sinks "$strip $segment"]} continue
            set x0 [lindex $cuts $segment]
            set x1 [lindex $cuts [expr {$segment + 1}]]
            set centre [expr {($x0 + $x1) / 2}]
            set feed [lindex $feeds [expr {$centre < $middle ? 0 : 1}]]
            set name clkfeed_${strip}_segment_$segment
            set net [strip_clock_buffer $name $centre $strip_row $feed]
            foreach iterm [dict get $sinks "$strip $segment"] {
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
            if {$attach ne "tree"} {
                strip_clock_own $name
            }
            utl::info FLW 9174 [format "strip_clock_feed: %s segment %d, x %.1f to %.1f um, %d registers" \
                $strip $segment [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] [llength [dict get $sinks "$strip $segment"]]]
        }
    }
    utl::info FLW 9175 "strip_clock_feed: $moved strip registers on [expr {[llength $cuts] - 1}] segments a strip"

    # ------------------------------------------------------------------
    # Tower stages
    # ------------------------------------------------------------------
    # Each stage gets a driver at the middle of its flops, so that it is
    # aligned with the strips rather than hung on the ends of the
    # register tree.
    if {!$towers} {
        return $moved
    }
    foreach stage {u_tower_west u_tower_east} {
        set pins {}
        set x_sum 0
        set y_sum 0
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match "$stage.*" [string map {\\ {}} [$inst getName]]]} continue
            set box [$inst getBBox]
            incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend pins $iterm
        }
        if {[llength $pins] == 0} {
            utl::error FLW 9176 "strip_clock_feed: no clock pin of $stage on clk"
        }
        set x [expr {$x_sum / [llength $pins]}]
        set y [expr {$y_sum / [llength $pins]}]
        set row [lindex [strip_clock_rows $south_base $north_base $y] 0]
        set name clkfeed_${stage}
        set net [strip_clock_buffer $name $x $row $root_net]
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
        }
        if {$attach ne "tree"} {
            strip_clock_own $name
        }
        utl::info FLW 9177 "strip_clock_feed: [llength $pins] registers of $stage on their own driver"
        incr moved [llength $pins]
    }
    return $moved
}

# ----------------------------------------------------------------------
# Feed roots and the registers behind them
# ----------------------------------------------------------------------

# Instances clocked behind a driver, through buffers
proc strip_clock_sinks {inst} {
    set sinks {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            set output [$sink findITerm Y]
            if {[string match BUF* [[$sink getMaster] getName]] && $output ne "NULL"} {
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } else {
                lappend sinks [$sink getName]
            }
        }
    }
    return $sinks
}

proc strip_clock_mean {pins side} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_report_arrival $pin $side]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "strip_clock: no arrival"
    }
    return [expr {$sum / $count}]
}

# Feed roots with their clock pins, and the other clk register pins:
# {roots others}
proc strip_clock_groups {} {
    set block [ord::get_db_block]
    set pin_of [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "sdf_part"} continue
        dict set pin_of [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
    }
    set roots [dict create]
    set fed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match *_chain_* $name] || [string match *_delay_* $name]} continue
        if {[string match clkfeed_*_spine $name] || [string match clkfeed_u_tower_* $name]} {
            set pins {}
            foreach sink [strip_clock_sinks $inst] {
                if {[dict exists $pin_of $sink]} {
                    lappend pins [dict get $pin_of $sink]
                    dict set fed $sink 1
                }
            }
            dict set roots $name [list $inst $pins]
        }
    }
    set others {}
    dict for {sink pin} $pin_of {
        if {![dict exists $fed $sink]} {
            lappend others $pin
        }
    }
    return [list $roots $others]
}

# In the attach passes the new buffers are legalized before they are
# timed, so that the alignment still holds after placement.
proc strip_clock_update {parasitics} {
    if {[info exists ::strip_clock_legalize] && $::strip_clock_legalize} {
        detailed_placement
    }
    estimate_parasitics {*}$parasitics
    sta::worst_slack_cmd max
}

# ----------------------------------------------------------------------
# Attach "tree": delay buffers at the feed roots
# ----------------------------------------------------------------------
# Each feed root gets delay buffers at its input until the mean of its
# registers lies within half a buffer of the target, the mean of the
# other clk registers less an offset that keeps the port registers just
# early for input hold.
proc strip_clock_align {parasitics {offset 30.0} {limit 6}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::strip_clock_cell]
    strip_clock_update $parasitics
    lassign [strip_clock_groups] roots others
    set target [expr {[strip_clock_mean $others max] - $offset}]
    utl::info FLW 9178 [format "strip_clock_align: %d feed roots, %d other clk registers, target %.1f ps (slow)" \
        [dict size $roots] [llength $others] $target]

    dict for {name entry} $roots {
        lassign $entry root pins
        set before [strip_clock_mean $pins max]
        set mean $before
        set step 0.0
        set added 0
        while {$added < $limit} {
            set gap [expr {$target - $mean}]
            if {$gap <= 0 || ($step > 0 && $gap < $step / 2)} break
            set input [$root findITerm A]
            set upstream [$input getNet]
            set delay [odb::dbInst_create $block $master ${name}_delay_$added]
            lassign [$root getLocation] x y
            $delay setOrient [$root getOrient]
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_delay_${added}_clk]
            $net setSigType CLOCK
            $input disconnect
            [$delay findITerm A] connect $upstream
            [$delay findITerm Y] connect $net
            $input connect $net
            strip_clock_update $parasitics
            set previous $mean
            set mean [strip_clock_mean $pins max]
            set step [expr {$mean - $previous}]
            incr added
        }
        utl::info FLW 9179 [format "strip_clock_align: %-26s %4d registers, %d delay buffers, %.1f to %.1f ps (slow), %.1f ps (fast)" \
            $name [llength $pins] $added $before $mean [strip_clock_mean $pins min]]
    }
}

# ----------------------------------------------------------------------
# Attach "after": buffer chains from the clock root
# ----------------------------------------------------------------------
# The chain starts on the net behind the clk port's first buffer and runs
# up the channel to the root's height, then along the spine, with its
# buffers evenly spaced. It is rebuilt until the measured mean of the
# root's registers lies within half a buffer of the target. Before that,
# the segments of each strip feed are padded to the latest of them.

# Delay buffers in series at a driver's input
proc strip_clock_pad {root count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::strip_clock_cell]
    lassign [$root getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set input [$root findITerm A]
        set upstream [$input getNet]
        set name [$root getName]_delay_$index
        set delay [odb::dbInst_create $block $master $name]
        $delay setOrient [$root getOrient]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        $input disconnect
        [$delay findITerm A] connect $upstream
        [$delay findITerm Y] connect $net
        $input connect $net
    }
}

proc strip_clock_chain_remove {name} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match ${name}_chain_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[string match ${name}_chain_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
}

proc strip_clock_chain {name root start_net x0 y0 count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::strip_clock_cell]
    strip_clock_chain_remove $name
    set input [$root findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    lassign [$root getLocation] x1 y1
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set net $start_net
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$length * ($index + 0.5) / $count}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
            set y $y1
        }
        set row [strip_clock_row_at $y]
        set net [strip_clock_buffer ${name}_chain_$index $x $row $net]
    }
    $input connect $net
    return $length
}

proc strip_clock_attach {parasitics {offset 20.0} {spacing 40.0} {passes 4} {step_guess 25.0}} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    foreach name $::strip_clock_temporary {
        delete_clock [get_clocks $name]
    }
    set ::strip_clock_temporary {}
    set ::strip_clock_legalize 1
    set_propagated_clock [all_clocks]

    # Start: the net behind the clk port's first buffer
    set port_net [$block findNet clk]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set start_net $port_net
    if {[llength $loads] == 1} {
        set first [[lindex $loads 0] getInst]
        if {[string match BUF* [[$first getMaster] getName]]} {
            set start_net [[$first findITerm Y] getNet]
        }
    }
    set driver [$start_net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 9183 "strip_clock_attach: clk has no buffer behind its port"
    }
    lassign [[$driver getInst] getLocation] x0 y0
    foreach box $::strip_clock_partitions {
        lassign $box bx0 bx1 by0 by1
        if {$x0 > $bx0 && $x0 < $bx1 && $y0 > $by0 && $y0 < $by1} {
            utl::error FLW 9180 "strip_clock_attach: the clock root lies inside a partition"
        }
    }

    # First pass: one buffer every spacing um at least
    set counts [dict create]
    foreach root [$block getInsts] {
        set name [$root getName]
        if {[string match *_chain_* $name] || [string match *_delay_* $name]} continue
        if {![string match clkfeed_*_spine $name] && ![string match clkfeed_u_tower_* $name]} continue
        lassign [$root getLocation] x1 y1
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        dict set counts $name [expr {max(2, int(ceil($length / $spacing)))}]
        strip_clock_chain $name $root $start_net $x0 $y0 [dict get $counts $name]
    }

    strip_clock_update $parasitics
    lassign [strip_clock_groups] roots others
    set target [expr {[strip_clock_mean $others max] - $offset}]
    set start [clock_report_arrival [get_pins [[$driver getInst] getName]/Y] max]
    utl::info FLW 9181 [format "strip_clock_attach: start %s at %.1f %.1f um (%.1f ps), %d roots, target %.1f ps (slow)" \
        [$start_net getName] [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] $start [dict size $roots] $target]

    # Segments of one feed: the near ones padded to the latest
    set pin_of [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        dict set pin_of [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
    }
    set padded 0
    foreach feed [$block getInsts] {
        if {![string match clkfeed_*_strip [$feed getName]]} continue
        set means [dict create]
        foreach iterm [[[$feed findITerm Y] getNet] getITerms] {
            set segment [$iterm getInst]
            if {![string match clkfeed_*_segment_* [$segment getName]]} continue
            set pins {}
            foreach sink [strip_clock_sinks $segment] {
                if {[dict exists $pin_of $sink]} {
                    lappend pins [dict get $pin_of $sink]
                }
            }
            dict set means [$segment getName] [list $segment [strip_clock_mean $pins max]]
        }
        set latest [tcl::mathfunc::max {*}[lmap {name entry} $means {lindex $entry 1}]]
        dict for {name entry} $means {
            lassign $entry segment mean
            set count [expr {int(round(($latest - $mean) / $step_guess))}]
            if {$count > 0} {
                strip_clock_pad $segment $count
                incr padded $count
            }
            utl::info FLW 9184 [format "strip_clock_attach: %-24s %.1f ps (slow), %.1f below the latest of its feed, %d delay buffers" \
                $name $mean [expr {$latest - $mean}] $count]
        }
    }
    if {$padded} {
        strip_clock_update $parasitics
    }

    # Chain lengths corrected from the measured arrivals, with the delay
    # of a buffer taken from the last change
    set history [dict create]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set done 1
        dict for {name entry} $roots {
            lassign $entry root pins
            set count [dict get $counts $name]
            set mean [strip_clock_mean $pins max]
            set step $step_guess
            if {[dict exists $history $name]} {
                lassign [dict get $history $name] last_count last_mean
                if {$count != $last_count && ($mean - $last_mean) / ($count - $last_count) > 5.0} {
                    set step [expr {($mean - $last_mean) / ($count - $last_count)}]
                }
            }
            dict set history $name [list $count $mean]
            set change [expr {int(round(($target - $mean) / $step))}]
            utl::info FLW 9182 [format "strip_clock_attach: pass %d %-26s %2d buffers, registers %.1f ps (slow) %.1f ps (fast), %.1f ps a buffer" \
                $pass $name $count $mean [strip_clock_mean $pins min] $step]
            if {$change != 0 && $pass < $passes} {
                set count [expr {max(1, $count + $change)}]
                dict set counts $name $count
                strip_clock_chain $name $root $start_net $x0 $y0 $count
                set done 0
            }
        }
        if {$done} break
        strip_clock_update $parasitics
    }
}
