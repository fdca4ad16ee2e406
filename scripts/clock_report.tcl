# ======================================================================
# clock_report.tcl  Clock tree insertion delay, skew and structure
# ======================================================================
#
# CLOCK_DB=DB.odb [CLOCK_SPEF=FILE] [CLOCK_WIRE_LAYER=LAYER] [CLOCK_REPORT=FILE]
#
# Run through the flow's run target with one corner in CORNERS, one
# session for each corner. Without CLOCK_SPEF the parasitics are
# estimated from the placement, with the clock wires on CLOCK_WIRE_LAYER
# if it is given. The script fails when the database has no built tree
# or when the corner's Liberty does not cover every cell in use.

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {[llength $corners] != 1 || [lindex $corners 0] ni {slow typ fast}} {
    puts "clock_report: FAIL, one corner of slow, typ or fast per session, got '$corners'"
    exit 1
}
set clock_corner [lindex $corners 0]
if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
}

# Masters whose Liberty view carries its own clock tree
set hardened_blocks {sdf_part}

# ----------------------------------------------------------------------
# Libraries, database and parasitics
# ----------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(CLOCK_DB)
set block  [ord::get_db_block]
set design [$block getName]

if {[sta::unit_scale time] < 0.99e-12 || [sta::unit_scale time] > 1.01e-12} {
    puts "clock_report: FAIL, time unit [sta::unit_scale time] s, this report is written in ps"
    exit 1
}

set missing {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        lappend missing $master
    }
}
if {[llength $missing]} {
    puts "clock_report: FAIL, no $clock_corner Liberty for [llength $missing] masters: [lrange $missing 0 9]"
    exit 1
}

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The constraints' 5% OCV derates are removed, so that the arrivals are
# the tree's nominal delays. Sign-off times with them.
unset_timing_derate

source $::env(PLATFORM_DIR)/setRC.tcl
set unannotated [dict create]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted, [file tail $::env(CLOCK_SPEF)]"

    # Nets that the SPEF left out, by their drivers
    set listing [file join $::env(REPORTS_DIR) clock_report_[pid].annotation]
    report_parasitic_annotation -report_unannotated > $listing
    set file [open $listing r]
    set text [split [string trim [read $file]] "\n"]
    close $file
    file delete $listing

    # Two sections, unannotated and partially unannotated, each a count
    # line followed by that many driver pins
    set drivers {}
    set sections 0
    set index 0
    while {$index < [llength $text]} {
        set line [lindex $text $index]
        if {![regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
            puts "clock_report: FAIL, unreadable parasitic annotation report: $line"
            exit 1
        }
        lappend drivers {*}[lrange $text [expr {$index + 1}] [expr {$index + $count}]]
        incr index [expr {$count + 1}]
        incr sections
    }
    if {$sections != 2 || $index != [llength $text]} {
        puts "clock_report: FAIL, parasitic annotation report has $sections sections"
        exit 1
    }
    foreach name $drivers {
        set name [string trim $name]
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        }
        if {$net ne "NULL"} {
            dict set unannotated [$net getName] 1
        }
    }
} else {
    if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
        set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    }
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------
# Body of the group that opens at or after index start, braces matched
proc liberty_group {text start} {
    set open [string first "\{" $text $start]
    if {$open < 0} {
        return ""
    }
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        set char [string index $text $index]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
            }
        }
    }
    return ""
}

