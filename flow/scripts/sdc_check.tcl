# ======================================================================
# sdc_check.tcl  Constraints of one mode against the synthesized netlist
# ======================================================================
# Run through the flow's own environment (make run), one session a mode,
# with SIGNOFF_MODE naming the mode. Every warning while the SDC is read
# (an object that matches nothing among them) and every check_setup
# finding fails the check. The pass mark is written only at the end.

set mode   $::env(SIGNOFF_MODE)
set marker $::env(REPORTS_DIR)/sdc_check_$mode.ok
file delete $marker

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

# ----------------------------------------------------------------------
# Constraints, with warnings counted
# ----------------------------------------------------------------------
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_reported $id $message
}

read_sdc $::env(PART_SDC)

rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn

if {[llength $::sdc_warnings]} {
    foreach warning $::sdc_warnings {
        puts "sdc_check: $mode: $warning"
    }
    error "sdc_check: $mode: [llength $::sdc_warnings] warnings while reading the constraints"
}

# ----------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
if {![check_setup -verbose]} {
    error "sdc_check: $mode: check_setup is not clean"
}

set clocks [llength [all_clocks]]
if {$clocks != 1} {
    error "sdc_check: $mode: $clocks clocks defined, the partition has one"
}

set marker_file [open $marker w]
puts $marker_file "$mode [get_property [get_clocks clk] period]"
close $marker_file
puts "sdc_check: $mode: constraints read cleanly, check_setup clean"
