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
    set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    if {$buffer_master eq "NULL"} {
        utl::error FLW 9206 "sram_clocks: no master $::env(SRAM_CLOCK_BUFFER)"
    }

    # Pins by macro
    set macros [dict create]
    foreach entry $::sram_clock_pins {
        lassign $entry inst_name pin_name net_name
        dict lappend macros $inst_name [list $pin_name $net_name]
    }

    set leaves [dict create]
    set index 0
    dict for {inst_name pins} $macros {
        set net_name [lindex $pins 0 1]
        if {![dict exists $leaves $net_name]} {
            set root [$block findNet $net_name]
            if {$root eq "NULL"} {
                utl::error FLW 9203 "sram_clocks: clock net $net_name is gone after the tree"
            }
            dict set leaves $net_name [sram_clocks_leaves $root]
            if {[llength [dict get $leaves $net_name]] == 0} {
                utl::error FLW 9204 "sram_clocks: no ungated leaf net below $net_name"
            }
        }

        set inst [$block findInst $inst_name]
        lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] found x y

        # Nearest leaf net of the register tree
        set best ""
        set best_distance 0
        foreach leaf [dict get $leaves $net_name] {
            lassign $leaf net lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }

        # The macro's two clock pins load a leaf buffer far more than its
        # registers do, so each macro gets a leaf buffer of its own, driven
        # from the net that drives the nearest leaf buffer. Its arrival is
        # then that of a register leaf.
        set parent $best
        foreach iterm [$best getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
                        set parent [$input getNet]
                    }
                }
            }
        }

        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
        set leaf   [odb::dbNet_create $block "clknet_sram_$index"]
        $leaf setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $parent
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $leaf
            }
        }
        set box [$inst getBBox]
        set offset [expr {2 * $dbu}]
        if {$x - [$box xMin] < [$box xMax] - $x} {
            set bx [expr {[$box xMin] - $offset - [$buffer_master getWidth]}]
        } else {
            set bx [expr {[$box xMax] + $offset}]
        }
        $buffer setLocation $bx $y
        $buffer setPlacementStatus PLACED

        foreach pin $pins {
            [$inst findITerm [lindex $pin 0]] connect $leaf
        }
        utl::info FLW 9205 [format "sram_clocks: %s on clkbuf_sram_%d from %s, %.1f um from the nearest leaf's registers" \
            $inst_name $index [$parent getName] [expr {double($best_distance) / $dbu}]]
        incr index
    }
    global_connect
}
