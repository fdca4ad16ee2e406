# ======================================================================
# clock_feed.tcl  Clock branches, delay line and partition entries
# ======================================================================
# pre_cts.tcl splits clk into branches before the tree builder runs, and
# post_cts.tcl joins them with clock_feed_attach afterwards.

# ----------------------------------------------------------------------
# Placement helpers
# ----------------------------------------------------------------------

# Placed buffer on a row, its input on a net (or none); returns its
# output net
proc clock_feed_buffer {name x row input_net} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_feed_cell]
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
proc clock_feed_rows {y_low y_high near} {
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
        utl::error FLW 9171 "clock_feed: no row between $y_low and $y_high"
    }
    return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}

# Nearest row to a height, of any width
proc clock_feed_row_at {y} {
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

# Sink pins of a clock net other than the partitions', each with its
# instance's centre: iterm x y ...
proc clock_feed_register_sinks {clock_net} {
    set sinks {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sdf_part"} continue
        set box [$inst getBBox]
        lappend sinks $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return $sinks
}

# Temporary clock on a driver's output, so that the tree builder builds
# the tree behind it apart from clk
proc clock_feed_own {name} {
    set period [get_property [get_clocks clk] period]
    create_clock -name $name -period $period [get_pins $name/Y]
}

# Partitions as {name xMin xMax yMin yMax} in two rows, west first, and
# the spine between them
proc clock_feed_floorplan {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set north {}
    set south {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sdf_part"} continue
        set box [$inst getBBox]
        set entry [list [$inst getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
            lappend north $entry
        } else {
            lappend south $entry
        }
    }
    if {[llength $north] != 3 || [llength $south] != 3} {
        utl::error FLW 9173 "clock_feed: expected two rows of three partitions"
    }
    set ::clock_feed_north [lsort -integer -index 1 $north]
    set ::clock_feed_south [lsort -integer -index 1 $south]
    set ::clock_feed_spine [list [lindex $::clock_feed_south 0 4] [lindex $::clock_feed_north 0 3]]
}

# ----------------------------------------------------------------------
# Strip segments and tower stages
# ----------------------------------------------------------------------
# The stock tree hung strip leaves on branch buffers in the spine. No
# global route enters a partition, so such a branch ran along the spine
# to the nearest channel, up it and back along the strip, while the tree
# builder estimated the straight wire. Here every strip register hangs
# on a segment driver in its own strip, fed by a buffer at the top of a
# channel, which a buffer at the channel's mouth in the spine feeds. Each
# tower stage gets a driver at the middle of its flops.
proc clock_feed_strips {{cell BUFx12f_ASAP7_75t_L}} {
    set ::clock_feed_cell $cell
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set clock_net [$block findNet clk]
    if {$clock_net eq "NULL"} {
        utl::error FLW 9172 "clock_feed: no net clk"
    }
    clock_feed_floorplan
    set north $::clock_feed_north
    set south $::clock_feed_south

    set channels {}
    set cuts [list [$die xMin]]
    for {set column 0} {$column < 3} {incr column} {
        lassign [lindex $north $column] - x0 x1
        lappend cuts [expr {($x0 + $x1) / 2}]
        if {$column < 2} {
            set channel [expr {($x1 + [lindex $north [expr {$column + 1}] 1]) / 2}]
            lappend channels $channel
            lappend cuts $channel
        }
    }
    lappend cuts [$die xMax]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]

    lassign $::clock_feed_spine south_base north_base
    set north_edge [lindex $north 0 4]
    set south_edge [lindex $south 0 3]

    # Strip: register band, row band for the buffers, spine row band
    set strips [dict create \
        north [list $north_edge [$die yMax] $north_edge $south_base $north_base $north_base] \
        south [list [$die yMin] $south_edge $south_edge $south_base $north_base $south_base]]

    # Strip registers by segment
    set sinks [dict create]
    foreach {iterm x y} [clock_feed_register_sinks $clock_net] {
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

    # Each strip takes one feed a channel, from a buffer at the channel's
    # mouth in the spine. The segment drivers are roots of trees of about
    # 94 um each.
    set moved 0
    dict for {strip bands} $strips {
        lassign $bands y_low y_high strip_near spine_low spine_high spine_near
        set strip_rows [clock_feed_rows $y_low $y_high $strip_near]
        set strip_row  [lindex $strip_rows [expr {[llength $strip_rows] / 2}]]
        set spine_row  [lindex [clock_feed_rows $spine_low $spine_high $spine_near] 1]

        set feeds {}
        foreach channel $channels side {west east} {
            set spine_net [clock_feed_buffer clkfeed_${strip}_${side}_spine $channel $spine_row ""]
            lappend feeds [clock_feed_buffer clkfeed_${strip}_${side}_strip $channel $strip_row $spine_net]
        }

        for {set segment 0} {$segment < [llength $cuts] - 1} {incr segment} {
            if {![dict exists $sinks "$strip $segment"]} continue
            set x0 [lindex $cuts $segment]
            set x1 [lindex $cuts [expr {$segment + 1}]]
            set centre [expr {($x0 + $x1) / 2}]
            set feed [lindex $feeds [expr {$centre < $middle ? 0 : 1}]]
            set name clkfeed_${strip}_segment_$segment
            set net [clock_feed_buffer $name $centre $strip_row $feed]
            foreach iterm [dict get $sinks "$strip $segment"] {
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
            clock_feed_own $name
            utl::info FLW 9174 [format "clock_feed: %s segment %d, x %.1f to %.1f um, %d registers" \
                $strip $segment [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] [llength [dict get $sinks "$strip $segment"]]]
        }
    }
    utl::info FLW 9175 "clock_feed: $moved strip registers on [expr {[llength $cuts] - 1}] segments a strip"

    foreach stage {u_tower_west u_tower_east} {
        set pins [clock_feed_pins_of $clock_net "$stage."]
        if {[llength $pins] == 0} {
            utl::error FLW 9176 "clock_feed: no clock pin of $stage on clk"
        }
        clock_feed_driver clkfeed_$stage $pins
        utl::info FLW 9177 "clock_feed: [llength $pins] registers of $stage on their own driver"
        incr moved [llength $pins]
    }
    return $moved
}

# Sink pins of a net whose instance name starts with a prefix
proc clock_feed_pins_of {net prefix} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string first $prefix [string map {\\ {}} [[$iterm getInst] getName]]] == 0} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Driver at the middle of its pins, under a temporary clock
proc clock_feed_driver {name pins} {
    lassign $::clock_feed_spine south_base north_base
    set x_sum 0
    set y_sum 0
    foreach iterm $pins {
        set box [[$iterm getInst] getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x_sum / [llength $pins]}]
    set y [expr {$y_sum / [llength $pins]}]
    set row [lindex [clock_feed_rows $south_base $north_base $y] 0]
    set net [clock_feed_buffer $name $x $row ""]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    clock_feed_own $name
    return $net
}

# ----------------------------------------------------------------------
# Sorters and partitions
# ----------------------------------------------------------------------
# The tree builder treats clock gates like macros. In run top_route_10 the
# sorters' gates went on the partitions' macro tree, balanced at their
# clock pins without the gated trees behind them, and each gate hung on a
# delay chain of its own; the sorters' registers reached 682 ps against
# the register tree's 651 (slow corner). Each sorter's one ungated
# register (list_valid) hung on a leaf buffer of the register tree,
# sorter 2's 126 um away, which gave it a clock slew of 72 ps at
# sign-off. Here each sorter's two gates and list_valid share a driver
# of their own.
proc clock_feed_sorters {} {
    set clock_net [[ord::get_db_block] findNet clk]
    set sorters [dict create]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[regexp {^u_sorter\[(\d+)\]/} [string map {\\ {}} [[$iterm getInst] getName]] -> index]} {
            dict lappend sorters $index $iterm
        }
    }
    if {[dict size $sorters] != 6} {
        utl::error FLW 9210 "clock_feed: clock pins of [dict size $sorters] sorters on clk, 6 expected"
    }
    dict for {index pins} $sorters {
        clock_feed_driver clkfeed_u_sorter_$index $pins
        utl::info FLW 9211 "clock_feed: [llength $pins] clock pins of u_sorter\[$index\] on their own driver"
    }
    return [dict size $sorters]
}

