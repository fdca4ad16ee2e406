# ======================================================================
# scan_mixed_clock.tcl  Deliberate test bug: an hclk flop in chain 6
# ======================================================================
# Moves the first flop of the top's hclk chain 7 to the head of chain 6,
# which holds clk flops. The scan check must fail on the mixed clocks in
# the trace and again in the simulation, where only clk pulses while
# chain 6 shifts, so the hclk flop at its head passes no bit on. The
# faulty netlist, written from the final database, replaces the top's
# final netlist, which the scan check reads. FAULT_DB and FAULT_NETLIST
# can name another database and netlist.

set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/sdf_top/results/asap7/sdf_top/base/6_final.odb"}]
set netlist  [expr {[info exists ::env(FAULT_NETLIST)] ? $::env(FAULT_NETLIST) : "build/sdf_top/results/asap7/sdf_top/base/6_final.v"}]
read_db $database
set block [ord::get_db_block]

# Net that feeds the first scan input of a chain, behind any port buffer
proc chain_head {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

source [file join [file dirname [info script]] scan_chain_walk.tcl]

set hclk_head [chain_head "scan_in\[7\]"]
set clk_head  [chain_head "scan_in\[6\]"]
set moved     [[first_scan_input $hclk_head] getInst]
set output    [[$moved findITerm QN] getNet]

# Out of chain 7
set next_input [first_scan_input $output]
$next_input disconnect
$next_input connect $hclk_head

# Into the head of chain 6
set clk_first [first_scan_input $clk_head]
$clk_first disconnect
$clk_first connect $output
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect $clk_head

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "scan_mixed_clock: [$moved getName] moved from chain 7 to chain 6, netlist in $netlist"
