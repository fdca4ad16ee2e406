#!/usr/bin/env tclsh
# ======================================================================
# flat_timing.tcl  Flat timing of sdf_top and its six partitions
# ======================================================================

if {[info exists ::env(FLAT_TIMING_ROOT)]} {
    set root $::env(FLAT_TIMING_ROOT)
} else {
    set root [file normalize [file join [file dirname [info script]] ..]]
}
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}

if {![info exists ::env(FLAT_TIMING_CORNER)]} {

# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------
set usage "usage: tclsh scripts/flat_timing.tcl OUT_DIR \[--corner slow|fast\] \[--estimate\]\
\[--top-netlist FILE\] \[--part-netlist FILE\] \[--top-spef FILE\] \[--part-spef FILE\] \[--sta BINARY\]"

set top_results  $root/build/sdf_top/results/asap7/sdf_top/base
set part_results $root/build/sdf_part/results/asap7/sdf_part/base
set settings [dict create \
    out          "" \
    corners      {slow fast} \
    estimate     0 \
    top_netlist  $top_results/6_final.v \
    part_netlist $part_results/6_final.v \
    top_spef     $top_results/6_final.spef \
    part_spef    $part_results/6_final.spef \
    sta          sta]

set arguments $argv
while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    switch -- $word {
        --estimate {
            dict set settings estimate 1
        }
        --corner - --top-netlist - --part-netlist - --top-spef - --part-spef - --sta {
            if {![llength $arguments]} {
                puts stderr $usage
                exit 2
            }
            set arguments [lassign $arguments value]
            set key [string map {- _} [string range $word 2 end]]
            if {$key eq "corner"} {
                if {$value ni {slow fast}} {
                    puts stderr $usage
                    exit 2
                }
                set key corners
            }
            dict set settings $key $value
        }
        default {
            if {[string match -* $word] || [dict get $settings out] ne ""} {
                puts stderr $usage
                exit 2
            }
            dict set settings out $word
        }
    }
}
if {[dict get $settings out] eq ""} {
    puts stderr $usage
    exit 2
}
set out [file normalize [dict get $settings out]]

# ----------------------------------------------------------------------
# One sta session for each corner
# ----------------------------------------------------------------------
# The corners run side by side with one thread each. A session that
# cannot read, link or time its corner exits nonzero and leaves its
# summary without the closing status line. sta reads its script as it
# runs, so the sessions read a copy that later edits cannot reach.
file mkdir $out
file copy -force [info script] $out/session.tcl
set ::env(FLAT_TIMING_ROOT) $root
set sessions {}
foreach corner [dict get $settings corners] {
    file mkdir $out/$corner
    file delete -force $out/$corner/summary.txt
    set ::env(FLAT_TIMING_CORNER)       $corner
    set ::env(FLAT_TIMING_OUT)          $out/$corner
    set ::env(FLAT_TIMING_ESTIMATE)     [dict get $settings estimate]
    set ::env(FLAT_TIMING_TOP_NETLIST)  [file normalize [dict get $settings top_netlist]]
    set ::env(FLAT_TIMING_PART_NETLIST) [file normalize [dict get $settings part_netlist]]
    set ::env(FLAT_TIMING_TOP_SPEF)     [file normalize [dict get $settings top_spef]]
    set ::env(FLAT_TIMING_PART_SPEF)    [file normalize [dict get $settings part_spef]]
    set command [list [dict get $settings sta] -no_splash -no_init -exit -threads 1 $out/session.tcl]
    lappend sessions $corner [open "|$command >& $out/$corner/session.log" w]
    puts "flat_timing: $corner session started, log $out/$corner/session.log"
}