# The partitions' clock pins leave the net for the tree builder. Left on
# it, they get a macro tree that the register tree is balanced against
# with a delay chain of its own, which no other branch shares.
proc clock_feed_detach_partitions {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sdf_part"} continue
        set pin [$inst findITerm clk]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
            incr count
        }
    }
    utl::info FLW 9212 "clock_feed: $count partition clock pins taken off clk for the tree builder"
    return $count
}

# The spine's remaining registers get one driver a partition column, so
# that each tree is compact. The single register tree of run top_route_10
# spread them from 311 to 367 ps at the fast corner.
proc clock_feed_spine {} {
    set block [ord::get_db_block]
    set clock_net [$block findNet clk]
    set cuts {}
    foreach west [lrange $::clock_feed_north 0 1] east [lrange $::clock_feed_north 1 2] {
        lappend cuts [expr {([lindex $west 2] + [lindex $east 1]) / 2}]
    }
    set groups [dict create]
    foreach {iterm x y} [clock_feed_register_sinks $clock_net] {
        set column [expr {$x < [lindex $cuts 0] ? 0 : ($x < [lindex $cuts 1] ? 1 : 2)}]
        dict lappend groups $column $iterm
    }
    foreach column [lsort [dict keys $groups]] {
        set pins [dict get $groups $column]
        clock_feed_driver clkfeed_spine_$column $pins
        utl::info FLW 9217 "clock_feed: [llength $pins] spine registers of column $column on their own driver"
    }
    return [dict size $groups]
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Output of a clock cell, or NULL for a sink
proc clock_feed_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
        return [$inst findITerm Y]
    }
    if {[string match ICG* $master]} {
        return [$inst findITerm GCLK]
    }
    return NULL
}

