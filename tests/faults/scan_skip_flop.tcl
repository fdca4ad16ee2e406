# ======================================================================
# scan_skip_flop.tcl  Deliberate test bug: one flop left off its chain
# ======================================================================
# Joins the scan input of a flop in the middle of the partition's chain
# 1 to its predecessor's scan input, so that the predecessor drops out
# of the chain. The scan check must find a scan flop on no chain and a
# chain one flop shorter than the stitch log says.
# The faulty netlist, written from the placed database, replaces the
# partition's final netlist, which the scan check reads. FAULT_DB and
# FAULT_NETLIST can name another database and netlist.

set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/sdf_part/results/asap7/sdf_part/base/3_place.odb"}]
set netlist  [expr {[info exists ::env(FAULT_NETLIST)] ? $::env(FAULT_NETLIST) : "build/sdf_part/results/asap7/sdf_part/base/6_final.v"}]
read_db $database
set block [ord::get_db_block]

# Chain 1 from its port, through the port buffer, flop by flop
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            return [next_flop [[$inst findITerm Y] getNet]]
        }
    }
    return NULL
}

set chain {}
set flop [next_flop [[$block findBTerm "scan_in\[1\]"] getNet]]
while {$flop ne "NULL" && [llength $chain] < 100000} {
    lappend chain $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
}
set middle [expr {[llength $chain] / 2}]
set skipped   [lindex $chain $middle]
set successor [lindex $chain [expr {$middle + 1}]]

set scan_input [$successor findITerm SI]
$scan_input disconnect
$scan_input connect [[$skipped findITerm SI] getNet]

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "scan_skip_flop: [$skipped getName] skipped in chain 1 of [llength $chain] flops, netlist in $netlist"