set complete 1
set combined [open $out/summary.txt w]
foreach {corner channel} $sessions {
    if {[catch {close $channel} message]} {
        puts "flat_timing: $corner session failed: [lindex [split $message \n] 0]"
        set complete 0
    }
    set status ""
    set values($corner) [dict create]
    if {[file readable $out/$corner/summary.txt]} {
        set file [open $out/$corner/summary.txt r]
        foreach line [split [read $file] \n] {
            if {[string trim $line] eq ""} continue
            puts $combined "$corner.$line"
            regexp {^status\s+(\S+)} $line -> status
            if {[regexp {^(\S+)\s+(.*\S)\s*$} $line -> key value]} {
                dict set values($corner) $key $value
            }
        }
        close $file
    }
    if {$status ne "complete"} {
        set reason "no error line in the log"
        if {[file readable $out/$corner/session.log]} {
            set file [open $out/$corner/session.log r]
            foreach line [split [read $file] \n] {
                if {[string match Error* $line]} {
                    set reason $line
                }
            }
            close $file
        }
        puts $combined [format "%-48s %s" "$corner.status" incomplete]
        puts $combined [format "%-48s %s" "$corner.result" FAIL]
        puts "flat_timing: $corner could not be read, linked or timed completely: $reason"
        set complete 0
    }
}
close $combined

set file [open $out/summary.txt r]
foreach line [split [read $file] \n] {
    if {[regexp {^\S+\.(result|status|setup_wns_ps|hold_wns_ps|unannotated_loaded_nets)\s} $line]} {
        puts "flat_timing: $line"
    }
}
close $file

# ----------------------------------------------------------------------
# Verdict of the run
# ----------------------------------------------------------------------
# Every corner must have every section of its summary and reports, with
# no negative slack and no failing endpoint. The summary is not changed.
set segment_names {
    records.stations_to_order_queue config.sender_to_receiver tower.port_in tower.west_to_east
    tower.port_out candidates.sorters_to_merger candidates.port_out
}
for {set index 0} {$index < 6} {incr index} {
    lappend segment_names stream$index.port_in stream$index.port_to_station stream$index.station_to_partition \
        records$index.partition_to_station records$index.station_to_sorter \
        config.receiver_to_partition$index reset.partition$index
}

set required {
    status result check_setup black_boxes unannotated_loaded_nets segment_worst_ps
    setup_wns_ps hold_wns_ps setup_failing_endpoints hold_failing_endpoints
}
foreach check {setup hold} {
    foreach clock {clk hclk} {
        lappend required ${check}_wns_ps.$clock ${check}_tns_ps.$clock ${check}_failing_endpoints.$clock
    }
    for {set index 0} {$index < 6} {incr index} {
        lappend required boundary.into_part$index.${check}_ps boundary.out_of_part$index.${check}_ps \
            inside.part$index.${check}_ps
    }
    foreach name $segment_names {
        lappend required segment.$name.${check}_ps
    }
}

set reports {
    setup_paths.rpt hold_paths.rpt segments.rpt boundary_worst.rpt inside_worst.rpt inside_max.rpt
    inside_min.rpt boundary_into_max.rpt boundary_into_min.rpt boundary_out_of_max.rpt boundary_out_of_min.rpt
}

set problems {}
foreach {corner channel} $sessions {
    set summary $values($corner)
    foreach key $required {
        if {![dict exists $summary $key]} {
            lappend problems "$corner summary has no $key"
        }
    }
    foreach report $reports {
        if {![file exists $out/$corner/$report] || [file size $out/$corner/$report] == 0} {
            lappend problems "$corner report $report is missing or empty"
        }
    }
    if {![file exists $out/$corner/check_setup.rpt]} {
        lappend problems "$corner report check_setup.rpt is missing"
    }
    if {![dict exists $summary parasitics] || [dict get $summary parasitics] ne "extracted"} {
        lappend problems "$corner was timed without extracted parasitics"
    } elseif {![file exists $out/$corner/annotation.rpt] || [file size $out/$corner/annotation.rpt] == 0} {
        lappend problems "$corner report annotation.rpt is missing or empty"
    }

    # The crossing into clk has a setup bound only, as the session records.
    dict for {key value} $summary {
        if {[string match *_ps* $key]} {
            if {$key eq "segment.config.sender_to_receiver.hold_ps" && $value eq "none (asynchronous crossing)"} {
                continue
            }
            if {![string is double -strict $value]} {
                lappend problems "$corner $key is '$value', not a slack in ps"
            } elseif {[string match -* $value]} {
                lappend problems "$corner $key is $value ps"
            }
        } elseif {[string match *failing_endpoints* $key]} {
            if {![string is integer -strict $value] || $value != 0} {
                lappend problems "$corner $key is $value"
            }
        }
    }
    foreach {key expected} {result PASS status complete check_setup clean black_boxes 0 unannotated_loaded_nets 0} {
        if {[dict exists $summary $key] && [dict get $summary $key] ne $expected} {
            lappend problems "$corner $key is '[dict get $summary $key]', not $expected"
        }
    }
}

