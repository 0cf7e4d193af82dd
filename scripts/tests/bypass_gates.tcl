#!/usr/bin/env tclsh
# Clock gates bypassed in a netlist
#
# Usage: tclsh bypass_gates.tcl INPUT_NETLIST OUTPUT_NETLIST

if {[llength $argv] != 2} {
    puts stderr "usage: bypass_gates.tcl INPUT_NETLIST OUTPUT_NETLIST"
    exit 2
}
lassign $argv input output
set file [open $input r]
set text [read $file]
close $file

set pattern {ICGx[0-9a-zA-Z]+_ASAP7_75t_(?:L|R|SL)\s+(\\\S+\s|\S+)\s*\(([^;]*)\);}
set result ""
set start 0
set count 0
while {[regexp -indices -start $start $pattern $text whole name pins]} {
    set name_text [string range $text {*}$name]
    set pin_text [string range $text {*}$pins]
    if {![regexp {\.CLK\s*\(\s*([^()]*?)\s*\)} $pin_text -> clock] ||
        ![regexp {\.GCLK\s*\(\s*([^()]*?)\s*\)} $pin_text -> gated]} {
        puts stderr "bypass_gates: cannot read the pins of $name_text"
        exit 1
    }
    append result [string range $text $start [expr {[lindex $whole 0] - 1}]]
    append result "BUFx2_ASAP7_75t_R $name_text (.A($clock), .Y($gated));"
    set start [expr {[lindex $whole 1] + 1}]
    incr count
}
append result [string range $text $start end]
if {$count == 0} {
    puts stderr "bypass_gates: $input has no clock gate"
    exit 1
}
set file [open $output w]
puts -nonewline $file $result
close $file
puts "bypass_gates: $count clock gates bypassed in $output"
