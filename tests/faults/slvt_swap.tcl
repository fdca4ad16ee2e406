# ======================================================================
# slvt_swap.tcl  Deliberate test bug: half of the cells moved to SLVT
# ======================================================================
# Swaps every second LVT logic cell of the placed database for its SLVT
# twin, which puts the SLVT share far over 32%. The VT share check must
# then fail.

set database build/sdf_part/results/asap7/sdf_part/base/3_place.odb
read_db $database
set block [ord::get_db_block]
set db    [ord::get_db]

set swapped 0
set index   0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem] || [string match TAPCELL* $name]} {
        continue
    }
    if {[incr index] % 2} {
        continue
    }
    set twin [$db findMaster "${stem}SL"]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
write_db $database
puts "slvt_swap: $swapped cells swapped to SLVT"
