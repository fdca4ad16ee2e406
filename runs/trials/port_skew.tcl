# ======================================================================
# port_skew.tcl  Trial: port registers' leaves moved to nearer branches
# ======================================================================
# A trial of run top_route_5, not part of the flow: the figures that it
# gave, and why it was left out, are in that run's record. It ran as a
# post-tree hook (after clock_report 4_cts_tree in post_cts.tcl, with
# "port_skew_balance 4_cts -placement") and on the global routes
# (port_skew_grt_trial.tcl).
#
# The stream port registers in the north strip hang on leaf buffers that
# the tree builder feeds from branch buffers in the spine, about 94 um
# away across the partitions, or from branch buffers in the channels
# next to the strip. The long branches arrive up to 130 ps after the
# short ones (run top_route_5), while the sign-off command holds every
# register on a port path to within 50 ps of the mean arrival of the
# clock's registers at each corner (the 'clocks' check).
#
# port_skew_balance moves the input of each leaf buffer whose port
# registers lie outside the window to the branch net of another leaf
# buffer within reach, and keeps the move that brings the moved leaf and
# the leaves it shares a branch with nearest the mean at both corners.
# A leaf that no move improves stays where it is. Each move is timed
# with the parasitics that the caller has estimated.

# clock_report_arrival gives the late (slow corner) or early (fast
# corner) arrival of the rising clock edge at a pin.
source $::env(TOP_HOOKS)/clock_report.tcl

# Clock pins of the clk registers on paths from the data inputs and to
# the data outputs (stream, tower and candidate ports), by instance name
proc port_skew_registers {} {
    set inputs  [get_ports {cs*_valid* cs*_start cs*_end cs*_word0* cs*_word1* tower_in*}]
    set outputs [get_ports {tower_out* cand_*}]
    set names [dict create]
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -unconstrained] {
        set pin [get_property $path_end endpoint]
        if {![get_property $pin is_port]} {
            dict set names [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 100000 -unconstrained] {
        set pin [get_property $path_end startpoint]
        if {![get_property $pin is_port]} {
            dict set names [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return $names
}

# The driver instance of a net, or "" for a net without one
proc port_skew_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Mean arrival of the clk registers at both corners: {late early}
proc port_skew_means {} {
    set late {}
    set early {}
    foreach pin $::port_skew_clock_pins {
        set arrival_late  [clock_report_arrival $pin max]
        set arrival_early [clock_report_arrival $pin min]
        if {$arrival_late ne "" && $arrival_early ne ""} {
            lappend late  $arrival_late
            lappend early $arrival_early
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
                 [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}

# Parasitics and arrivals after a move
proc port_skew_update {parasitics} {
    estimate_parasitics {*}$parasitics
    sta::worst_slack_cmd max
}

# Worst distance from the means, at either corner, over the port
# registers of the given leaf buffers
proc port_skew_cost {leaves means} {
    lassign $means late_mean early_mean
    set worst 0.0
    foreach leaf $leaves {
        if {![dict exists $::port_skew_leaf_pins $leaf]} {
            continue
        }
        foreach pin [dict get $::port_skew_leaf_pins $leaf] {
            set late  [clock_report_arrival $pin max]
            set early [clock_report_arrival $pin min]
            if {$late eq "" || $early eq ""} {
                error "port_skew: [get_full_name $pin] is not reached by clk"
            }
            set worst [expr {max($worst, abs($late - $late_mean), abs($early - $early_mean))}]
        }
    }
    return $worst
}

# The buffers (by name) between the clk port and a net, or "gated" if
# anything other than a buffer lies between them
proc port_skew_upstream {net} {
    set chain {}
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return $chain
            }
        }
        set driver [port_skew_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return gated
        }
        lappend chain [$driver getName]
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return gated
        }
    }
    return gated
}

# Leaf buffers (by name) whose input is on the net
proc port_skew_leaves_on {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $::port_skew_leaf_inst $name]} {
            lappend leaves $name
        }
    }
    return $leaves
}

