# ======================================================================
# scan_gate_off.tcl  Deliberate test bug: one clock gate off in shift
# ======================================================================
# Ties the enable and test pins of the partition's first clock gate low,
# so the flops behind it never shift. Every chain still traces from port
# to port, so only the scan shift simulation can fail, on the chains
# that pass through those flops.
# The faulty netlist, written from the placed database, replaces the
# partition's final netlist, which the scan check reads. FAULT_DB and
# FAULT_NETLIST can name another database and netlist.

set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/sdf_part/results/asap7/sdf_part/base/3_place.odb"}]
set netlist  [expr {[info exists ::env(FAULT_NETLIST)] ? $::env(FAULT_NETLIST) : "build/sdf_part/results/asap7/sdf_part/base/6_final.v"}]
read_db $database
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
    }
}
set gate [$block findInst [lindex [lsort $gates] 0]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_gate_off_tie]
set low [odb::dbNet_create $block scan_gate_off_low]
[$tie findITerm L] connect $low
foreach pin {ENA SE} {
    set iterm [$gate findITerm $pin]
    $iterm disconnect
    $iterm connect $low
}

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "scan_gate_off: [$gate getName] held off, netlist in $netlist"
