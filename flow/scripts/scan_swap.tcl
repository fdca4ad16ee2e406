# ======================================================================
# scan_swap.tcl  Replace plain flops with scan flops
# ======================================================================
# scan_replace does not serve ASAP7, so each DFFHQNxN becomes the SDFHxN
# of the same threshold voltage by odb, keeping its name and nets. Both
# have only QN, so the function is unchanged with SE low. SE goes to
# scan_en. SI is tied to the flop's own D until scan_stitch.tcl builds
# the chains after global placement, which leaves no input floating and
# adds no cell.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: scan_en drives no net"
}

set swapped 0
set others  {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
            lappend others "[$inst getName] ($master_name)"
        }
        continue
    }

    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${drive} in the $flavour library"
    }

    set name     [$inst getName]
    set data     [[$inst findITerm D] getNet]
    set clock    [[$inst findITerm CLK] getNet]
    set output   [[$inst findITerm QN] getNet]
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]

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
    error "scan_swap: [llength $others] flops have no scan twin, first [lrange $others 0 4]"
}
puts "scan_swap: $swapped flops replaced with scan flops"
