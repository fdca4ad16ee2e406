# ======================================================================
# sdf_part.sdc  Partition constraints, functional and scan shift
# ======================================================================
# Units are the kit's: ps and fF. Sign-off names the mode in SIGNOFF_MODE
# (func or shift). The implementation flow sets none and runs with the
# functional period and scan_en left free, so that shift paths are timed
# and repaired too.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdf_mode $::env(SIGNOFF_MODE)
} else {
    set sdf_mode implementation
}
if {$sdf_mode ni {func shift implementation}} {
    error "sdf_part.sdc: unknown mode $sdf_mode"
}

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------
set clk_period [expr {$sdf_mode eq "shift" ? 10000.0 : 1000.0}]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so it gets 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------
# scan_en selects the scan input of every flop and holds the clock gates
# open. Each sign-off mode fixes it, and the flow leaves it free.
if {$sdf_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdf_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
# Every port is registered beside its pin, and the top owns the wire to
# its station. An input reaches the pin by 40% of the period, so the input
# delay is 0.4 T. An output must be at the pin by 40% of the period and the
# top gets the rest, so the output delay is 0.6 T. Both count from the
# mean clock arrival at the partition's registers, so the same budget
# holds in each of the six placements whatever the tree's insertion delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max [expr {0.4 * $clk_period}] $data_inputs
set_input_delay  {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {0.6 * $clk_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
