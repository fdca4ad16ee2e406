# ======================================================================
# sram_clocks.tcl  Register file clock pins around the tree
# ======================================================================
# The tree builder puts macros on a tree of their own, clocked well ahead
# of the registers around them, which costs hold buffers at every macro
# input. Their clock pins are taken off the clock net before the tree is
# built and joined afterwards to the nearest ungated leaf net of the
# register tree.

proc sram_clocks_detach {} {
    set block [ord::get_db_block]
    set ::sram_clock_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {$name ni {rclk wclk}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                utl::error FLW 9201 "[$inst getName]/$name is not connected"
            }
            lappend ::sram_clock_pins [list [$inst getName] $name [$net getName]]
            $iterm disconnect
        }
    }
    utl::info FLW 9202 "sram_clocks: [llength $::sram_clock_pins] macro clock pins taken off the tree"
}

# Loads of a net that are further clock tree cells
proc sram_clocks_is_buffer {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Leaf nets below the root that no clock gate separates from it, each
# with the centre of its register clock pins
proc sram_clocks_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[sram_clocks_is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[string match ICG* $master] || [[$inst getMaster] isBlock]} {
                continue
            } else {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] > 0} {
            lappend leaves [list $net \
                [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
    return $leaves
}

proc sram_clocks_attach {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set roots [dict create]
    foreach entry $::sram_clock_pins {
        lassign $entry inst_name pin_name net_name
        dict set roots $net_name 1
    }
    foreach net_name [dict keys $roots] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            utl::error FLW 9203 "sram_clocks: clock net $net_name is gone after the tree"
        }
        dict set roots $net_name [sram_clocks_leaves $net]
        if {[llength [dict get $roots $net_name]] == 0} {
            utl::error FLW 9204 "sram_clocks: no ungated leaf net below $net_name"
        }
    }

    foreach entry $::sram_clock_pins {
        lassign $entry inst_name pin_name net_name
        set inst  [$block findInst $inst_name]
        set iterm [$inst findITerm $pin_name]
        set box   [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$iterm getAvgXY] found px py
        if {$found} {
            set x $px
            set y $py
        }
        set best ""
        set best_distance 0
        foreach leaf [dict get $roots $net_name] {
            lassign $leaf net lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $iterm connect $best
        utl::info FLW 9205 [format "sram_clocks: %s/%s on %s, %.1f um from its registers" \
            $inst_name $pin_name [$best getName] [expr {double($best_distance) / $dbu}]]
    }
}
