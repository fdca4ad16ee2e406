# ======================================================================
# part_reports.tcl  Timing and area reports of a partition stage
# ======================================================================

proc part_reports {stage {parasitics placement}} {
    set file $::env(REPORTS_DIR)/$stage.timing.rpt

    if {$parasitics ne "loaded"} {
        estimate_parasitics -$parasitics
    }

    report_units
    report_design_area
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
        -format full_clock_expanded > $file
    report_checks -path_delay min -group_path_count 5 -fields {slew cap} >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts "part_reports: paths in $file"
}
