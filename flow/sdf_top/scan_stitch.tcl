# ======================================================================
# scan_stitch.tcl  Top scan chains by location after global placement
# ======================================================================
#
# Chains 0 to 5 run through the four chains of partition k, which the RTL
# already joins, so only the last partition chain goes to scan_out[k].
# Chain 6 holds the top's clk scan flops and chain 7 its hclk scan flops.
# Synchronizer stages were never swapped, so no chain touches them.
# Chain 6 visits the clock branches that clock_feed.tcl builds one after
# the other, so that a shift path crosses between two branches only
# where the chain moves on to the next one.

namespace eval top_scan_stitch {

variable block [ord::get_db_block]
variable dbu   [$block getDbUnitsPerMicron]

proc port_net {name} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 9131 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The port leaves its constant driver for the chain's last net.
proc drive_port {name net} {
    variable block
    set bterm   [$block findBTerm $name]
    set old_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old_net eq "NULL" || [llength [$old_net getBTerms]] > 0} return
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
}

# Instance driving a net, or ""
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock port behind a flop's clock pin, through clock gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Clock gate behind a flop's clock pin, through buffers, or ""
proc clock_gate {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Flops in bands of band_height, each band run in the opposite direction
# to the one before
proc snake {flops band_height} {
    set ordered {}
    foreach flop $flops {
        lassign $flop x y inst
        set band [expr {$y / $band_height}]
        lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap entry $ordered {lindex $entry 2}]
}

proc stitch {chain instances} {
    variable block
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $instances {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous

        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $output
        }
        set previous $output
    }
    drive_port "scan_out\[$chain\]" $previous
}

# ----------------------------------------------------------------------
# Chains 0 to 5 through the partitions
# ----------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sdf_part"} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {\[(\d+)\]} $name -> chain]} {
        utl::error FLW 9132 "partition $name has no index"
    }
    set last [$inst findITerm "scan_out\[3\]"]
    set net  [$last getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "part${chain}_scan_out"]
        $last connect $net
    }
    drive_port "scan_out\[$chain\]" $net
    utl::info FLW 9133 "scan chain $chain runs through the four chains of $name"
}

# ----------------------------------------------------------------------
# Scan flops by clock and location
# ----------------------------------------------------------------------
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        utl::error FLW 9134 "scan flop [$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $x $y $inst]
}

# ----------------------------------------------------------------------
# Chain 6 by clock branch
# ----------------------------------------------------------------------
# Branches: each sorter's two gated groups and its ungated register, each
# tower stage, the north and south strip, and the spine's other registers
# by partition column. The chain takes the spine's branches from east to
# west, then the north strip west to east and the south strip east to
# west, back to the scan pins. Within a branch it runs band by band.
set band_height [expr {round(5.4 * $dbu)}]
if {[llength [dict get $domains clk]] == 0} {
    utl::error FLW 9135 "no clk scan flops for chain 6"
}

set rows {north {} south {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sdf_part"} continue
    set box [$inst getBBox]
    dict lappend rows [expr {[$box yMin] > [[$block getDieArea] yMax] / 2 ? "north" : "south"}] \
        [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set north [lsort -integer -index 0 [dict get $rows north]]
set north_edge [lindex $north 0 3]
set south_edge [lindex [dict get $rows south] 0 2]
set cuts {}
foreach west [lrange $north 0 1] east [lrange $north 1 2] {
    lappend cuts [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}

set branches [dict create]
foreach flop [dict get $domains clk] {
    lassign $flop x y inst
    set name [string map {\\ {}} [$inst getName]]
    set gate [clock_gate [[$inst findITerm CLK] getNet]]
    if {$gate ne ""} {
        set branch "gate $gate"
    } elseif {[regexp {^(u_sorter\[\d+\])/} $name -> sorter]} {
        set branch "ungated $sorter"
    } elseif {[regexp {^(u_tower_west|u_tower_east)\.} $name -> stage]} {
        set branch "stage $stage"
    } elseif {$y > $north_edge} {
        set branch "strip north"
    } elseif {$y < $south_edge} {
        set branch "strip south"
    } else {
        set branch "spine [expr {$x < [lindex $cuts 0] ? 0 : ($x < [lindex $cuts 1] ? 1 : 2)}]"
    }
    dict lappend branches $branch $flop
}

set spine {}
dict for {branch flops} $branches {
    if {[lindex $branch 0] eq "strip"} continue
    set x_sum 0
    foreach flop $flops {
        incr x_sum [lindex $flop 0]
    }
    lappend spine [list [expr {$x_sum / [llength $flops]}] $branch]
}
set ordered {}
foreach entry [lsort -integer -decreasing -index 0 $spine] {
    set branch [lindex $entry 1]
    lappend ordered {*}[snake [dict get $branches $branch] $band_height]
}
foreach {branch direction} {north -increasing south -decreasing} {
    if {[dict exists $branches "strip $branch"]} {
        set flops [lsort -integer $direction -index 0 [dict get $branches "strip $branch"]]
        lappend ordered {*}[lmap flop $flops {lindex $flop 2}]
    }
}
stitch 6 $ordered
utl::info FLW 9136 "scan chain 6 holds [llength $ordered] clk flops"
utl::info FLW 9221 "scan chain 6 runs through [dict size $branches] clock branches"

# ----------------------------------------------------------------------
# Chain 7
# ----------------------------------------------------------------------
# The west half of the hclk flops climbs north band by band and the east
# half comes back south, so that both ends lie near the scan pins on the
# south edge. Within a band the chain runs toward the next band's start.
# lsort is stable, so each later sort keeps the earlier order among equal
# keys.
set flops [lsort -integer -index 0 [dict get $domains hclk]]
if {[llength $flops] == 0} {
    utl::error FLW 9135 "no hclk scan flops for chain 7"
}
set half [lindex $flops [expr {[llength $flops] / 2}] 0]
set ordered {}
foreach flop $flops {
    lassign $flop x y inst
    set band [expr {$y / $band_height}]
    set leg  [expr {$x < $half ? 0 : 1}]
    set step [expr {$leg ? -$band : $band}]
    set key  [expr {($band + $leg) % 2 ? -$x : $x}]
    lappend ordered [list $leg $step $key $inst]
}
set ordered [lsort -integer -index 2 $ordered]
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
stitch 7 [lmap entry $ordered {lindex $entry 3}]
utl::info FLW 9136 "scan chain 7 holds [llength $ordered] hclk flops"

}
