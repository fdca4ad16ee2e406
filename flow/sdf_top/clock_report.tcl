# ======================================================================
# clock_report.tcl  Clock arrivals and timing of a top stage
# ======================================================================

# Arrival of the rising clock edge at a pin, late (slow corner) or early
# (fast corner), in ps
proc clock_report_arrival {pin min_max} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc clock_report_stats {values} {
    set count [llength $values]
    if {$count == 0} {
        return [list 0 0 0 0]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [list $count $low $mean $high]
}

proc clock_report {stage} {
    set file $::env(REPORTS_DIR)/$stage.clock.rpt
    set out [open $file w]
    source $::env(TOP_HOOKS)/view_check.tcl
    set internal      [lindex [partition_view_check $::env(PART_LIB_SLOW)] 1]
    set internal_fast [lindex [partition_view_check $::env(PART_LIB_FAST)] 0]
    sta::worst_slack_cmd max

    # Top registers by clock
    foreach clock {clk hclk} {
        foreach {side label} {max "late, slow corner" min "early, fast corner"} {
            set arrivals {}
            foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
                if {[get_property [get_cells -of_objects $pin] ref_name] eq "sdf_part"} {
                    continue
                }
                set arrival [clock_report_arrival $pin $side]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
            lassign [clock_report_stats $arrivals] count low mean high
            set line [format "%-5s registers %5d  %-20s min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" \
                $clock $count $label $low $mean $high [expr {$high - $low}]]
            puts $out $line
            puts "clock_report: $line"
            dict set register_mean $clock $side $mean
        }
    }

    # Worst clock pin slews of the top's registers
    set slews {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "sdf_part"} continue
        lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 2] {
        set line [format "clock pin slew %6.1f ps  %s" {*}$entry]
        puts $out $line
        puts "clock_report: $line"
    }

    # Partition clock pins and their own flops
    set line [format "partition insertion from its views: %.1f ps late (slow), %.1f ps early (fast)" \
        $internal $internal_fast]
    puts $out $line
    puts "clock_report: $line"
    foreach inst [get_cells -hierarchical u_part*] {
        set pin [get_pins -of_objects $inst -filter "lib_pin_name == clk"]
        set late  [clock_report_arrival $pin max]
        set early [clock_report_arrival $pin min]
        if {$late eq "" || $early eq ""} {
            set line [format "%-12s clk pin not reached by clk" [get_full_name $inst]]
        } else {
            set late_flops  [expr {$late + $internal}]
            set early_flops [expr {$early + $internal_fast}]
            set line [format "%-12s clk pin %6.1f / %6.1f  flops %6.1f / %6.1f  against top mean %+6.1f / %+6.1f ps (late / early)" \
                [get_full_name $inst] $late $early $late_flops $early_flops \
                [expr {$late_flops - [dict get $register_mean clk max]}] \
                [expr {$early_flops - [dict get $register_mean clk min]}]]
        }
        puts $out $line
        puts "clock_report: $line"
    }

    puts $out ""
    close $out
    report_clock_latency -include_internal_latency >> $file
    report_clock_skew -setup -include_internal_latency >> $file
    report_clock_skew -hold -include_internal_latency >> $file

    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $file
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts "clock_report: figures and paths in $file"
}
