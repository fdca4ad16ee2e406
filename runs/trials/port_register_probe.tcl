# ======================================================================
# port_register_probe.tcl  Clock arrivals of the top's port registers
# ======================================================================
# A probe of run top_route_5, not part of the flow. Run as an ORFS
# RUN_SCRIPT in the top's work folder with PROBE_DB, PROBE_SDC,
# PROBE_PAR (global or placement) and PROBE_OUT. Writes one line a
# register and corner: side, clock pin, clock, arrival (ps), location,
# in or out, leaf driver, its arrival, its location, its fanout and net.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_DB) $::env(PROBE_SDC)
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {$::env(PROBE_PAR) eq "global"} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
source $::env(TOP_HOOKS)/clock_report.tcl
set ins {}
foreach p [all_inputs] { set n [get_full_name $p]; if {![regexp {^(clk|hclk|rst|hresetn|scan|test)} $n]} { lappend ins $p } }
set outs {}
foreach p [all_outputs] { set n [get_full_name $p]; if {![regexp {^(scan)} $n]} { lappend outs $p } }
set regs [dict create]
foreach pe [find_timing_paths -from $ins -path_delay max -group_path_count 20000 -endpoint_path_count 1 -unconstrained] {
  set pin [get_property $pe endpoint]
  if {[get_property $pin is_port]} continue
  set c [get_cells -of_objects $pin]; if {[get_property $c ref_name] eq "sdf_part"} continue
  dict set regs [get_full_name $c] in
}
foreach pe [find_timing_paths -to $outs -path_delay max -group_path_count 20000 -endpoint_path_count 1000 -unconstrained] {
  set pin [get_property $pe startpoint]
  if {[get_property $pin is_port]} continue
  set c [get_cells -of_objects $pin]; if {[get_property $c ref_name] eq "sdf_part"} continue
  dict set regs [get_full_name $c] out
}
set out [open $::env(PROBE_OUT) w]
foreach {side} {max min} {
  set vals {}
  foreach c [dict keys $regs] {
    set pin [get_pins $c/CLK]
    if {[llength $pin]==0} continue
    set clk [get_clocks clk]
    set a [clock_report_arrival $pin $side]
    if {$a eq ""} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    set drv "-"; set da "-"; set dx 0; set dy 0; set fo 0
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set d $it } else { incr fo } }
    if {[info exists d]} { set drv [[$d getInst] getName]; lassign [[$d getInst] getLocation] dx dy
       set da [clock_report_arrival [get_pins "[[$d getInst] getName]/[[$d getMTerm] getName]"] $side]; unset d }
    puts $out "$side [get_full_name $pin] [get_full_name $clk] $a $x $y [dict get $regs $c] $drv $da $dx $dy $fo [$net getName]"
  }
}
close $out