# Instances clocked behind a driver, through buffers and clock gates
proc clock_feed_sinks {inst} {
    set sinks {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            set output [clock_feed_output $sink]
            if {$output ne "NULL"} {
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

# Mean arrival of pins, late at the slow corner (max) or early at the
# fast one (min), plus an offset
proc clock_feed_mean {pins side {offset 0.0}} {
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
        error "clock_feed: no arrival"
    }
    return [expr {$sum / $count + $offset}]
}

# Earliest late arrival of pins at the slow corner
proc clock_feed_earliest {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_report_arrival $pin max]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        error "clock_feed: no arrival"
    }
    return [tcl::mathfunc::min {*}$arrivals]
}

# Register clock pins by instance name
proc clock_feed_register_pins {} {
    set pin_of [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "sdf_part"} continue
        dict set pin_of [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
    }
    return $pin_of
}

proc clock_feed_update {parasitics} {
    detailed_placement
    estimate_parasitics {*}$parasitics
    sta::worst_slack_cmd max
}

# Registers whose D input a net reaches through at most four gates, or
# more than four names once that many are found
proc clock_feed_port_registers {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets] && [llength $found] <= 4} {
        set nets [lassign $nets net depth]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found [$inst getName]
                }
                continue
            }
            if {$depth >= 4} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet] [expr {$depth + 1}]
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Delay buffers in series at a driver's input
proc clock_feed_pad {root count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_feed_cell]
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

proc clock_feed_chain_remove {name} {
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

# Chain of count buffers from a start net at (x0, y0) to a root's input,
# first upright to the root's height, then across, evenly spaced from the
# start, so that the start net sees one input pin; returns its length in
# database units
proc clock_feed_chain {name root start_net x0 y0 count} {
    clock_feed_chain_remove $name
    set input [$root findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    lassign [$root getLocation] x1 y1
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set net $start_net
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$length * $index / $count}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
            set y $y1
        }
        set net [clock_feed_buffer ${name}_chain_$index $x [clock_feed_row_at $y] $net]
    }
    $input connect $net
    return $length
}

