# ======================================================================
# part_pins.tcl  Partition pins by edge and interface
# ======================================================================
# Stream pins go on the north edge. Configuration, records, status,
# clock, reset and scan go on the south edge, which faces the spine in
# both rows (the south row is placed MX). Every pin is on M5, the vertical
# layer that the top reaches from M7, on an M5 track clear of the grid's
# M5 straps.

namespace eval part_pins {

variable block [ord::get_db_block]
variable die   [$block getDieArea]
variable dbu   [$block getDbUnitsPerMicron]

variable die_left   [expr {double([$die xMin]) / $dbu}]
variable die_right  [expr {double([$die xMax]) / $dbu}]
variable die_bottom [expr {double([$die yMin]) / $dbu}]
variable die_top    [expr {double([$die yMax]) / $dbu}]

variable track_offset 0.012
variable track_pitch  0.048
variable pin_width    0.024
variable pin_depth    0.384
variable edge_margin  2.0

# M5 straps of the power grid, VDD then VSS in each pitch
variable strap_pitch   $::env(PDN_STRAP_PITCH)
variable strap_offset  $::env(PDN_M5_OFFSET)
variable strap_width   $::env(PDN_M5_WIDTH)
variable strap_spacing $::env(PDN_M5_SPACING)
variable strap_clear   [expr {$strap_offset - $pin_width}]
variable strap_end     [expr {$strap_offset + 2 * $strap_width + $strap_spacing + $pin_width}]

proc port_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    if {![llength $names]} {
        error "part_pins: no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

proc on_free_track {x} {
    variable track_offset
    variable track_pitch
    variable strap_pitch
    variable strap_clear
    variable strap_end
    set track [expr {round(($x - $track_offset) / $track_pitch)}]
    while 1 {
        set center [expr {$track_offset + $track * $track_pitch}]
        set phase  [expr {fmod($center, $strap_pitch)}]
        if {$phase < $strap_clear || $phase > $strap_end} {
            return $center
        }
        incr track
    }
}

proc place_edge {edge names} {
    variable die_left
    variable die_right
    variable die_bottom
    variable die_top
    variable edge_margin
    variable pin_width
    variable pin_depth
    set count [llength $names]
    set span  [expr {$die_right - $die_left - 2 * $edge_margin}]
    set step  [expr {$span / $count}]
    set y     [expr {$edge eq "north" ? $die_top : $die_bottom}]
    set last  -1.0
    set index 0
    foreach name $names {
        set x [on_free_track [expr {$die_left + $edge_margin + ($index + 0.5) * $step}]]
        if {$x <= $last} {
            error "part_pins: pins $name and its neighbour share a track"
        }
        place_pin -pin_name $name -layer M5 -location [list $x $y] \
            -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
        set last $x
        incr index
    }
    puts "part_pins: $count pins on the $edge edge, [format %.3f $step] um apart"
}

# ----------------------------------------------------------------------
# North edge: stream
# ----------------------------------------------------------------------
# Lane 0 to the west and lane 1 to the east of the framing bits.
set north [concat \
    [port_bits cs_word0*] \
    [port_bits cs_valid*] \
    [port_bits cs_start] \
    [port_bits cs_end] \
    [port_bits cs_word1*]]

place_edge north $north

# ----------------------------------------------------------------------
# South edge: spine interfaces
# ----------------------------------------------------------------------
# Configuration and status to the west, records to the east beside the
# sorter, with the clock between them near the middle of the edge.
set south [concat \
    [port_bits cfg_valid] \
    [port_bits cfg_addr*] \
    [port_bits cfg_data*] \
    [port_bits sts_*] \
    [port_bits scan_out*] \
    [port_bits rst_n] \
    [port_bits scan_en] \
    [port_bits scan_in*] \
    [port_bits clk] \
    [port_bits res_valid] \
    [port_bits res_data*]]

place_edge south $south

# ----------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------
set placed [expr {[llength $north] + [llength $south]}]
set ports  [llength [get_ports *]]
if {$placed != $ports} {
    error "part_pins: $placed of $ports ports placed"
}

}