# Rise values of min_clock_tree_path and max_clock_tree_path on one pin
# of a hardened block's view, in ps
proc block_insertion {lib_cell pin_name} {
    set path [get_property $lib_cell filename]
    set cell_name [get_property $lib_cell name]
    if {[string match *.gz $path]} {
        set file [open $path rb]
        set text [zlib gunzip [read $file]]
    } else {
        set file [open $path r]
        set text [read $file]
    }
    close $file

    if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
        error "clock_report: no time_unit in $path"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    if {![regexp -indices "cell\\s*\\(\\s*\"?$cell_name\"?\\s*\\)" $text cell_at]} {
        error "clock_report: no cell $cell_name in $path"
    }
    set cell_body [liberty_group $text [lindex $cell_at 1]]
    if {![regexp -indices "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)" $cell_body pin_at]} {
        error "clock_report: no pin $pin_name on $cell_name in $path"
    }
    set pin_body [liberty_group $cell_body [lindex $pin_at 1]]

    set values [dict create]
    set start 0
    while {[regexp -indices -start $start {timing\s*\(\s*\)} $pin_body timing_at]} {
        set timing_body [liberty_group $pin_body [lindex $timing_at 1]]
        set start [expr {[lindex $timing_at 1] + [string length $timing_body] + 2}]
        if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path"?} $timing_body -> bound]} {
            continue
        }
        if {![regexp {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)} $timing_body -> table]} {
            error "clock_report: $bound clock tree path of $cell_name/$pin_name has no cell_rise in $path"
        }
        set numbers [regexp -all -inline {[-+0-9.eE]+} [string map {\" " " , " " \\ " "} $table]]
        if {[llength $numbers] == 0} {
            error "clock_report: unreadable $bound clock tree path of $cell_name/$pin_name in $path"
        }
        dict set values $bound [expr {$scale * [tcl::mathfunc::max {*}$numbers]}]
    }
    if {![dict exists $values min] || ![dict exists $values max]} {
        error "clock_report: $cell_name/$pin_name has no min and max clock tree path in $path"
    }
    return [list [dict get $values min] [dict get $values max]]
}

# Count, min, mean and max of a list
proc spread {values} {
    if {[llength $values] == 0} {
        return {0 0 0 0}
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# Each clock's network is walked in the database from its port. Every
# cell on it that is neither a register nor a macro is a tree cell, and a
# sink's level is the number of tree cells above it. Arrivals and slews
# of the sinks and tree pins are read from the timer with get_property
# arrival_max_rise and slew_max.
set lines     {}
set summaries {}
set failures  0
set block_views [dict create]

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
}

foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
        puts "clock_report: FAIL, clock $clock has [llength $sources] sources"
        exit 1
    }
    set port_name [get_full_name [lindex $sources 0]]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "clock_report: FAIL, clock $clock is not on a connected port"
        exit 1
    }
    set period [get_property [get_clocks $clock] period]

    # Tree walk
    set level_of   [dict create]
    set tree_pins  {}
    set buffers    0
    set dummies    0
    set gates      0
    set logic      0
    set seen       [dict create]
    set queue      [list [list [$bterm getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set outputs {}
            foreach out [$inst getITerms] {
                if {[[$out getMTerm] getIoType] eq "OUTPUT" && [[$out getMTerm] getSigType] eq "SIGNAL"} {
                    lappend outputs $out
                }
            }
            set register [expr {[$master isBlock] || [dict exists $registers $inst] && ![string match ICG* [$master getName]]}]
            if {$register || [llength $outputs] == 0 && ![is_buffer $master]} {
                dict set level_of $iterm $level
                continue
            }
            lappend tree_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[string match ICG* [$master getName]]} {
                incr gates
            } elseif {[is_buffer $master]} {
                incr buffers
            } else {
                incr logic
            }
            set driven 0
            foreach out $outputs {
                set next [$out getNet]
                if {$next ne "NULL" && [llength [$next getITerms]] > 1} {
                    lappend queue [list $next [expr {$level + 1}]]
                    set driven 1
                }
            }
            if {!$driven} {
                incr dummies
            }
        }
    }

    set bare 0
    foreach name [dict keys $seen] {
        if {[dict exists $unannotated $name]} {
            incr bare
        }
    }
    if {$bare} {
        puts "clock_report: FAIL, $bare of [dict size $seen] nets of $clock have no parasitics in the SPEF"
        exit 1
    }

    # Sinks from the timer. Macro clock pins come from the walk, because
    # all_registers gives only one clock pin of each register file.
    set register_pins [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![[[$iterm getInst] getMaster] isBlock]} {
            dict set register_pins $iterm $pin
        }
    }
    set register_arrivals {}
    set register_levels   {}
    set macro_arrivals    {}
    set block_entries     {}
    set other_loads 0
    set direct      0
    set sink_slews  {}
    dict for {iterm level} $level_of {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $register_pins $iterm]} {
            set pin [dict get $register_pins $iterm]
        } elseif {[$master isBlock]} {
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        } else {
            incr other_loads
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set slew    [get_property $pin slew_max]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            puts "clock_report: FAIL, [get_full_name $pin] has no arrival of $clock ($arrival)"
            exit 1
        }
        if {$level == 0} {
            incr direct
        }
        lappend sink_slews [list $slew [get_full_name $pin] $iterm]
        if {[$master getName] in $hardened_blocks} {
            set lib_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
            set key "[get_full_name $lib_cell]/[[$iterm getMTerm] getName]"
            if {![dict exists $block_views $key]} {
                lassign [block_insertion $lib_cell [[$iterm getMTerm] getName]] inner_min inner_max
                if {$inner_min <= 0.0 || $inner_max < $inner_min} {
                    puts [format "clock_report: FAIL, %s gives an insertion delay of %.1f to %.1f ps, so it was written without the partition's tree" \
                        $key $inner_min $inner_max]
                    exit 1
                }
                dict set block_views $key [list $inner_min $inner_max]
            }
            lassign [dict get $block_views $key] inner_min inner_max
            lappend block_entries [list [get_full_name $pin] $arrival $inner_min $inner_max]
        } elseif {[$master isBlock]} {
            lappend macro_arrivals $arrival
        } else {
            lappend register_arrivals $arrival
            lappend register_levels $level
        }
    }
    set unwalked 0
    dict for {iterm pin} $register_pins {
        if {![dict exists $level_of $iterm]} {
            incr unwalked
        }
    }
    set sink_slews [lsort -real -decreasing -index 0 $sink_slews]
    lassign [lindex $sink_slews 0] sink_slew sink_slew_pin
    set tree_slew 0.0
    set tree_slew_pin ""
    foreach name $tree_pins {
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $tree_slew} {
            set tree_slew $slew
            set tree_slew_pin [get_full_name [get_pins $name]]
        }
    }

    if {$unwalked} {
        puts "clock_report: FAIL, $unwalked clock pins of $clock are not below port $port_name in the netlist"
        exit 1
    }
    set sinks [expr {[llength $register_arrivals] + [llength $macro_arrivals] + [llength $block_entries]}]
    if {$sinks == 0} {
        puts "clock_report: FAIL, clock $clock reaches no register"
        exit 1
    }
    if {$buffers == 0 || $direct > 0} {
        puts "clock_report: FAIL, $clock has no built tree ($buffers buffers, $direct of $sinks clock pins on the port net)"
        incr failures
        continue
    }

    # Figures
    lassign [spread $register_arrivals] count low mean high
    lassign [spread $register_levels] - level_min - level_max
    lappend lines "" [format "Clock %s, period %.0f ps, port %s" $clock $period $port_name]
    lappend lines [format "  %-30s %6s %8s %8s %8s %8s" "Sinks" "count" "min" "mean" "max" "spread"]
    lappend lines [format "  %-30s %6d %8.1f %8.1f %8.1f %8.1f" "registers" $count $low $mean $high [expr {$high - $low}]]
    set all_low  $low
    set all_high $high
    set summary [format "insertion %.1f/%.1f/%.1f ps (min/mean/max of %d registers), skew %.1f ps" \
        $low $mean $high $count [expr {$high - $low}]]

    if {[llength $macro_arrivals]} {
        lassign [spread $macro_arrivals] macro_count macro_low macro_mean macro_high
        lappend lines [format "  %-30s %6d %8.1f %8.1f %8.1f %8.1f" "register file clock pins" \
            $macro_count $macro_low $macro_mean $macro_high [expr {$macro_high - $macro_low}]]
        lappend lines [format "  %-30s %6s %8.1f %8s %8.1f" "  less the register mean" "" \
            [expr {$macro_low - $mean}] "" [expr {$macro_high - $mean}]]
        set all_low  [expr {min($all_low, $macro_low)}]
        set all_high [expr {max($all_high, $macro_high)}]
        append summary [format ", register files %.1f to %.1f ps" $macro_low $macro_high]
    }

    if {[llength $block_entries]} {
        set pin_arrivals {}
        set inner_lows  {}
        set inner_highs {}
        lappend lines "" [format "  %-30s %8s %8s %8s %8s" "Partition clock pin" "pin" "reg min" "reg max" "spread"]
        foreach entry [lsort -index 0 $block_entries] {
            lassign $entry name arrival inner_min inner_max
            lappend pin_arrivals $arrival
            lappend inner_lows  [expr {$arrival + $inner_min}]
            lappend inner_highs [expr {$arrival + $inner_max}]
            lappend lines [format "  %-30s %8.1f %8.1f %8.1f %8.1f" $name $arrival \
                [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}] [expr {$inner_max - $inner_min}]]
        }
        lassign [spread $pin_arrivals] block_count pin_low pin_mean pin_high
        set block_low  [tcl::mathfunc::min {*}$inner_lows]
        set block_high [tcl::mathfunc::max {*}$inner_highs]
        lappend lines [format "  %-30s %8.1f %8s %8s %8.1f" "  pins, mean and spread" $pin_mean "" "" [expr {$pin_high - $pin_low}]]
        lappend lines [format "  %-30s %6s %8.1f %8s %8.1f %8.1f" "registers in $block_count partitions" "" \
            $block_low "" $block_high [expr {$block_high - $block_low}]]
        set all_low  [expr {min($all_low, $block_low)}]
        set all_high [expr {max($all_high, $block_high)}]
        append summary [format ", partition pins %.1f to %.1f ps, partition registers %.1f to %.1f ps" \
            $pin_low $pin_high $block_low $block_high]
    }
    if {[llength $macro_arrivals] || [llength $block_entries]} {
        set shown [expr {[llength $block_entries] ? "" : $sinks}]
        lappend lines [format "  %-30s %6s %8.1f %8s %8.1f %8.1f" "all sinks" $shown $all_low "" $all_high [expr {$all_high - $all_low}]]
        append summary [format ", all %.1f ps" [expr {$all_high - $all_low}]]
    }

    lappend lines "" \
        [format "  %-30s %d" "clock buffers and inverters" $buffers] \
        [format "  %-30s %d" "  of which without load" $dummies] \
        [format "  %-30s %d" "clock gates" $gates] \
        [format "  %-30s %d" "other cells in the tree" $logic] \
        [format "  %-30s %d" "other loads of the tree" $other_loads] \
        [format "  %-30s %d to %d" "levels above a register" $level_min $level_max] \
        [format "  %-30s %.1f ps at %s" "worst slew at a clock pin" $sink_slew $sink_slew_pin] \
        [format "  %-30s %.1f ps at %s" "worst slew in the tree" $tree_slew $tree_slew_pin] \
        "" "  Worst clock pins by slew, with their drivers"
    foreach entry [lrange $sink_slews 0 4] {
        lassign $entry slew name iterm
        set driver "port $port_name"
        foreach candidate [[$iterm getNet] getITerms] {
            if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
                set driver "[[$candidate getInst] getName] ([[[$candidate getInst] getMaster] getName])"
            }
        }
        lappend lines [format "  %8.1f ps  %s from %s" $slew $name $driver]
    }
    append summary [format ", %d buffers, %d gates, levels %d to %d, slew %.1f ps at sinks, %.1f ps in the tree" \
        $buffers $gates $level_min $level_max $sink_slew $tree_slew]
    lappend summaries "clock_report: $design $clock_corner $clock: $summary"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