set corners [join [dict keys $sessions] " and "]
if {[llength $problems] || !$complete} {
    foreach problem $problems {
        puts "flat_timing: $problem"
    }
    puts "flat_timing: FAIL (timed at $corners), see $out/summary.txt and the reports beside it"
    exit 1
}
puts "flat_timing: PASS at $corners, no negative setup or hold slack"
exit 0

}

# ======================================================================
# Session of one corner, inside sta
# ======================================================================
suppress_msg 1212

set corner   $::env(FLAT_TIMING_CORNER)
set out      $::env(FLAT_TIMING_OUT)
set estimate $::env(FLAT_TIMING_ESTIMATE)

set summary [open $out/summary.txt w]
proc record {key value} {
    puts $::summary [format "%-44s %s" $key $value]
    flush $::summary
}

proc progress {step} {
    puts "flat_timing: $step after [expr {[clock seconds] - $::start_time}] s"
}

proc ps {seconds} {
    return [format "%.1f" [sta::time_sta_ui $seconds]]
}

set start_time [clock seconds]
record corner    $corner
record parasitics [expr {$estimate ? "none (estimate)" : "extracted"}]

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
# The top uses LVT cells and the partition LVT and SLVT. The register
# file has a typical view only, written for each corner by make views.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set liberty [lsort [glob -nocomplain $kit/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${tag}_nldm_2*]]
if {[llength $liberty] != 10} {
    error "expected 10 $tag Liberty files of LVT and SLVT in $kit, found [llength $liberty]"
}
lappend liberty $root/build/views/fakeregfile_128x64[expr {$corner eq "fast" ? "_fast" : ""}].lib
foreach file $liberty {
    if {![file readable $file]} {
        error "missing Liberty $file"
    }
    read_liberty $file
}
record liberty_files [llength $liberty]

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------
foreach level {top part} {
    set file $::env(FLAT_TIMING_[string toupper $level]_NETLIST)
    if {![file readable $file]} {
        error "missing netlist $file"
    }
    read_verilog $file
    record ${level}_netlist "$file ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
}
link_design sdf_top
progress "linked"

# Every copy must be the partition netlist, and every leaf cell must have
# a Liberty view, because a black box would hide its paths.
set partitions [dict create]
foreach inst [get_cells -quiet u_part*] {
    if {[regexp {^u_part\[(\d)\]$} [get_name $inst] -> index]} {
        dict set partitions $index $inst
    }
}
for {set index 0} {$index < 6} {incr index} {
    if {![dict exists $partitions $index]} {
        error "u_part\[$index\] not found in the top netlist"
    }
    set inst [dict get $partitions $index]
    if {[get_property $inst ref_name] ne "sdf_part" || ![get_property $inst is_hierarchical]} {
        error "u_part\[$index\] is not linked to the partition netlist"
    }
}

