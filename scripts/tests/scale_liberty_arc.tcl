#!/usr/bin/env tclsh
# Scale one pin's delay arcs in a Liberty model
#
# Usage: tclsh scripts/tests/scale_liberty_arc.tcl IN.lib OUT.lib PIN FACTOR

lassign $argv source target name factor
if {[llength $argv] != 4 || ![string is double -strict $factor]} {
    puts "usage: scale_liberty_arc.tcl IN.lib OUT.lib PIN FACTOR"
    exit 1
}
set in [open $source r]
set out [open $target w]
set pin ""
set table ""
set scaled 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        set table ""
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {$pin eq $name && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] * $factor}]}] ", "]
        set line "$head$numbers$tail"
        incr scaled
    }
    puts $out $line
}
close $in
close $out
if {!$scaled} {
    puts "scale_liberty_arc: $name has no delay table in $source"
    exit 1
}
puts "scale_liberty_arc: scaled $scaled delay tables of $name by $factor"