if {[info exists ::env(CLOCK_REPORT)]} {
    set report_file $::env(CLOCK_REPORT)
} else {
    set report_file $::env(REPORTS_DIR)/clock_[file rootname [file tail $::env(CLOCK_DB)]]_$clock_corner.rpt
}
file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file "Clock tree of $design, [file tail $::env(CLOCK_DB)], corner $clock_corner, mode $::env(SIGNOFF_MODE)"
puts $file "Parasitics $parasitics. Rise arrivals at clock pins in ps, without OCV derates."
if {[dict size $block_views]} {
    puts $file "A partition's registers are its clock pin plus the min and max clock tree"
    puts $file "path of its Liberty view."
}
puts $file "No bar is applied. Sign-off's clocks check judges clock slew and port skew."
foreach line $lines {
    puts $file $line
}
close $file

# The timer's own skew figure, for comparison with the arrival spread.
# Its -clocks option fails in this OpenSTA build (the variable clks is
# never set), so it reports all clocks at once.
set file [open $report_file a]
puts $file "\nThe timer's report_clock_skew -setup, which adds the setup uncertainty and"
puts $file "counts clock gate pins as well as registers:"
close $file
report_clock_skew -setup -include_internal_latency >> $report_file

foreach summary $summaries {
    puts $summary
}
puts "clock_report: report in $report_file"
if {$failures} {
    puts "clock_report: FAIL, $failures clocks without a built tree"
    exit 1
}