# ----------------------------------------------------------------------
# Attach
# ----------------------------------------------------------------------
# A root buffer at the clk port drives a delay line of buffers 10 um
# apart up the nearest channel. Every branch (partition column, spine
# column, sorter, strip feed, tower stage) hangs on one tap of the line
# through a chain of one buffer every spacing um (half that for port
# branches), whose first buffer sits at the tap, so that a tap sees one
# input pin whatever hangs on it. Two branches share the line up to the
# earlier of their taps, which on-chip variation then spares. In the
# first pass every branch hangs on the root. Each pass moves every branch
# by the buffers that it is off its target, and the latest one back onto
# the root.
#
# Targets, against the mean of the on-time branches' registers:
#   partitions   flops (clock pin plus the middle of the view's
#                insertion) partition_lag later, at the fast corner
#   port         the earliest register of the branch (most of them fed
#                from input ports) port_lead earlier, at the slow corner,
#                and never earlier than that: its tap is rounded up
#   on time      the rest, on the mean of both corners' gaps
# Input hold at a port register is timed from the reference pin of the
# port budgets, which earns no reconvergence credit, so the whole
# insertion's on-chip variation (about 27 ps at the fast corner) falls on
# it. The lead buys back part of that within the port-skew limit of 50 ps
# (5% of the period) on every port register; the hold repair covers the
# rest. Wire makes up more of the port branches than of the others, so
# they lead most at the slow corner, which therefore sets the lead.
# Until release 1.0 the lead was set on the branch's mean and rounded to
# the nearest tap: a lead of 6% then put run release_1's earliest port
# register 9.2% ahead of the on-time mean at this stage (a branch's
# registers spread over about 13 ps, and one delay-line buffer is about
# 22 ps), and the routed tree put that branch (the spine's north-east
# port registers) another 17 ps ahead of the registers' mean, 51.3 ps at
# sign-off. With the lead on the earliest register, rounded up, no port
# register leads by more than 5% plus 0.15 of a buffer here, which
# leaves about 15 ps for the routed tree. The lag gives the partitions'
# record outputs hold margin that the stations' stream inputs can spare.
proc clock_feed_attach {parasitics {partition_lag 0.07} {port_lead 0.05} {spacing 150.0} {passes 6}} {
    set block [ord::get_db_block]
    if {![info exists ::clock_feed_cell]} {
        set ::clock_feed_cell BUFx12f_ASAP7_75t_L
    }
    foreach clock [all_clocks] {
        if {[string match clkfeed_* [get_name $clock]]} {
            delete_clock $clock
        }
    }
    set_propagated_clock [all_clocks]
    clock_feed_floorplan
    lassign $::clock_feed_spine south_base north_base
    set spine_middle [expr {($south_base + $north_base) / 2}]

    source $::env(TOP_HOOKS)/view_check.tcl
    lassign [partition_view_check $::env(PART_LIB_SLOW)] slow_low slow_high
    lassign [partition_view_check $::env(PART_LIB_FAST)] fast_low fast_high
    set inside [dict create max [expr {($slow_low + $slow_high) / 2}] min [expr {($fast_low + $fast_high) / 2}]]

    # Root buffer at the port, the line in the channel nearest to it
    set port [$block findBTerm clk]
    set port_net [$port getNet]
    lassign [$port getFirstPinLocation] - port_x port_y
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            utl::error FLW 9218 "clock_feed_attach: [[$iterm getInst] getName] is still on clk"
        }
    }
    set line_x 0
    foreach west [lrange $::clock_feed_north 0 1] east [lrange $::clock_feed_north 1 2] {
        set channel [expr {([lindex $west 2] + [lindex $east 1]) / 2}]
        if {$line_x == 0 || abs($channel - $port_x) < abs($line_x - $port_x)} {
            set line_x $channel
        }
    }
    set root_net [clock_feed_buffer clkfeed_root $line_x [clock_feed_row_at $port_y] $port_net]
    lassign [[$block findInst clkfeed_root] getLocation] - line_y
    set ::clock_feed_line [list $root_net $line_x $line_y]

    # Partition column drivers, each between its north and south clock
    # pin
    set branches [dict create]
    set index 0
    foreach north $::clock_feed_north south $::clock_feed_south {
        set pins {}
        set x_sum 0
        foreach entry [list $north $south] {
            set pin [[$block findInst [lindex $entry 0]] findITerm clk]
            if {[$pin getNet] ne "NULL"} {
                $pin disconnect
            }
            lappend pins $pin
            lassign [$pin getAvgXY] - x y
            incr x_sum $x
        }
        set name clkfeed_partition_$index
        set net [clock_feed_buffer $name [expr {$x_sum / 2}] [clock_feed_row_at [expr {int($spine_middle)}]] ""]
        foreach pin $pins {
            $pin connect $net
        }
        dict set branches $name partition
        incr index
    }

    # Port branches: those whose registers are mostly port registers, the
    # data inputs of a few registers each. Scan enable, test mode and the
    # resets reach thousands and are left out that way.
    set port_registers [dict create]
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
        set found [clock_feed_port_registers [$port getNet]]
        if {[llength $found] <= 4} {
            foreach name $found {
                dict set port_registers $name 1
            }
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^clkfeed_(u_sorter_\d+|spine_\d+|(north|south)_(west|east)_spine|u_tower_(west|east))$} $name]} continue
        set fed 0
        set sinks [clock_feed_sinks $inst]
        foreach sink $sinks {
            if {[dict exists $port_registers $sink]} {
                incr fed
            }
        }
        dict set branches $name [expr {$fed > 0.25 * [llength $sinks] ? "port" : "on_time"}]
        utl::info FLW 9220 "clock_feed_attach: $name, $fed of [llength $sinks] registers fed from input ports, [dict get $branches $name]"
    }
    set factors [dict create partition [expr {1.0 + $partition_lag}] port [expr {1.0 - $port_lead}] on_time 1.0]
    set fast_weights [dict create partition 1.0 port 0.0 on_time 0.5]

    # Pass 0: every branch on the root
    set taps [dict create]
    dict for {name kind} $branches {
        dict set taps $name 0
    }
    clock_feed_build $branches $taps $spacing
    clock_feed_update $parasitics
    clock_feed_pad_segments
    clock_feed_update $parasitics

    set steps [dict create max 22.0 min 13.0]
    set history [dict create]
    for {set pass 0} {$pass <= $passes} {incr pass} {
        set arrivals [clock_feed_arrivals $branches $inside]

        # Reference: the mean of the on-time branches' registers
        set reference [dict create]
        foreach side {max min} {
            set sum 0.0
            set count 0
            dict for {name kind} $branches {
                if {$kind ne "on_time"} continue
                set registers [dict get $arrivals $name count]
                set sum [expr {$sum + $registers * [dict get $arrivals $name $side]}]
                incr count $registers
            }
            dict set reference $side [expr {$sum / $count}]
        }
        utl::info FLW 9219 [format "clock_feed_attach: pass %d reference %.1f ps (slow) %.1f ps (fast)" \
            $pass [dict get $reference max] [dict get $reference min]]

        set moves [dict create]
        dict for {name kind} $branches {
            set gaps {}
            foreach side {max min} {
                set value [dict get $arrivals $name $side]
                if {$kind eq "port" && $side eq "max"} {
                    set value [dict get $arrivals $name earliest]
                }
                set step [dict get $steps $side]
                set tap [dict get $taps $name]
                if {[dict exists $history $name $side]} {
                    lassign [dict get $history $name $side] last_tap last_value
                    if {$tap != $last_tap && ($value - $last_value) / ($tap - $last_tap) > 4.0} {
                        set step [expr {($value - $last_value) / ($tap - $last_tap)}]
                    }
                }
                dict set history $name $side [list $tap $value]
                lappend gaps [expr {([dict get $reference $side] * [dict get $factors $kind] - $value) / $step}]
            }
            set weight [dict get $fast_weights $kind]
            set gap [expr {(1.0 - $weight) * [lindex $gaps 0] + $weight * [lindex $gaps 1]}]
            utl::info FLW 9214 [format "clock_feed_attach: pass %d %-24s tap %2d, %6.1f ps (slow) %6.1f ps (fast), %+5.1f buffers to target" \
                $pass $name [dict get $taps $name] [dict get $arrivals $name max] [dict get $arrivals $name min] $gap]
            if {$kind eq "port"} {
                utl::info FLW 9236 [format "clock_feed_attach: pass %d %-24s earliest register %6.1f ps (slow), target %6.1f ps" \
                    $pass $name [dict get $arrivals $name earliest] [expr {[dict get $reference max] * [dict get $factors port]}]]
                dict set moves $name [expr {int(ceil($gap - 0.15))}]
            } else {
                dict set moves $name [expr {$pass == 0 || abs($gap) > 0.6 ? int(round($gap)) : 0}]
            }
        }
        if {$pass == $passes} break

        # New taps, with the latest branch on the root
        set moved [dict map {name tap} $taps {expr {$tap + [dict get $moves $name]}}]
        set lowest [tcl::mathfunc::min {*}[dict values $moved]]
        set moved [dict map {name tap} $moved {expr {$tap - $lowest}}]
        if {$moved eq $taps} break
        set taps $moved
        clock_feed_build $branches $taps $spacing
        clock_feed_update $parasitics
    }
    utl::info FLW 9215 "clock_feed_attach: common delay line of [tcl::mathfunc::max {*}[dict values $taps]] buffers"
}

