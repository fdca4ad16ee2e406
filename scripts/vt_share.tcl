# ======================================================================
# vt_share.tcl  Threshold-voltage mix of a database's cells
# ======================================================================
#
# VT_SHARE_DB=DB.odb [CHECK_MARK=FILE] openroad -exit scripts/vt_share.tcl
#
# Counts the standard cells of each flavour (suffix _L, _R, _SL of the
# ASAP7 names), leaving out macros and physical-only cells (taps, fill,
# decap). The specification allows at most 32% SLVT cells on each level.
# With CHECK_MARK set the file is written only when the share is met.

set slvt_limit_pct 32.0

read_db $::env(VT_SHARE_DB)
set block [ord::get_db_block]

set counts [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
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
}
if {$total == 0} {
    error "vt_share: no standard cells in $::env(VT_SHARE_DB)"
}

puts "vt_share: [file tail $::env(VT_SHARE_DB)], $total cells"
dict for {flavour count} $counts {
    puts [format "vt_share:   %-5s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_pct > $slvt_limit_pct} {
    puts [format "vt_share: FAIL, SLVT %.1f%% of cells, limit %.0f%%" $slvt_pct $slvt_limit_pct]
    exit 1
}
puts [format "vt_share: PASS, SLVT %.1f%% of cells, limit %.0f%%" $slvt_pct $slvt_limit_pct]

if {[info exists ::env(CHECK_MARK)]} {
    set mark [open $::env(CHECK_MARK) w]
    puts $mark [format "slvt_pct %.2f" $slvt_pct]
    close $mark
}
