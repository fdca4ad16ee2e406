# ======================================================================
# partition_views.tcl  Abstract and timing model of one corner
# ======================================================================
#
# Run through the flow's run target with one corner in CORNERS, so that
# each Liberty view sees one corner only. With several corners loaded,
# the fast view gets the slow clock-to-output. The level is the flow
# configuration's DESIGN_NAME: the partition for the top's views, and
# either level for the hand-off.

set view_corner $::env(CORNERS)
set views       $::env(VIEWS_DIR)
set database    $::env(VIEWS_DB)
set design      $::env(DESIGN_NAME)

if {[llength $view_corner] != 1} {
    error "partition_views: one corner per session, got '$view_corner'"
}
file mkdir $views

# ----------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# write_timing_model adds the input driver into every arc, so the
# constraints are read without set_driving_cell, and the top drives the
# pins with its own cells. The derates are left out as well, because the
# top derates the model's arcs once more. Every partition port is
# registered, so the register file's own derate never reaches an arc.
set source [open $::env(VIEWS_SDC)]
set lines  [split [read $source] "\n"]
close $source

set model_sdc $::env(OBJECTS_DIR)/${design}_model_$view_corner.sdc
set sink [open $model_sdc w]
set drivers 0
set derates 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr drivers
        continue
    }
    if {[regexp {^\s*set_timing_derate\M} $line]} {
        incr derates
        continue
    }
    puts $sink $line
}
close $sink
if {$drivers != 1 || $derates == 0} {
    error "partition_views: expected one set_driving_cell and some set_timing_derate in $::env(VIEWS_SDC), found $drivers and $derates"
}

# The constraints are read with the clock still ideal, so the port budgets
# carry no -reference_pin. With the tree declared built first, every
# clock-to-output arc of the partition's slow view came out about 14 ps
# longer, although the model leaves the port delays out.
read_sdc $model_sdc

# ----------------------------------------------------------------------
# Parasitics and clocks
# ----------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# A database with its clock tree is timed with propagated clocks, so that
# the model carries the tree's insertion delay on clk for the top's tree
# builder. A placed one has no tree, and its clock stays ideal. Extracted
# parasitics are read where the routed database has them.
if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
} else {
    estimate_parasitics -placement
}
if {$::env(VIEWS_TREE)} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency -source 0 [all_clocks]
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
write_timing_model -library_name ${design}_$view_corner $views/${design}_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
puts "partition_views: $view_corner view of $database written to $views"