proc port_skew_balance {tag parasitics {window 30} {reach 160} {tries 5} {passes 2}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    sta::worst_slack_cmd max

    # Clock pins of all clk registers (the mean) and of the port registers
    set port_names [port_skew_registers]
    set ::port_skew_clock_pins {}
    set ::port_skew_leaf_pins [dict create]
    set ::port_skew_leaf_inst [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "sdf_part"} {
            continue
        }
        lappend ::port_skew_clock_pins $pin
        set net [[sta::sta_to_db_pin $pin] getNet]
        set leaf [port_skew_driver $net]
        if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} {
            continue
        }
        dict set ::port_skew_leaf_inst [$leaf getName] $leaf
        if {[dict exists $port_names [get_full_name $cell]]} {
            dict lappend ::port_skew_leaf_pins [$leaf getName] $pin
        }
    }
    set means [port_skew_means]
    utl::info FLW 9160 [format "port_skew %s: %d port registers on %d leaves, clk mean %.1f / %.1f ps (late / early)" \
        $tag [dict size $port_names] [dict size $::port_skew_leaf_pins] {*}$means]

    # Branch nets that feed leaf buffers through buffers only from the
    # clk port, with their drivers' locations. Nets behind a clock gate
    # are never offered: a leaf moved there would be gated.
    set branches [dict create]
    dict for {name leaf} $::port_skew_leaf_inst {
        set net [[$leaf findITerm A] getNet]
        set driver [port_skew_driver $net]
        set chain [port_skew_upstream $net]
        if {$driver ne "" && $chain ne "gated"} {
            dict set branches [$net getName] [list $net {*}[$driver getLocation] $chain]
        }
    }

    set moved 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set outside 0
        set moved_pass 0
        dict for {name pins} $::port_skew_leaf_pins {
            set cost [port_skew_cost [list $name] $means]
            if {$cost <= $window} {
                continue
            }
            incr outside
            set leaf [dict get $::port_skew_leaf_inst $name]
            set input [$leaf findITerm A]
            set home [$input getNet]
            lassign [$leaf getLocation] x y
            if {[port_skew_upstream $home] eq "gated"} {
                continue
            }

            # Nearest branches within reach, other than its own
            set near {}
            dict for {branch entry} $branches {
                lassign $entry net bx by chain
                set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
                if {$net ne $home && $distance <= $reach && $name ni $chain} {
                    lappend near [list $distance $net]
                }
            }
            set near [lrange [lsort -real -index 0 $near] 0 [expr {$tries - 1}]]

            # Costs before any trial, while the parasitics are current
            set affected [port_skew_leaves_on $home]
            set best_cost [port_skew_cost $affected $means]
            set best_net $home
            set groups {}
            foreach candidate $near {
                set net [lindex $candidate 1]
                set group [concat $affected [port_skew_leaves_on $net]]
                lappend groups [list $net $group [port_skew_cost $group $means]]
            }
            # Each trial updates the parasitics once, for its move and the
            # undoing of the one before.
            foreach entry $groups {
                lassign $entry net group before
                $input disconnect
                $input connect $net
                port_skew_update $parasitics
                set after [port_skew_cost $group $means]
                $input disconnect
                $input connect $home
                # The move must bring the worst of both groups nearer the mean
                if {$after < $before && $after < $best_cost} {
                    set best_cost $after
                    set best_net $net
                }
            }
            if {$best_net ne $home} {
                $input disconnect
                $input connect $best_net
                incr moved_pass
            }
            port_skew_update $parasitics
            if {$best_net ne $home} {
                utl::info FLW 9161 [format "port_skew %s: %s from %s to %s, worst %.1f to %.1f ps from the mean" \
                    $tag $name [$home getName] [$best_net getName] $cost [port_skew_cost [list $name] $means]]
            }
        }
        set moved [expr {$moved + $moved_pass}]
        utl::info FLW 9163 "port_skew $tag: pass $pass moved $moved_pass of $outside leaves outside $window ps"
        if {$moved_pass == 0} {
            break
        }
        set means [port_skew_means]
    }
    set means [port_skew_means]
    set worst [port_skew_cost [dict keys $::port_skew_leaf_pins] $means]
    utl::info FLW 9162 [format "port_skew %s: %d moves; worst port register %.1f ps from the clk mean (%.1f / %.1f ps)" \
        $tag $moved $worst {*}$means]
    dict for {name pins} $::port_skew_leaf_pins {
        set cost [port_skew_cost [list $name] $means]
        if {$cost > $window} {
            utl::info FLW 9164 [format "port_skew %s: %s still %.1f ps from the mean" $tag $name $cost]
        }
    }
    return $moved
}
