# ======================================================================
# part_eco.tcl  Routed-database ECO of the partition
# ======================================================================
# Run on 5_route.odb through the flow's run target; it writes the
# database back in place, so the finishing stage reads the patched one.

set database $::env(ECO_DB)
read_db $database
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Clock tree cells to LVT
# ----------------------------------------------------------------------
# The tree builder takes its dummy loads from every flavor it is given,
# and flops and clock buffers must be LVT. An SLVT cell and its LVT twin
# share the footprint and pins, so the swap needs no new routing.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin_name]} {
        continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    if {!$on_clock} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        utl::error FLW 9301 "part_eco: no LVT twin $twin_name for [$inst getName]"
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        utl::error FLW 9302 "part_eco: $twin_name differs in size from $name"
    }
    $inst swapMaster $twin
    incr swapped
}
utl::info FLW 9303 "part_eco: $swapped clock tree cells swapped from SLVT to LVT"

write_db $database
