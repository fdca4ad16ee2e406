# ======================================================================
# view_check.tcl  Partition clock insertion delay in its Liberty views
# ======================================================================
#
# tclsh flow/sdf_top/view_check.tcl LIBERTY ...
#
# The top's tree builder balances the partitions' own flops against the
# top's registers only if each view carries the partition's insertion
# delay on clk as min_clock_tree_path and max_clock_tree_path arcs. A view
# written from a partition without its tree has no such arcs, or an
# early insertion of zero, and the tree would then be balanced to the clk
# pins instead of the flops behind them.

proc partition_view_check {liberty} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel

    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text found]} {
        error "view_check: $liberty has no pin clk"
    }
    set start [lindex $found 1]
    set end [string first "pin" [string range $text [expr {$start + 1}] end]]
    set block [string range $text $start [expr {$end < 0 ? [string length $text] : $start + $end}]]

    set delays [dict create]
    foreach side {min max} {
        set values {}
        set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;(.*?)\}\s*\}\s*\}} $side]
        foreach {- arc} [regexp -all -inline $pattern $block] {
            foreach {- numbers} [regexp -all -inline {values\s*\(\s*"([^)]*)"\s*\)} $arc] {
                foreach number [split [string map {"\"" "" "," " " "\\" " "} $numbers]] {
                    if {$number ne ""} {
                        lappend values $number
                    }
                }
            }
        }
        if {[llength $values] == 0} {
            error "view_check: $liberty gives clk no ${side}_clock_tree_path, so the view carries no insertion delay"
        }
        dict set delays $side [tcl::mathfunc::$side {*}$values]
    }

    set early [dict get $delays min]
    set late  [dict get $delays max]
    if {$early <= 0.0 || $late < $early} {
        error [format "view_check: %s gives clk an insertion delay of %.1f to %.1f ps, which a partition with its clock tree cannot have" \
            $liberty $early $late]
    }
    return [list $early $late]
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    set failed 0
    foreach liberty $argv {
        if {[catch {partition_view_check $liberty} result]} {
            puts stderr $result
            set failed 1
        } else {
            lassign $result early late
            puts [format "view_check: %s clk insertion %.1f to %.1f ps" $liberty $early $late]
        }
    }
    exit $failed
}
