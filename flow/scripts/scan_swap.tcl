# ======================================================================
# scan_swap.tcl  Replace plain flops with scan flops
# ======================================================================
# scan_replace does not serve ASAP7, so each DFFHQNxN becomes the SDFHxN
# of the same threshold voltage by odb, keeping its name and nets. Both
# have only QN, so the function is unchanged with SE low. SE goes to
# scan_en. SI is tied to the flop's own D until the chains are stitched
# after global placement, which leaves no input floating and adds no
# cell. Both levels use this script.
#
# Synchronizer stages stay plain flops and out of the chains: the
# asynchronously cleared stages of sdf_reset_sync have no scan twin, and
# the two stages of every sdf_sync instance (u_*_sync) are left as they
# are. The partition has none.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 9121 "scan_en drives no net"
}

set swapped      0
set synchronizer 0
set others       {}
foreach inst [$block getInsts] {
    set master      [$inst getMaster]
    set master_name [$master getName]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* $master_name]} continue

    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {(^|[./])u_\w*sync\w*\.(stage1|stage2|q)\$} $name]} {
        incr synchronizer
        continue
    }
    if {[regexp {(^|[./])u_\w*(sync|catch)\w*\.(stage|rst_sync_n)} $name]
        && [string match DFFASRHQN* $master_name]} {
        incr synchronizer
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        lappend others "$name ($master_name)"
        continue
    }

    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    if {$scan_master eq "NULL"} {
        utl::error FLW 9122 "no SDFHx${drive} in the $flavour library"
    }

    set inst_name  [$inst getName]
    set data       [[$inst findITerm D] getNet]
    set clock      [[$inst findITerm CLK] getNet]
    set output     [[$inst findITerm QN] getNet]
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]

    [$scan_flop findITerm D]   connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm SE]  connect $scan_enable
    [$scan_flop findITerm SI]  connect $data
    if {$output ne "NULL"} {
        [$scan_flop findITerm QN] connect $output
    }
    $scan_flop setDoNotTouch $dont_touch
    incr swapped
}

if {[llength $others]} {
    utl::error FLW 9123 "[llength $others] flops are neither swappable nor synchronizer stages, first [lrange $others 0 4]"
}
utl::info FLW 9124 "scan_swap: $swapped flops replaced with scan flops, $synchronizer synchronizer stages kept"
