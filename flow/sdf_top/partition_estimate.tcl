# ======================================================================
# partition_estimate.tcl  Estimated sdf_part LEF and Liberty for trials
# ======================================================================
#
# tclsh flow/sdf_top/partition_estimate.tcl OUT_DIR
#
# The views stand in for the placed partition until its own abstract
# exists. Every figure below is an estimate and not a measured result.

set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
    puts stderr "usage: tclsh partition_estimate.tcl OUT_DIR"
    exit 1
}
file mkdir $out_dir

# ----------------------------------------------------------------------
# Outline and budgets
# ----------------------------------------------------------------------
set width          177.984
set height          91.260
set pin_depth        0.384
set pin_width        0.024
set input_setup_ps     600
set input_hold_ps        0
set output_slow_ps     400
set output_typical_ps  250
set output_fast_ps     100
set output_slew_ps      20
set input_cap_ff       1.0
set clock_cap_ff       4.0

# ----------------------------------------------------------------------
# Ports: name, direction, width, edge
# ----------------------------------------------------------------------
# Stream pins lie on the master's north edge; every other pin faces the
# spine, which is the master's south edge.
set ports {
    {cs_valid        input   2 north}
    {cs_start        input   1 north}
    {cs_end          input   1 north}
    {cs_word0        input  48 north}
    {cs_word1        input  48 north}
    {cfg_valid       input   1 south}
    {cfg_addr        input   3 south}
    {cfg_data        input  20 south}
    {rst_n           input   1 south}
    {scan_en         input   1 south}
    {scan_in         input   4 south}
    {clk             input   1 south}
    {scan_out        output  4 south}
    {sts_ready       output  1 south}
    {sts_accept      output  1 south}
    {sts_frame_error output  1 south}
    {sts_seed_drop   output  2 south}
    {sts_cell_drop   output  2 south}
    {sts_queue_drop  output  2 south}
    {res_valid       output  1 south}
    {res_data        output 48 south}
}

