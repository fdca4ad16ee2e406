# ======================================================================
# pins.tcl  Pin sides and groups of sdf_top
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Partition columns and spine, from the placed partitions
# ----------------------------------------------------------------------
set columns [dict create]
set spine_bottom 0.0
set spine_top    1.0e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sdf_part"} continue
    regexp {\[(\d+)} [$inst getName] -> index
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    dict set columns [expr {$index % 3}] [list $x0 $x1]
    if {$index < 3} {
        set spine_top [expr {min($spine_top, [$box yMin] / double($dbu))}]
    } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax] / double($dbu))}]
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}

# ----------------------------------------------------------------------
# Streams, north edge
# ----------------------------------------------------------------------
# Stream k and stream k+3 share the column of partitions k and k+3, so
# that the south row's streams run straight down over the north row.
foreach column {0 1 2} {
    lassign [dict get $columns $column] x0 x1
    set south_stream [expr {$column + 3}]
    set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$x0 + 1.0}] [expr {$x1 - 1.0}]] \
        -pin_names [port_names [list "cs${column}_*" "cs${south_stream}_*"]]
}

# ----------------------------------------------------------------------
# Tower bus and candidates, spine ends
# ----------------------------------------------------------------------
set spine_range [format "%.3f-%.3f" [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}]]
set_io_pin_constraint -region "left:$spine_range" -pin_names [port_names {tower_in*}]
set_io_pin_constraint -region "right:$spine_range" -pin_names [port_names {tower_out* cand_*}]

# ----------------------------------------------------------------------
# AHB-Lite, clocks, resets and scan, south edge
# ----------------------------------------------------------------------
# Both groups sit under a channel of the south row, so that their nets
# reach the spine without crossing a partition.
lassign [dict get $columns 0] - west_channel_start
lassign [dict get $columns 1] west_channel_end east_channel_start
lassign [dict get $columns 2] east_channel_end
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $west_channel_start $west_channel_end] \
    -pin_names [port_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $east_channel_start $east_channel_end] \
    -pin_names [port_names {clk rst_n scan_en test_mode scan_in* scan_out*}]
