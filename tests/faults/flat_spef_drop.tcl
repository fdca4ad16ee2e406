#!/usr/bin/env tclsh
# ======================================================================
# flat_spef_drop.tcl  Deliberate test bug: partition SPEF missing one net
# ======================================================================
# Copies the partition SPEF without the parasitics of one net (by default
# the stream input cs_word0[0]). OUT may be IN, to damage the file in
# place. Flat timing with this copy must stop with a loaded net that
# lacks parasitics and exit nonzero.

if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: tclsh tests/faults/flat_spef_drop.tcl IN.spef OUT.spef \[NET\]"
    exit 2
}
lassign $argv source target net
if {$net eq ""} {
    set net {cs_word0[0]}
}

set input [open $source r]
set text [read $input]
close $input

# The net is named through the name map where the SPEF has one.
set reference $net
foreach {line index name} [regexp -all -inline -line {^(\*\d+) (\S+)$} $text] {
    if {$name eq $net} {
        set reference $index
        break
    }
}

set output  [open $target w]
set dropped 0
set skip    0
foreach line [split $text \n] {
    if {[regexp {^\*D_NET (\S+)} $line -> name] && $name eq $reference} {
        set skip 1
        incr dropped
    }
    if {!$skip} {
        puts $output $line
    }
    if {$skip && [string match {\*END*} $line]} {
        set skip 0
    }
}
close $output

if {$dropped != 1} {
    puts stderr "flat_spef_drop: net $net ($reference) not found in $source"
    exit 1
}
puts "flat_spef_drop: $target lacks the parasitics of $net ($reference)"
