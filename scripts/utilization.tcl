# ======================================================================
# utilization.tcl  Top-level utilization over the core
# ======================================================================
#
# UTILIZATION_DB=DB.odb [CHECK_MARK=FILE] openroad -exit scripts/utilization.tcl
#
# Cells, taps and macros over the core, the same count as sign-off's
# placement figure. The six partitions are macros at this level. The
# specification sets no utilization bar for the top, so the figure is
# reported only. The script fails when the database has no core or when
# a partition is missing or lies outside the core.

set partition_master sdf_part
set partition_count  6

read_db $::env(UTILIZATION_DB)
set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

proc um2 {area} {
    global dbu
    return [expr {$area / $dbu / $dbu}]
}

set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0 || [llength [$block getRows]] == 0} {
    puts "utilization: FAIL, [file tail $::env(UTILIZATION_DB)] has no core rows"
    exit 1
}

# ----------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------
# Fill and decap are left out, as in sign-off's cell area.
set areas  [dict create cells 0.0 taps 0.0 macros 0.0]
set counts [dict create cells 0 taps 0 macros 0]
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set kind taps
    } else {
        set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight]}]
    dict incr counts $kind
    if {$name eq $partition_master} {
        lappend partitions $inst
    }
}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
set misplaced {}
foreach inst $partitions {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misplaced [$inst getName]
    }
}
if {[llength $partitions] != $partition_count || [llength $misplaced]} {
    puts "utilization: FAIL, [llength $partitions] partitions of $partition_count found, [llength $misplaced] unplaced or outside the core [lrange $misplaced 0 5]"
    exit 1
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set used_area [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set util_pct  [expr {100.0 * $used_area / $core_area}]

puts "utilization: $design, [file tail $::env(UTILIZATION_DB)]"
foreach kind {cells taps macros} {
    puts [format "utilization:   %-7s %7d %12.1f um2" $kind [dict get $counts $kind] [um2 [dict get $areas $kind]]]
}
puts [format "utilization:   %-7s %7s %12.1f um2" core "" [um2 $core_area]]
puts [format "utilization: %.1f%% of the core, no bar in the specification" $util_pct]

if {[info exists ::env(CHECK_MARK)]} {
    set mark [open $::env(CHECK_MARK) w]
    puts $mark [format "utilization_pct %.2f" $util_pct]
    close $mark
}
