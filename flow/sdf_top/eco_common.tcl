# ======================================================================
# eco_common.tcl  Parasitics, timing and net records of the ECOs
# ======================================================================

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# From the global routes, or extracted and read for each corner on its
# own after a placement estimate, so that the nets that the repair
# changes are estimated from placement.
proc eco_parasitics {stage tag} {
    if {$stage eq "global"} {
        estimate_parasitics -global_routing
        return
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
    write_spef $spef
    estimate_parasitics -placement
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
    }
}

proc eco_timing {report stage tag} {
    foreach corner [sta::scenes] {
        set setup [sta::worst_slack_scene $corner max]
        set hold  [sta::worst_slack_scene $corner min]
        set tns   [sta::total_negative_slack_scene_cmd $corner max]
        set line [format "%-6s %-5s setup %9.1f ps  TNS %11.1f ps  hold %9.1f ps" \
            $tag $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
        puts $report $line
        utl::info FLW 9151 "eco: $stage $line"
    }
    flush $report
}

# ----------------------------------------------------------------------
# Nets and their pins
# ----------------------------------------------------------------------
proc eco_net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@$x,$y,[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]"
    }
    return [lsort $pins]
}

proc eco_net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set signatures [$net getName] [eco_net_signature $net]
    }
    return $signatures
}

# Nets that are new or whose pins changed or moved lose their wires, so
# that the router connects them afresh. Returns their names.
proc eco_unroute_changed {block before} {
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [eco_net_signature $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend changed $name
    }
    return $changed
}

# Hold repair takes an adder's CON output for a load of its own SN pin
# and stops (ODB-1200), so the adders' carry nets are left alone.
proc eco_carry_nets {} {
    return [get_nets -of_objects [get_pins -of_objects \
        [get_cells -hierarchical -filter "ref_name =~ FAx1* || ref_name =~ HAxp5*"] -filter "lib_pin_name == CON"]]
}
