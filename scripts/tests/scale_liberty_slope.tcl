#!/usr/bin/env tclsh
# Scale the load slope of one pin's delay arcs in a Liberty model
#
# Usage: tclsh scripts/tests/scale_liberty_slope.tcl IN.lib OUT.lib PIN LOAD FACTOR
#
# The delay at LOAD fF on the pin, its own pin capacitance added as OpenSTA adds it, stays as it was.

lassign $argv source target name load factor
if {[llength $argv] != 5 || ![string is double -strict $load] || ![string is double -strict $factor]} {
    puts "usage: scale_liberty_slope.tcl IN.lib OUT.lib PIN LOAD FACTOR"
    exit 1
}

# Linear interpolation in a table, and extrapolation past its ends
proc interpolate {indices values x} {
    set last [expr {[llength $indices] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $indices [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $indices $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

set in [open $source r]
set out [open $target w]
set pin ""
set table ""
set capacitance 0.0
set indices {}
set scaled 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        set table ""
        set capacitance 0.0
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> capacitance]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
        set indices [lmap value [split $numbers ,] {string trim $value}]
    } elseif {$pin eq $name && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
        set values [lmap value [split $numbers ,] {string trim $value}]
        if {[llength $indices] != [llength $values] || [llength $values] < 2} {
            puts "scale_liberty_slope: the $table table of $name has no load index"
            exit 1
        }
        set pivot [interpolate $indices $values [expr {$load + $capacitance}]]
        set numbers [join [lmap value $values {format %.5f [expr {$pivot + ($value - $pivot) * $factor}]}] ", "]
        set line "$head$numbers$tail"
        incr scaled
    }
    puts $out $line
}
close $in
close $out
if {!$scaled} {
    puts "scale_liberty_slope: $name has no delay table in $source"
    exit 1
}
puts "scale_liberty_slope: scaled the load slope of $scaled delay tables of $name by $factor about $load fF"
