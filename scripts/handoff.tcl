#!/usr/bin/env tclsh
# ======================================================================
# handoff.tcl  Hand-off views of both levels from signed-off databases
# ======================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

# ----------------------------------------------------------------------
# Constraints of one mode (openroad session)
# ----------------------------------------------------------------------
# The SDC is read as sign-off reads it, with the tree built and the mode
# in SIGNOFF_MODE, and written out resolved: the port budgets then stand
# as delays from the register clock pin nearest the mean arrival.
proc write_mode_constraints {} {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(HANDOFF_DB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(HANDOFF_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -no_timestamp $::env(HANDOFF_OUT)

    set text [read_text $::env(HANDOFF_OUT)]
    set channel [open $::env(HANDOFF_OUT) w]
    puts $channel "# $::env(DESIGN_NAME), mode $::env(SIGNOFF_MODE), written by scripts/handoff.tcl."
    puts $channel "# Times are in ps and capacitances in fF, the kit's Liberty units."
    puts -nonewline $channel $text
    close $channel
    puts "handoff: $::env(SIGNOFF_MODE) constraints written to $::env(HANDOFF_OUT)"
}

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------
proc fail {message} {
    puts stderr "handoff: $message"
    exit 1
}

proc sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

proc relative {path} {
    set prefix $::root/
    if {[string first $prefix $path] == 0} {
        return [string range $path [string length $prefix] end]
    }
    return $path
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# One openroad session through the flow's run target, logged under the
# work folder. A session that ends without its output fails here.
proc flow_session {level stem outputs arguments} {
    set config [dict get $::levels $level config]
    set log $::work/$stem.log
    set command [list make -C $::env(FLOW_HOME) --no-print-directory \
        DESIGN_CONFIG=$config WORK_HOME=$::work/$level PROJECT_ROOT=$::root \
        NUM_CORES=$::cores RUN_LOG_NAME_STEM=$stem {*}$arguments run]
    puts "handoff: $stem"
    if {[catch {exec {*}$command >& $log}]} {
        fail "$stem failed, log $log"
    }
    foreach output $outputs {
        if {![file exists $output]} {
            fail "$stem wrote no [file tail $output], log $log"
        }
    }
}

# Manifest row of one file
proc record {file source made} {
    lappend ::rows [list $file $source $made]
}

# Whether a partition view equals the one that the top signed off with
proc signed_view {path} {
    set key build/sdf_top/part_views/[file tail $path]
    set inputs [dict get $::levels sdf_top inputs]
    if {![dict exists $inputs $key]} {
        return "not among the top's sign-off inputs"
    }
    if {[dict get $inputs $key] eq [sha256 $path]} {
        return "equal to the view the top signed off with"
    }
    return "differs from the view the top signed off with"
}

proc copy {level from to made} {
    file copy -force $from $to
    record $to [dict get $::levels $level source] $made
}

# ----------------------------------------------------------------------
# Orchestration (tclsh)
# ----------------------------------------------------------------------
proc main {arguments} {
    set usage "usage: tclsh scripts/handoff.tcl OUT_DIR \[--cores N\] \[--work DIR\]"
    set ::out ""
    set cores 4
    set work ""
    while {[llength $arguments]} {
        set arguments [lassign $arguments word]
        switch -- $word {
            --cores - --work {
                if {![llength $arguments]} {
                    fail $usage
                }
                set arguments [lassign $arguments value]
                set [string range $word 2 end] $value
            }
            default {
                if {[string match -* $word] || $::out ne ""} {
                    fail $usage
                }
                set ::out [file normalize $word]
            }
        }
    }
    if {$::out eq ""} {
        fail $usage
    }
    set ::cores $cores
    if {$work eq ""} {
        set work $::out/../handoff_work
    }
    set ::work [file normalize $work]
    if {![info exists ::env(FLOW_HOME)]} {
        set ::env(FLOW_HOME) /opt/orfs/flow
    }
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    set started [clock seconds]
    package require json

    # ------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------
    set build $::root/build
    set ::levels [dict create \
        sdf_part [dict create \
            results $build/sdf_part/results/asap7/sdf_part/base \
            config  $::root/flow/sdf_part/config.mk \
            sdc     $::root/constraints/sdf_part.sdc \
            signoff $build/signoff/sdf_part] \
        sdf_top [dict create \
            results $build/sdf_top/results/asap7/sdf_top/base \
            config  $::root/flow/sdf_top/config.mk \
            sdc     $::root/constraints/sdf_top.sdc \
            signoff $build/signoff/sdf_top]]
    set corners {slow SS typ TT fast FF}

    set missing {}
    dict for {level settings} $::levels {
        set results [dict get $settings results]
        set signoff [dict get $settings signoff]
        set needed [list [dict get $settings sdc] $signoff/report.json]
        foreach suffix {odb gds v spef} {
            lappend needed $results/6_final.$suffix
        }
        foreach {corner name} $corners {
            lappend needed $signoff/parasitics/$name.spef
        }
        foreach file $needed {
            if {![file isfile $file]} {
                lappend missing [relative $file]
            }
        }
    }
    foreach file {fakeregfile_128x64.lib fakeregfile_128x64_fast.lib} {
        if {![file isfile $build/views/$file]} {
            lappend missing [relative $build/views/$file]
        }
    }
    if {[llength $missing]} {
        fail "missing inputs:\n  [join $missing "\n  "]"
    }

    # ------------------------------------------------------------------
    # Signed-off databases
    # ------------------------------------------------------------------
    # Each level's sign-off report must name the database and GDS that are
    # here, and the top's the partition GDS that it merged. A verdict
    # other than PASS is written into the manifest and does not stop the
    # hand-off.
    if {[catch {exec git -C $::root describe --always --dirty --abbrev=12} ::commit]} {
        set ::commit unknown
    }
    set header {}
    dict for {level settings} $::levels {
        set results [dict get $settings results]
        set signoff [dict get $settings signoff]
        set report [json::json2dict [read_text $signoff/report.json]]
        set inputs [dict get $report inputs]
        set checked [list $results/6_final.odb $results/6_final.gds]
        if {$level eq "sdf_top"} {
            lappend checked [dict get $::levels sdf_part results]/6_final.gds
        }
        foreach file $checked {
            set key [relative $file]
            if {![dict exists $inputs $key]} {
                fail "[relative $signoff]/report.json does not name $key"
            }
            if {[dict get $inputs $key] ne [sha256 $file]} {
                fail "$key is not the file that [relative $signoff] signed off"
            }
        }
        set verdict [dict get $report verdict]
        if {$verdict ne "PASS"} {
            puts stderr "handoff: the $level sign-off says $verdict, so this hand-off is not signed off"
        }
        set odb_sha [sha256 $results/6_final.odb]
        set built "not recorded"
        if {[file exists $results/6_final.commit]} {
            set built [string trim [read_text $results/6_final.commit]]
        }
        dict set ::levels $level inputs $inputs
        dict set ::levels $level source "[relative $results/6_final.odb] [string range $odb_sha 0 15]"
        dict set ::levels $level flow "flow final stage, commit $built"
        dict set ::levels $level extraction "signoff [dict get $report version] extraction in [relative $signoff], $verdict"
        lappend header [format "%-15s %s sha256 %s, final stage at commit %s, sign-off %s (signoff %s, %s)" \
            $level [relative $results/6_final.odb] $odb_sha $built $verdict [dict get $report version] [relative $signoff]]
    }

    # The top's GDS must be merged: its top cell holds six copies of a
    # partition that has layout.
    set top_results [dict get $::levels sdf_top results]
    set gds_check {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
part = layout.cell("sdf_part")
if tops != ["sdf_top"] or part is None or part.bbox().empty():
    sys.exit("top cells %s, sdf_part %s" % (tops, "missing" if part is None else "bbox %s" % part.bbox()))
copies = sum(inst.size() for inst in layout.cell("sdf_top").each_inst() if inst.cell.name == "sdf_part")
print(copies)
}
    if {[catch {exec $python -c $gds_check $top_results/6_final.gds} copies] || $copies != 6} {
        fail "the top's GDS is no merged layout of six partitions: $copies"
    }

    # The final netlists: the partition's holds its module alone, and each
    # of the top's six copies sits in a scan chain.
    set part_netlist [read_text [dict get $::levels sdf_part results]/6_final.v]
    set top_netlist [read_text $top_results/6_final.v]
    if {[regexp -all {(?w)^module sdf_part\M} $part_netlist] != 1 || [regexp -all {(?w)^module } $part_netlist] != 1} {
        fail "the partition's final netlist does not hold sdf_part alone"
    }
    set copies 0
    foreach {- name connections} [regexp -all -inline {(?w)^\s*sdf_part\s+(\S+)\s*\(([^;]*)\);} $top_netlist] {
        incr copies
        foreach port {scan_in scan_out} {
            if {![regexp "\\.$port\\((\[^()\]*)\\)" $connections - nets] || [string trim $nets] eq "" ||
                [regexp {'[bh]} $nets]} {
                fail "partition copy $name has no stitched $port in the top's final netlist"
            }
        }
    }
    if {$copies != 6} {
        fail "the top's final netlist holds $copies partition copies, not 6"
    }

    # ------------------------------------------------------------------
    # Output folders
    # ------------------------------------------------------------------
    # A folder is emptied only when it holds a hand-off or nothing.
    foreach folder [list $::out $::work] {
        if {[file isdirectory $folder] && [llength [glob -nocomplain -directory $folder *]] &&
            ![file exists $folder/manifest.tsv] && [file tail $folder] ne "handoff_work"} {
            fail "$folder holds no hand-off, so it is left as it is"
        }
    }
    file delete -force $::out $::work
    file mkdir $::out/partition $::out/subsystem $::work
    set ::rows {}
    set session "handoff.tcl at commit $::commit"
    source $::root/flow/sdf_top/view_check.tcl

    # ------------------------------------------------------------------
    # Partition
    # ------------------------------------------------------------------
    set results [dict get $::levels sdf_part results]
    set folder $::out/partition
    set view_arguments [list VIEWS_DB=$results/6_final.odb VIEWS_SPEF=$results/6_final.spef VIEWS_TREE=1 \
        VIEWS_SDC=[dict get $::levels sdf_part sdc] VIEWS_DIR=$folder \
        RUN_SCRIPT=$::root/flow/sdf_top/partition_views.tcl]
    foreach {corner name} $corners {
        set extra {}
        if {$corner eq "typ"} {
            set extra [list {TYP_LIB_FILES=$(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)}]
        }
        set outputs [list $folder/sdf_part_$corner.lib]
        if {$corner eq "slow"} {
            lappend outputs $folder/sdf_part.lef
        }
        flow_session sdf_part handoff_views_sdf_part_$corner $outputs \
            [list CORNERS=$corner {*}$extra {*}$view_arguments]
        lassign [partition_view_check $folder/sdf_part_$corner.lib] early late
        record $folder/sdf_part_$corner.lib [dict get $::levels sdf_part source] \
            [format "%s, partition_views.tcl %s session, clk insertion %.1f to %.1f ps, %s" \
                $session $corner $early $late [signed_view $folder/sdf_part_$corner.lib]]
    }
    record $folder/sdf_part.lef [dict get $::levels sdf_part source] \
        "$session, partition_views.tcl slow session, [signed_view $folder/sdf_part.lef]"

    foreach mode {func shift} {
        set sdc $folder/sdf_part_$mode.sdc
        flow_session sdf_part handoff_sdc_sdf_part_$mode [list $sdc] [list \
            RUN_SCRIPT=$::root/scripts/handoff.tcl HANDOFF_MODE=1 SIGNOFF_MODE=$mode \
            HANDOFF_DB=$results/6_final.odb HANDOFF_SPEF=$results/6_final.spef \
            HANDOFF_SDC=[dict get $::levels sdf_part sdc] HANDOFF_OUT=$sdc]
        record $sdc [dict get $::levels sdf_part source] "$session, $mode mode with port budgets"
    }

    copy sdf_part $results/6_final.gds $folder/sdf_part.gds [dict get $::levels sdf_part flow]
    copy sdf_part $results/6_final.v $folder/sdf_part.v [dict get $::levels sdf_part flow]
    set signoff [dict get $::levels sdf_part signoff]
    foreach {corner name} $corners {
        copy sdf_part $signoff/parasitics/$name.spef $folder/sdf_part_$corner.spef \
            "[dict get $::levels sdf_part extraction], corner $name"
    }

    # ------------------------------------------------------------------
    # Subsystem
    # ------------------------------------------------------------------
    # The top's views read the partition's hand-off views, as its flow
    # read the same views of the same database.
    set results [dict get $::levels sdf_top results]
    set folder $::out/subsystem
    set top_arguments [list PART_VIEWS=$::out/partition]
    set view_arguments [list VIEWS_DB=$results/6_final.odb VIEWS_SPEF=$results/6_final.spef VIEWS_TREE=1 \
        VIEWS_SDC=[dict get $::levels sdf_top sdc] VIEWS_DIR=$folder \
        RUN_SCRIPT=$::root/flow/sdf_top/partition_views.tcl]
    foreach {corner name} $corners {
        set extra {}
        if {$corner eq "typ"} {
            set extra [list {TYP_LIB_FILES=$(TC_NLDM_LIB_FILES) $(PART_VIEWS)/sdf_part_typ.lib}]
        }
        set outputs [list $folder/sdf_top_$corner.lib]
        if {$corner eq "slow"} {
            lappend outputs $folder/sdf_top.lef
        }
        flow_session sdf_top handoff_views_sdf_top_$corner $outputs \
            [list CORNERS=$corner {*}$extra {*}$top_arguments {*}$view_arguments]
        lassign [partition_view_check $folder/sdf_top_$corner.lib] early late
        record $folder/sdf_top_$corner.lib [dict get $::levels sdf_top source] \
            [format "%s, partition_views.tcl %s session, clk insertion %.1f to %.1f ps" $session $corner $early $late]
    }
    record $folder/sdf_top.lef [dict get $::levels sdf_top source] "$session, partition_views.tcl slow session"

    foreach mode {func shift} {
        set sdc $folder/sdf_top_$mode.sdc
        flow_session sdf_top handoff_sdc_sdf_top_$mode [list $sdc] [list {*}$top_arguments \
            RUN_SCRIPT=$::root/scripts/handoff.tcl HANDOFF_MODE=1 SIGNOFF_MODE=$mode \
            HANDOFF_DB=$results/6_final.odb HANDOFF_SPEF=$results/6_final.spef \
            HANDOFF_SDC=[dict get $::levels sdf_top sdc] HANDOFF_OUT=$sdc]
        record $sdc [dict get $::levels sdf_top source] "$session, $mode mode with port budgets"
    }

    # Merged GDS, and the flat netlist with the partition's module ahead
    # of the top's
    copy sdf_top $results/6_final.gds $folder/sdf_top.gds [dict get $::levels sdf_top flow]
    set flat $folder/sdf_top_flat.v
    set channel [open $flat w]
    puts $channel "// sdf_top and its six sdf_part copies: both final netlists, scan stitched."
    puts $channel "// Written by scripts/handoff.tcl at commit $::commit."
    puts -nonewline $channel $part_netlist
    puts -nonewline $channel $top_netlist
    close $channel
    record $flat "[dict get $::levels sdf_top source]; [dict get $::levels sdf_part source]" \
        "$session, from both final netlists ([dict get $::levels sdf_top flow])"

    # Parasitics: the top's, and one file for each partition copy, hard
    # links of the partition's own extraction. Each corner gets a read
    # script for a session with that corner alone loaded, as sign-off
    # times them.
    set top_signoff [dict get $::levels sdf_top signoff]
    set part_signoff [dict get $::levels sdf_part signoff]
    foreach {corner name} $corners {
        copy sdf_top $top_signoff/parasitics/$name.spef $folder/sdf_top_$corner.spef \
            "[dict get $::levels sdf_top extraction], corner $name"
        set reads $folder/sdf_top_parasitics_$corner.tcl
        set channel [open $reads w]
        puts $channel "# Parasitics of sdf_top and its six sdf_part copies at the $corner corner,"
        puts $channel "# for a session with that corner alone. Written by scripts/handoff.tcl."
        puts $channel "read_spef sdf_top_$corner.spef"
        for {set index 0} {$index < 6} {incr index} {
            set copy $folder/u_part_${index}_$corner.spef
            if {$index == 0} {
                file copy $part_signoff/parasitics/$name.spef $copy
            } else {
                file link -hard $copy $folder/u_part_0_$corner.spef
            }
            record $copy [dict get $::levels sdf_part source] \
                "[dict get $::levels sdf_part extraction], corner $name, for u_part\[$index\]"
            puts $channel "read_spef -path u_part\\\[$index\\\] u_part_${index}_$corner.spef"
        }
        close $channel
        record $reads - $session
    }

    # ------------------------------------------------------------------
    # Manifest
    # ------------------------------------------------------------------
    set manifest $::out/manifest.tsv
    set channel [open $manifest w]
    puts $channel "# Sundowner-SDF hand-off"
    puts $channel [format "# %-15s %s" written [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}]]
    puts $channel [format "# %-15s %s" commit $::commit]
    foreach line $header {
        puts $channel "# $line"
    }
    puts $channel "# The SPEF of a level at the three corners come from one extraction, since"
    puts $channel "# the kit's extraction rules hold one RC corner, and the six u_part files"
    puts $channel "# of a corner are hard links of one copy. The register file"
    puts $channel "# fakeregfile_128x64 is the kit's abstract view and has no layout in"
    puts $channel "# either GDS, and its Liberty is the kit's typical view."
    puts $channel "file\tbytes\tsha256\tsource\tmade_by"
    foreach row [lsort -index 0 $::rows] {
        lassign $row file source made
        puts $channel [join [list [string range $file [string length $::out/] end] \
            [file size $file] [sha256 $file] $source $made] "\t"]
    }
    close $channel

    puts "handoff: [llength $::rows] files under $::out, manifest [file tail $manifest],\
[expr {[clock seconds] - $started}] s"
}

if {[info exists ::env(HANDOFF_MODE)]} {
    write_mode_constraints
} else {
    main $argv
}
