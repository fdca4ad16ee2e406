# ======================================================================
# scan_sync_end.tcl  Deliberate test bug: chain ends on a synchronizer
# ======================================================================
# Drives the top's scan_out[6] from the first stage of the trigger reset
# synchronizer instead of the last flop of chain 6. The scan check must
# find chain 6 broken at that asynchronously reset stage and its flops
# on no chain. The faulty netlist, written from the final database,
# replaces the top's final netlist, which the scan check reads. FAULT_DB
# and FAULT_NETLIST can name another database and netlist.

set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/sdf_top/results/asap7/sdf_top/base/6_final.odb"}]
set netlist  [expr {[info exists ::env(FAULT_NETLIST)] ? $::env(FAULT_NETLIST) : "build/sdf_top/results/asap7/sdf_top/base/6_final.v"}]
read_db $database
set block [ord::get_db_block]

set stage ""
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_reset_ctrl\.u_trigger_sync_clk\.stage\[0\]\$} $name]
        && [string match DFF* [[$inst getMaster] getName]]} {
        set stage $inst
    }
}
if {$stage eq ""} {
    error "scan_sync_end: no first stage of u_trigger_sync_clk"
}

set port [$block findBTerm "scan_out\[6\]"]
# The port's old net loses the port's name: written out under it, the
# chain's last buffer still drove scan_out[6] beside the new assign (run
# top_route_8's final netlist, where that net is named after the port),
# and the fault was not the one meant.
set old [$port getNet]
$port disconnect
if {$old ne "NULL" && [$old getName] eq [$port getName]} {
    $old rename scan_out_6_cut
}
$port connect [[$stage findITerm QN] getNet]

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "scan_sync_end: scan_out\[6\] driven by [$stage getName], netlist in $netlist"
