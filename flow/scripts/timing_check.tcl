# ======================================================================
# timing_check.tcl  Unconstrained or unclocked logic stops the flow
# ======================================================================

if {![check_setup -verbose]} {
    error "timing_check: check_setup found unconstrained endpoints, unclocked registers, loops or ports without delay"
}
puts "timing_check: check_setup clean"
