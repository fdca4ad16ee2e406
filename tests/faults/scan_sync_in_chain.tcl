# ======================================================================
# scan_sync_in_chain.tcl  Deliberate test bug: synchronizer in a chain
# ======================================================================
# Makes the first stage of the top's u_ready_sync a scan flop and puts
# it at the head of chain 7, as a scan swap that missed the synchronizer
# would. The chain still shifts, so the scan check must fail on the
# synchronizer stage by name. The faulty netlist, written from the final
# database, replaces the top's final netlist, which the scan check reads.
# FAULT_DB and FAULT_NETLIST can name another database and netlist.

set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/sdf_top/results/asap7/sdf_top/base/6_final.odb"}]
set netlist  [expr {[info exists ::env(FAULT_NETLIST)] ? $::env(FAULT_NETLIST) : "build/sdf_top/results/asap7/sdf_top/base/6_final.v"}]
read_db $database
set block [ord::get_db_block]

set stage ""
foreach inst [$block getInsts] {
    if {[regexp {^u_ready_sync\.stage1} [string map {\\ {}} [$inst getName]]]} {
        set stage $inst
    }
}
if {$stage eq ""} {
    error "scan_sync_in_chain: no u_ready_sync first stage"
}

# Scan twin in the same place and on the same nets
set name   [$stage getName]
set clock  [[$stage findITerm CLK] getNet]
set data   [[$stage findITerm D] getNet]
set output [[$stage findITerm QN] getNet]
odb::dbInst_destroy $stage
set stage [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
[$stage findITerm CLK] connect $clock
[$stage findITerm D]   connect $data
[$stage findITerm QN]  connect $output
[$stage findITerm SE]  connect [[$block findBTerm scan_en] getNet]

source [file join [file dirname [info script]] scan_chain_walk.tcl]

# Head of chain 7
set first [first_scan_input [[$block findBTerm "scan_in\[7\]"] getNet]]
set head  [$first getNet]
$first disconnect
$first connect $output
[$stage findITerm SI] connect $head

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "scan_sync_in_chain: $name at the head of chain 7, netlist in $netlist"