set leaf_cells 0
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    incr leaf_cells
    if {[$inst liberty_cell] eq "NULL"} {
        lappend black_boxes "[get_full_name $inst] ([get_property $inst ref_name])"
    }
}
record leaf_cells $leaf_cells
record black_boxes [llength $black_boxes]
if {[llength $black_boxes]} {
    error "cells without a Liberty view: [lrange $black_boxes 0 9]"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# The partition SPEF is read once for each copy, under its instance.
# A driver whose net has loads but no parasitics fails the session.
proc net_loads {driver} {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    return $loads
}

if {$estimate} {
    record unannotated_loaded_nets "all (no SPEF read)"
} else {
    foreach level {top part} {
        set file $::env(FLAT_TIMING_[string toupper $level]_SPEF)
        if {![file readable $file]} {
            error "missing SPEF $file"
        }
        record ${level}_spef "$file ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
    }
    read_spef $::env(FLAT_TIMING_TOP_SPEF)
    for {set index 0} {$index < 6} {incr index} {
        read_spef -path "u_part\[$index\]" $::env(FLAT_TIMING_PART_SPEF)
    }

    report_parasitic_annotation -report_unannotated > $out/annotation.rpt
    set file [open $out/annotation.rpt r]
    set lines [split [read $file] \n]
    close $file
    set section ""
    set counts {}
    set unannotated {}
    foreach line $lines {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
            dict set counts $kind $count
            set section $kind
        } elseif {[regexp {^  \S} $line]} {
            # A load without parasitics, listed under its driver
            if {$section ne "partially unannotated"} {
                error "unexpected line in the annotation report: $line"
            }
        } elseif {[string trim $line] ne ""} {
            if {$section eq "" || ![regexp {^ \S+$} $line]} {
                error "unexpected line in the annotation report: $line"
            }
            set name [string trim $line]
            set driver [sta::find_pin $name]
            if {$driver eq "NULL"} {
                error "annotation report names $name, which is not in the netlist"
            }
            if {[net_loads $driver] > 0} {
                lappend unannotated "$section $name"
            }
        }
    }
    if {[dict size $counts] != 2} {
        error "annotation report has no driver counts"
    }
    record unannotated_drivers           [dict get $counts unannotated]
    record partially_unannotated_drivers [dict get $counts {partially unannotated}]
    record unannotated_loaded_nets       [llength $unannotated]
    if {[llength $unannotated]} {
        set file [open $out/unannotated_loaded.rpt w]
        puts $file [join $unannotated \n]
        close $file
        error "[llength $unannotated] loaded nets lack parasitics, listed in $out/unannotated_loaded.rpt"
    }
}

progress "parasitics read"

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# The top's functional constraints as sign-off reads them. With parasitics
# the clock trees are built, so the port budgets count from the mean clock
# arrival over every register of the flat design.
set ::env(SIGNOFF_MODE) func
if {!$estimate} {
    set ::clock_tree_built 1
}
read_sdc $root/constraints/sdf_top.sdc
if {!$estimate} {
    set_propagated_clock [all_clocks]
}
progress "constraints read"

# The partition's own constraints give the register file 10% each way,
# since it has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    record reference_pin_$clock $pin
}

# Registers without a clock or endpoints without a check would drop out
# of the figures below, so any of them fails the session.
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $out/check_setup.rpt
set file [open $out/check_setup.rpt r]
set check_text [string trim [read $file]]
close $file
record check_setup [expr {$check_text eq "" ? "clean" : "warnings"}]
if {$check_text ne ""} {
    error "check_setup is not clean: [lindex [split $check_text \n] 0]"
}