proc bit_names {name bits} {
    if {$bits == 1} { return [list $name] }
    set names {}
    for {set i 0} {$i < $bits} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
set edge_bits [dict create north {} south {}]
foreach port $ports {
    lassign $port name direction bits edge
    foreach bit [bit_names $name $bits] {
        dict lappend edge_bits $edge [list $bit [string toupper $direction]]
    }
}

set lef [open $out_dir/sdf_part.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO sdf_part"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN sdf_part 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"

# Signal pins sit on M5 tracks, spread evenly along their edge.
set track 0.048
dict for {edge bits} $edge_bits {
    set count [llength $bits]
    set step [expr {floor(($width - 4.0) / $count / $track) * $track}]
    set first [expr {floor(($width - $step * ($count - 1)) / 2.0 / $track) * $track + 0.012}]
    set index 0
    foreach entry $bits {
        lassign $entry bit direction
        set x [expr {$first + $index * $step}]
        if {$edge eq "north"} {
            set y0 [expr {$height - $pin_depth}]
            set y1 $height
        } else {
            set y0 0.0
            set y1 $pin_depth
        }
        puts $lef "  PIN $bit"
        puts $lef "    DIRECTION $direction ;"
        puts $lef "    USE [expr {$bit eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
        puts $lef "    PORT"
        puts $lef "      LAYER M5 ;"
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" \
            [expr {$x - $pin_width / 2}] $y0 [expr {$x + $pin_width / 2}] $y1]
        puts $lef "    END"
        puts $lef "  END $bit"
        incr index
    }
}

# Supply pins follow the stock block grid: M6 pairs on a 5.4 um pitch.
set strap_width 0.288
set strap_pitch 5.4
foreach {net use offset} {VDD POWER 0.513 VSS GROUND 0.897} {
    puts $lef "  PIN $net"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M6 ;"
    for {set y $offset} {$y + $strap_width < $height - 0.5} {set y [expr {$y + $strap_pitch}]} {
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" 0.0 $y $width [expr {$y + $strap_width}]]
    }
    puts $lef "    END"
    puts $lef "  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
    puts $lef "    LAYER $layer ;"
    puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" 0.0 $pin_depth $width [expr {$height - $pin_depth}]]
}
puts $lef "    LAYER M6 ;"
for {set y [expr {0.897 + $strap_width + 0.096}]} {$y < $height} {set y [expr {$y + $strap_pitch}]} {
    set top [expr {min($y + $strap_pitch - 2 * $strap_width - 3 * 0.096, $height)}]
    puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" 0.0 $y $width $top]
}
puts $lef "  END"
puts $lef "END sdf_part"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# ----------------------------------------------------------------------
# Liberty, one file a corner
# ----------------------------------------------------------------------
proc scalar {name value} {
    return "        $name (scalar) { values (\"$value\"); }"
}

foreach {corner output_ps temperature voltage} [list \
        slow $output_slow_ps    100 0.63 \
        typ  $output_typical_ps   0 0.70 \
        fast $output_fast_ps     25 0.77] {
    set lib [open $out_dir/sdf_part_$corner.lib w]
    puts $lib "library (sdf_part_estimate_$corner) {"
    puts $lib "  delay_model : table_lookup;"
    puts $lib "  capacitive_load_unit (1,ff);"
    puts $lib "  current_unit : \"1mA\";"
    puts $lib "  leakage_power_unit : \"1pW\";"
    puts $lib "  pulling_resistance_unit : \"1kohm\";"
    puts $lib "  time_unit : \"1ps\";"
    puts $lib "  voltage_unit : \"1V\";"
    puts $lib "  input_threshold_pct_fall : 50;"
    puts $lib "  input_threshold_pct_rise : 50;"
    puts $lib "  output_threshold_pct_fall : 50;"
    puts $lib "  output_threshold_pct_rise : 50;"
    puts $lib "  slew_lower_threshold_pct_fall : 10;"
    puts $lib "  slew_lower_threshold_pct_rise : 10;"
    puts $lib "  slew_upper_threshold_pct_fall : 90;"
    puts $lib "  slew_upper_threshold_pct_rise : 90;"
    puts $lib "  nom_process : 1;"
    puts $lib "  nom_temperature : $temperature;"
    puts $lib "  nom_voltage : $voltage;"
    foreach port $ports {
        lassign $port name direction bits edge
        if {$bits > 1} {
            puts $lib "  type (bus_$bits) {"
            puts $lib "    base_type : array;"
            puts $lib "    data_type : bit;"
            puts $lib "    bit_width : $bits;"
            puts $lib "    bit_from : [expr {$bits - 1}];"
            puts $lib "    bit_to : 0;"
            puts $lib "    downto : true;"
            puts $lib "  }"
        }
    }
    puts $lib "  cell (sdf_part) {"
    puts $lib [format "    area : %.3f;" [expr {$width * $height}]]
    puts $lib "    interface_timing : true;"
    foreach port $ports {
        lassign $port name direction bits edge
        set group [expr {$bits > 1 ? "bus" : "pin"}]
        puts $lib "    $group ($name) {"
        if {$bits > 1} { puts $lib "      bus_type : bus_$bits;" }
        puts $lib "      direction : $direction;"
        if {$name eq "clk"} {
            puts $lib "      clock : true;"
            puts $lib "      capacitance : $clock_cap_ff;"
        } elseif {$direction eq "input"} {
            puts $lib "      capacitance : $input_cap_ff;"
            foreach {type value} [list setup_rising $input_setup_ps hold_rising $input_hold_ps] {
                puts $lib "      timing () {"
                puts $lib "        related_pin : \"clk\";"
                puts $lib "        timing_type : $type;"
                puts $lib [scalar rise_constraint $value]
                puts $lib [scalar fall_constraint $value]
                puts $lib "      }"
            }
        } else {
            puts $lib "      max_capacitance : 40;"
            puts $lib "      timing () {"
            puts $lib "        related_pin : \"clk\";"
            puts $lib "        timing_type : rising_edge;"
            puts $lib [scalar cell_rise $output_ps]
            puts $lib [scalar cell_fall $output_ps]
            puts $lib [scalar rise_transition $output_slew_ps]
            puts $lib [scalar fall_transition $output_slew_ps]
            puts $lib "      }"
        }
        puts $lib "    }"
    }
    puts $lib "  }"
    puts $lib "}"
    close $lib
}
