# ======================================================================
# sdf_top.sdc  Timing constraints of sdf_top, modes func and shift
# ======================================================================
#
# Units are ps and fF. Sign-off reads this file once per mode with
# SIGNOFF_MODE set to func or shift. The flow reads it without a mode and
# gets the func clocks with scan_en left free, so that the shift paths are
# repaired for hold as well.

source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdf_mode $::env(SIGNOFF_MODE)
} else {
    set sdf_mode flow
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
if {$sdf_mode eq "shift"} {
    set clk_period  10000
    set hclk_period 10000
} else {
    set clk_period   1000
    set hclk_period  2500
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold   8 [get_clocks {clk hclk}]

# On-chip variation of 5%, early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Partition pins
# A partition's view folds its own clock tree and input paths into one
# check arc at each pin, which the derates above do not reach. Flat timing
# of run top_route_11 read hold from stream station 0 into partition 0
# 13 ps worse than the views did (-6.9 against +6.1 ps at FF), about 5% of
# the partition's clock insertion (162 ps at FF) and input path. The hold
# checks at the partitions' pins carry 15 ps on top of the clock's own
# uncertainty, which a pin's uncertainty replaces for setup and hold
# alike. Setup there takes hclk's 75 ps, since the sign-off command holds
# a pin's uncertainty to the bars of both clocks; the partitions' inputs
# keep more than 200 ps of setup slack flat. Flat timing has no partition
# cell and applies the derates inside it instead.
if {[llength [get_lib_cells -quiet */sdf_part]]} {
    set partition_clock_pins [get_pins u_part*/clk]
    set_clock_uncertainty -setup 75 $partition_clock_pins
    set_clock_uncertainty -hold  23 $partition_clock_pins
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Scan enable and test mode are static in both sign-off modes.
if {$sdf_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]     ;# functional mode: no shift
    set_case_analysis 0 [get_ports test_mode]   ;# functional mode: synchronizers in use
} elseif {$sdf_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]     ;# shift mode: scan muxes select scan_in
    set_case_analysis 1 [get_ports test_mode]   ;# shift mode: resets bypass the synchronizers
} else {
    # The flow holds test_mode low: left free, it times the reset bypass
    # muxes as functional paths, which neither sign-off mode has.
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set clk_ref  [at_mean_arrival clk]
set hclk_ref [at_mean_arrival hclk]

# ----------------------------------------------------------------------
# clk: cell streams
# ----------------------------------------------------------------------
set stream_ports [get_ports {cs*_valid* cs*_start cs*_end cs*_word0* cs*_word1*}]
set_input_delay {*}$clk_ref -max 400 $stream_ports
set_input_delay {*}$clk_ref -min   0 $stream_ports

# ----------------------------------------------------------------------
# clk: tower bus
# ----------------------------------------------------------------------
set_input_delay  {*}$clk_ref -max 500 [get_ports tower_in*]
set_input_delay  {*}$clk_ref -min   0 [get_ports tower_in*]
set_output_delay {*}$clk_ref -max 500 [get_ports tower_out*]
set_output_delay {*}$clk_ref -min   0 [get_ports tower_out*]

# ----------------------------------------------------------------------
# clk: candidates
# ----------------------------------------------------------------------
set_output_delay {*}$clk_ref -max 450 [get_ports cand_*]
set_output_delay {*}$clk_ref -min   0 [get_ports cand_*]

# ----------------------------------------------------------------------
# clk and hclk: scan
# ----------------------------------------------------------------------
# Chains 0 to 6 shift on clk and chain 7 on hclk. Scan data take 30% of
# the period on each side of the block.
set clk_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_ref  -max [expr {0.3 * $clk_period}]  $clk_scan_in
set_input_delay  {*}$clk_ref  -min 0                           $clk_scan_in
set_output_delay {*}$clk_ref  -max [expr {0.3 * $clk_period}]  $clk_scan_out
set_output_delay {*}$clk_ref  -min 0                           $clk_scan_out
set_input_delay  {*}$hclk_ref -max [expr {0.3 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$hclk_ref -min 0                           [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_ref -max [expr {0.3 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_ref -min 0                           [get_ports {scan_out[7]}]

# Scan enable and test mode change only between patterns, so they are
# timed from the clk edge with no delay of their own.
set_input_delay {*}$clk_ref -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_ref -min 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------
# hclk: AHB-Lite
# ----------------------------------------------------------------------
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay  {*}$hclk_ref -max 1100 $ahb_inputs
set_input_delay  {*}$hclk_ref -min    0 $ahb_inputs
set_output_delay {*}$hclk_ref -max 1100 $ahb_outputs
set_output_delay {*}$hclk_ref -min    0 $ahb_outputs

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------
# rst_n and hresetn are asynchronous. They reach the synchronizers'
# clear pins and, in test mode, the reset nets directly. Each path is held
# to one period of the clock it resets, and has no hold check.
set_max_delay $clk_period  -from [get_ports rst_n]             ;# asynchronous reset, bound of one clk period
set_max_delay $hclk_period -from [get_ports hresetn]           ;# asynchronous reset, bound of one hclk period
set_false_path -hold -from [get_ports {rst_n hresetn}]         ;# asynchronous resets have no hold relation

# ----------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------
# Every path between the two clocks is a handshake toggle into its
# synchronizer, held data behind a synchronized toggle, or a status level
# into its synchronizer. The held data are stable for at least two cycles
# of the receiving clock before they are captured, so each path is held to
# one period of the receiving clock, without clock latency, and has no
# hold check.
set_max_delay $clk_period  -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]   ;# crossing into clk
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]  ;# crossing into hclk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]   ;# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]  ;# asynchronous clocks, no hold relation
