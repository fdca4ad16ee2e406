# ======================================================================
# vt_share.tcl  Threshold-voltage mix of a database's cells
# ======================================================================
#
# VT_SHARE_DB=DB.odb [CHECK_MARK=FILE] openroad -exit scripts/vt_share.tcl
#
# Counts the standard cells of each flavour (suffix _L, _R, _SL of the
# ASAP7 names), leaving out macros, hardened partitions and physical-only
# cells (taps, fill, decap), so that the top counts only its own cells.
# The specification allows at most 32% SLVT cells on each level, and
# flops, clock gates and clock tree cells must be LVT. With CHECK_MARK
# set the file is written only when both are met.

set slvt_limit_pct 32.0

read_db $::env(VT_SHARE_DB)
set block  [ord::get_db_block]
set design [$block getName]

# ----------------------------------------------------------------------
# Flavour counts
# ----------------------------------------------------------------------
# A clock tree cell is any cell with an input on a net of type CLOCK,
# which the tree builder's buffers, inverters and dummy loads all have.
set counts [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
set total    0
set blocks   0
set clocked  0
set wrong_vt {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr blocks
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
        error "vt_share: cell $name of [$inst getName] has no known flavour"
    }
    set flavour [dict get {L LVT R RVT SL SLVT SRAM SRAM} $flavour]
    dict incr counts $flavour
    incr total

    set clock_cell [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            set clock_cell 1
        }
    }
    if {$clock_cell} {
        incr clocked
        if {$flavour ne "LVT"} {
            lappend wrong_vt "[$inst getName] ($name)"
        }
    }
}
if {$total == 0} {
    error "vt_share: no standard cells in $::env(VT_SHARE_DB)"
}

puts "vt_share: $design, [file tail $::env(VT_SHARE_DB)], $total cells, $blocks macros left out"
dict for {flavour count} $counts {
    puts [format "vt_share:   %-5s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
set failures 0
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_pct > $slvt_limit_pct} {
    puts [format "vt_share: FAIL, SLVT %.1f%% of cells, limit %.0f%%" $slvt_pct $slvt_limit_pct]
    incr failures
} else {
    puts [format "vt_share: PASS, SLVT %.1f%% of cells, limit %.0f%%" $slvt_pct $slvt_limit_pct]
}

if {[llength $wrong_vt]} {
    puts "vt_share: FAIL, [llength $wrong_vt] of $clocked flops and clock cells not LVT, such as [join [lrange $wrong_vt 0 2] ", "]"
    incr failures
} else {
    puts "vt_share: PASS, all $clocked flops and clock cells LVT"
}

if {$failures} {
    exit 1
}
if {[info exists ::env(CHECK_MARK)]} {
    set mark [open $::env(CHECK_MARK) w]
    puts $mark [format "slvt_pct %.2f" $slvt_pct]
    close $mark
}
