# ======================================================================
# scan_stitch.tcl  Scan chains by location after global placement
# ======================================================================
# One chain for each scan_in port, all on clk. The flops are cut into
# vertical strips of equal count from west to east, one strip a chain,
# and each chain runs a serpentine in bands of 5.4 um.

namespace eval scan_stitch {

variable block [ord::get_db_block]
variable dbu   [$block getDbUnitsPerMicron]
variable buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set band_height [expr {round(5.4 * $dbu)}]

# The flow buffered every port before the chains existed, when the scan
# inputs drove nothing and the scan outputs were constant, so each scan
# port gets its buffer here, placed at its pin for the legalizer.
proc port_buffer {port input output} {
    variable block
    variable buffer_master
    set name   "[string map {[ _ ] {}} [$port getName]]_buffer"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set pin [$port getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [$core yMin]
    $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0 || [llength $flops] < $chains} {
    error "scan_stitch: $chains scan inputs for [llength $flops] scan flops"
}

# Chain lengths differ by one at most, the longer chains first
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * ($count / $chains) + min($chain, $count % $chains)}]
    set strip [lrange $flops $first [expr {$first + $count / $chains + ($chain < $count % $chains) - 1}]]

    # The west half of the strip climbs north band by band and the east
    # half comes back south, so that both ends of the chain lie near the
    # scan pins on the south edge. Within a band the chain runs toward the
    # next band's start. lsort is a merge sort, so each later sort keeps
    # the order of the earlier ones among equal keys.
    set half [lindex $strip [expr {[llength $strip] / 2}] 0]
    set ordered {}
    foreach flop $strip {
        lassign $flop x y inst
        set band [expr {$y / $band_height}]
        set leg  [expr {$x < $half ? 0 : 1}]
        set step [expr {$leg ? -$band : $band}]
        set key  [expr {$band % 2 ? -$x : $x}]
        lappend ordered [list $leg $step $key $inst]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    set scan_input_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_input_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_input_port connect $previous
    }
    set head [odb::dbNet_create $block "scan_chain_${chain}_head"]
    port_buffer $scan_input_port $previous $head
    set previous $head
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

    # The port leaves its constant driver for the chain's last flop.
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_output getNet]
    set tail [odb::dbNet_create $block "scan_chain_${chain}_tail"]
    $scan_output disconnect
    $scan_output connect $tail
    port_buffer $scan_output $previous $tail
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }

    puts "scan_stitch: chain $chain holds [llength $ordered] flops"
}

}
