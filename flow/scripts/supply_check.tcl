# ======================================================================
# supply_check.tcl  Supply connections and grid continuity
# ======================================================================
# Sourced after the grid is built and after each placement step. Any
# cell with a floating supply pin, or a grid with an island, stops the
# flow.

set block [ord::get_db_block]

global_connect

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "supply_check: [llength $floating] supply pins unconnected, first [lrange $floating 0 4]"
}

# The grid alone is checked here, since cells touch the rails only once
# they are legalized. post_detail_place.tcl checks the cells too.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName] -floorplanning
    }
}
puts "supply_check: every supply pin on its net, grid continuous"