# The delay line to the deepest tap and every branch's chain from its tap
proc clock_feed_build {branches taps spacing {pitch 10.0}} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    lassign $::clock_feed_line root_net x y0

    foreach inst [$block getInsts] {
        if {[string match clkfeed_line_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[string match clkfeed_line_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
    set length [tcl::mathfunc::max {*}[dict values $taps]]
    set tap_nets [list $root_net]
    set tap_heights [list $y0]
    for {set index 0} {$index < $length} {incr index} {
        set y [expr {$y0 + int(round($pitch * $dbu * ($index + 1)))}]
        lappend tap_nets [clock_feed_buffer clkfeed_line_$index $x [clock_feed_row_at $y] [lindex $tap_nets end]]
        lappend tap_heights $y
    }

    dict for {name kind} $branches {
        set root [$block findInst $name]
        set tap [dict get $taps $name]
        set y [lindex $tap_heights $tap]
        lassign [$root getLocation] x1 y2
        set distance [expr {(abs($x1 - $x) + abs($y2 - $y)) / $dbu}]
        set stage [expr {$kind eq "port" ? $spacing / 2 : $spacing}]
        set count [expr {$distance < 20.0 ? 0 : int(ceil($distance / $stage))}]
        clock_feed_chain $name $root [lindex $tap_nets $tap] $x $y $count
    }
}

# Segments of one strip feed: the near ones padded to the latest
proc clock_feed_pad_segments {{step_guess 25.0}} {
    set block [ord::get_db_block]
    set pin_of [clock_feed_register_pins]
    foreach feed [$block getInsts] {
        if {![string match clkfeed_*_strip [$feed getName]]} continue
        set means [dict create]
        foreach iterm [[[$feed findITerm Y] getNet] getITerms] {
            set segment [$iterm getInst]
            if {![string match clkfeed_*_segment_* [$segment getName]]} continue
            set pins {}
            foreach sink [clock_feed_sinks $segment] {
                if {[dict exists $pin_of $sink]} {
                    lappend pins [dict get $pin_of $sink]
                }
            }
            dict set means [$segment getName] [list $segment [clock_feed_mean $pins max]]
        }
        set latest [tcl::mathfunc::max {*}[lmap {name entry} $means {lindex $entry 1}]]
        dict for {name entry} $means {
            lassign $entry segment mean
            set count [expr {int(round(($latest - $mean) / $step_guess))}]
            if {$count > 0} {
                clock_feed_pad $segment $count
            }
            utl::info FLW 9184 [format "clock_feed: %-24s %.1f ps (slow), %.1f below the latest of its feed, %d delay buffers" \
                $name $mean [expr {$latest - $mean}] $count]
        }
    }
}

# Mean arrivals of each branch's registers, late (max) and early (min);
# a partition column's are its flops: clock pin plus the middle of the
# view's insertion
proc clock_feed_arrivals {branches inside} {
    set block [ord::get_db_block]
    set pin_of [clock_feed_register_pins]
    set arrivals [dict create]
    dict for {name kind} $branches {
        set root [$block findInst $name]
        if {$kind eq "partition"} {
            set pins {}
            foreach iterm [[[$root findITerm Y] getNet] getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend pins [get_pins [[$iterm getInst] getName]/clk]
                }
            }
            foreach side {max min} {
                dict set arrivals $name $side [clock_feed_mean $pins $side [dict get $inside $side]]
            }
            continue
        }
        set pins {}
        foreach sink [clock_feed_sinks $root] {
            if {[dict exists $pin_of $sink]} {
                lappend pins [dict get $pin_of $sink]
            }
        }
        if {[llength $pins] == 0} {
            utl::error FLW 9216 "clock_feed_attach: no register behind $name"
        }
        foreach side {max min} {
            dict set arrivals $name $side [clock_feed_mean $pins $side]
        }
        dict set arrivals $name earliest [clock_feed_earliest $pins]
        dict set arrivals $name count [llength $pins]
    }
    return $arrivals
}
