# ======================================================================
# post_global_route.tcl  Clock and timing figures after global routing
# ======================================================================

source $::env(TOP_HOOKS)/clock_report.tcl
clock_report 5_1_grt

# Stream runs of streams 3 to 5
# Each half run should cross its partition straight on M7. A half run
# whose route is over 1.2 times its pins' half perimeter is listed.
set stream_block [ord::get_db_block]
set stream_layers {}
set layer_index 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend stream_layers $layer_index
    }
    incr layer_index
}
set stream_count   0
set stream_detours 0
set stream_route   0.0
set stream_hpwl    0.0
foreach inst [$stream_block getInsts] {
    if {![regexp {^cs[345]_.*_repeater$} [$inst getName]]} {
        continue
    }
    foreach pin {A Y} {
        set net [[$inst findITerm $pin] getNet]
        set lengths [grt::route_layer_lengths $net]
        set route 0.0
        foreach index $stream_layers {
            set route [expr {$route + [lindex $lengths $index] / 1000.0}]
        }
        set box [$net getTermBBox]
        set hpwl [expr {([$box dx] + [$box dy]) / 1000.0}]
        incr stream_count
        set stream_route [expr {$stream_route + $route}]
        set stream_hpwl  [expr {$stream_hpwl + $hpwl}]
        if {$route > 1.2 * $hpwl} {
            incr stream_detours
            utl::info FLW 9242 [format "post_global_route: detour %s, %.1f um against a half perimeter of %.1f um" \
                [$net getName] $route $hpwl]
        }
    }
}
if {$stream_count != 600} {
    utl::error FLW 9243 "post_global_route: $stream_count stream half runs, 600 expected"
}
utl::info FLW 9244 [format "post_global_route: %d stream half runs, %.0f um routed against %.0f um of half perimeters, %d over 1.2 times" \
    $stream_count $stream_route $stream_hpwl $stream_detours]
