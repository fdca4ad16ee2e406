# ======================================================================
# scan_stitch.tcl  Top scan chains by location after global placement
# ======================================================================
#
# Chains 0 to 5 run through the four chains of partition k, which the RTL
# already joins, so only the last partition chain goes to scan_out[k].
# Chain 6 holds the top's clk scan flops and chain 7 its hclk scan flops.
# Synchronizer stages were never swapped, so no chain touches them.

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

# Clock port behind a flop's clock pin, through clock gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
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
# Chains 6 and 7
# ----------------------------------------------------------------------
# The west half of each domain's flops climbs north band by band and the
# east half comes back south, so that both ends lie near the scan pins on
# the south edge. Within a band the chain runs toward the next band's
# start. lsort is stable, so each later sort keeps the earlier order
# among equal keys.
set band_height [expr {round(5.4 * $dbu)}]

foreach {chain domain} {6 clk 7 hclk} {
    set flops [lsort -integer -index 0 [dict get $domains $domain]]
    if {[llength $flops] == 0} {
        utl::error FLW 9135 "no $domain scan flops for chain $chain"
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

    set previous [port_net "scan_in\[$chain\]"]
    foreach entry $ordered {
        set inst [lindex $entry 3]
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
    utl::info FLW 9136 "scan chain $chain holds [llength $ordered] $domain flops"
}

}
