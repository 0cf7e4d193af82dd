#!/usr/bin/env tclsh
# Netlist moved to SLVT
#
# Usage: tclsh make_slvt.tcl INPUT_NETLIST OUTPUT_NETLIST

if {[llength $argv] != 2} {
    puts stderr "usage: make_slvt.tcl INPUT_NETLIST OUTPUT_NETLIST"
    exit 2
}
lassign $argv input output
set file [open $input r]
set text [read $file]
close $file

set count [regsub -all {(\m[A-Za-z0-9]+_ASAP7_75t)_(L|R)(\s)} $text {\1_SL\3} text]
if {$count == 0} {
    puts stderr "make_slvt: $input has no LVT or RVT cell"
    exit 1
}
set file [open $output w]
puts -nonewline $file $text
close $file
puts "make_slvt: $count cells moved to SLVT in $output"