# ----------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------
# An endpoint can end paths of several groups (its clock, a path delay),
# so each endpoint counts once with its worst slack.
set worst(setup) 1.0
set worst(hold)  1.0
foreach {check delay} {setup max hold min} {
    foreach clock {clk hclk} {
        set ends [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            error "no $check check is captured by $clock"
        }
        set wns 1.0
        foreach end $ends {
            set wns [expr {min($wns, [$end slack])}]
        }

        set ends [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
            -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
        set failing [dict create]
        foreach end $ends {
            set slack [$end slack]
            if {$slack >= 0} continue
            set pin [$end pin]
            if {![dict exists $failing $pin] || $slack < [dict get $failing $pin]} {
                dict set failing $pin $slack
            }
        }
        set tns 0.0
        foreach slack [dict values $failing] {
            set tns [expr {$tns + $slack}]
        }
        record ${check}_wns_ps.$clock           [ps $wns]
        record ${check}_tns_ps.$clock           [ps $tns]
        record ${check}_failing_endpoints.$clock [dict size $failing]
        set worst($check) [expr {min($worst($check), $wns)}]
    }
    record ${check}_wns_ps [ps $worst($check)]
    record ${check}_failing_endpoints [sta::endpoint_violation_count $delay]
}

progress "slack by clock"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold_paths.rpt

# ----------------------------------------------------------------------
# Instances by name
# ----------------------------------------------------------------------
# Names differ between the synthesized and the final netlists (escaped,
# with dots or slashes), so they are matched without backslashes.
proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

set registers {}
foreach inst [all_registers -cells] {
    lappend registers [plain $inst] $inst
}
record registers [expr {[llength $registers] / 2}]

# Register cells whose name matches a regular expression
proc cells {pattern} {
    set found {}
    foreach {name inst} $::registers {
        if {[regexp -- $pattern $name]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no register matches $pattern"
    }
    return $found
}

# Pins of partition copies whose port name matches a regular expression
proc part_pins {indices pattern {direction ""}} {
    set found {}
    foreach index $indices {
        foreach pin [get_pins -of_objects [dict get $::partitions $index]] {
            if {![regexp -- $pattern [get_name $pin]]} continue
            if {$direction ne "" && [get_property $pin direction] ne $direction} continue
            lappend found $pin
        }
    }
    if {![llength $found]} {
        error "no pin of u_part $indices matches $pattern"
    }
    return $found
}

proc ports {pattern} {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} {
        error "no port matches $pattern"
    }
    return $found
}

# Worst setup and hold slack over the paths that a filter selects, with
# the worst path of each written to a report.
proc worst_slack {label filter report {delays {max min}}} {
    set slacks {}
    foreach delay $delays {
        set ends [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            error "$label has no [expr {$delay eq "max" ? "setup" : "hold"}] path"
        }
        set worst_end [lindex $ends 0]
        foreach end $ends {
            if {[$end slack] < [$worst_end slack]} {
                set worst_end $end
            }
        }
        lappend slacks [$worst_end slack]
        sta::redirect_file_append_begin $report
        puts "\n# $label, [expr {$delay eq "max" ? "setup" : "hold"}]"
        sta::report_path_ends [list $worst_end]
        sta::redirect_file_end
    }
    return $slacks
}

# ----------------------------------------------------------------------
# Partition boundaries
# ----------------------------------------------------------------------
set all_partitions {0 1 2 3 4 5}
set inputs  [part_pins $all_partitions {^(?!clk$)} input]
set outputs [part_pins $all_partitions {.} output]
foreach {direction pins} [list into $inputs out_of $outputs] {
    foreach delay {max min} {
        report_checks -path_delay $delay -through $pins -group_path_count 20 -endpoint_path_count 1 \
            -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
            > $out/boundary_${direction}_$delay.rpt
    }
}

file delete $out/boundary_worst.rpt $out/inside_worst.rpt
foreach index $all_partitions {
    set label "u_part\[$index\]"
    lassign [worst_slack "into $label" [list -through [part_pins $index {^(?!clk$)} input]] \
        $out/boundary_worst.rpt] setup hold
    record boundary.into_part$index.setup_ps [ps $setup]
    record boundary.into_part$index.hold_ps  [ps $hold]
    lassign [worst_slack "out of $label" [list -through [part_pins $index {.} output]] \
        $out/boundary_worst.rpt] setup hold
    record boundary.out_of_part$index.setup_ps [ps $setup]
    record boundary.out_of_part$index.hold_ps  [ps $hold]

    set inside [cells "^u_part\\\[$index\\\]/"]
    lassign [worst_slack "inside $label" [list -from $inside -to $inside] $out/inside_worst.rpt] setup hold
    record inside.part$index.setup_ps [ps $setup]
    record inside.part$index.hold_ps  [ps $hold]
}

progress "boundaries timed"
set inside [cells {^u_part\[\d\]/}]
foreach delay {max min} {
    report_checks -path_delay $delay -from $inside -to $inside -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $out/inside_$delay.rpt
}

# ----------------------------------------------------------------------
# Bus segments
# ----------------------------------------------------------------------
# One entry for each segment of the bus plan: its name and the filter
# from its start registers or ports to its end registers or ports.
set segments {}
for {set stream 0} {$stream < 6} {incr stream} {
    set port    "^u_cs_port\\\[$stream\\\]\\."
    set station "^u_cs_station\\\[$stream\\\]\\."
    lappend segments stream$stream.port_in \
        [list -from [ports cs${stream}_*] -to [cells $port]]
    lappend segments stream$stream.port_to_station \
        [list -from [cells $port] -to [cells $station]]
    lappend segments stream$stream.station_to_partition \
        [list -from [cells $station] -through [part_pins $stream {^cs_}]]
}
for {set index 0} {$index < 6} {incr index} {
    set station "^u_result_station\\\[$index\\\]\[./\]"
    lappend segments records$index.partition_to_station \
        [list -through [part_pins $index {^(res|sts)_} output] -to [cells $station]]
    lappend segments records$index.station_to_sorter \
        [list -from [cells $station] -to [cells "^u_sorter\\\[$index\\\]\[./\]"]]
}
lappend segments records.stations_to_order_queue \
    [list -from [cells {^u_result_station\[\d\][./]}] -to [cells {^u_order_queue[./]}]]
# The handshake into the clk domain has a bound for setup only.
lappend segments config.sender_to_receiver \
    [list -from [cells {^u_cfg_sender[./]}] -to [cells {^u_cfg_receiver[./]}]]
for {set index 0} {$index < 6} {incr index} {
    lappend segments config.receiver_to_partition$index \
        [list -from [cells {^u_cfg_receiver[./]}] -through [part_pins $index {^cfg_}]]
    lappend segments reset.partition$index \
        [list -from [cells {^u_reset_ctrl[./]}] -through [part_pins $index {^rst_n$}]]
}
lappend segments tower.port_in \
    [list -from [ports tower_in*] -to [cells {^u_tower_west[./]}]]
lappend segments tower.west_to_east \
    [list -from [cells {^u_tower_west[./]}] -to [cells {^u_tower_east[./]}]]
lappend segments tower.port_out \
    [list -from [cells {^u_tower_east[./]}] -to [ports tower_out*]]
lappend segments candidates.sorters_to_merger \
    [list -from [cells {^u_(sorter\[\d\]|order_queue)[./]}] -to [cells {^u_merger[./]}]]
lappend segments candidates.port_out \
    [list -from [cells {^u_merger[./]}] -to [ports cand_*]]

file delete $out/segments.rpt
set segment_worst 1.0
foreach {name filter} $segments {
    if {$name eq "config.sender_to_receiver"} {
        set setup [worst_slack $name $filter $out/segments.rpt max]
        record segment.$name.setup_ps [ps $setup]
        record segment.$name.hold_ps  "none (asynchronous crossing)"
        set segment_worst [expr {min($segment_worst, $setup)}]
        continue
    }
    lassign [worst_slack $name $filter $out/segments.rpt] setup hold
    record segment.$name.setup_ps [ps $setup]
    record segment.$name.hold_ps  [ps $hold]
    set segment_worst [expr {min($segment_worst, $setup, $hold)}]
}
record segment_worst_ps [ps $segment_worst]
progress "segments timed"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# An estimate has no parasitics, so it never passes.
set met [expr {$worst(setup) >= 0 && $worst(hold) >= 0 && $segment_worst >= 0}]
if {$estimate} {
    record result "FAIL (estimate without parasitics)"
} else {
    record result [expr {$met ? "PASS" : "FAIL"}]
}
record runtime_s [expr {[clock seconds] - $start_time}]
record status complete
close $summary
