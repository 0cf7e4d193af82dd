#!/usr/bin/env tclsh
# Four-state reset check
#
# Usage: tclsh scripts/fourstate.tcl [--rtl FOLDER | --netlist FILE] [--models FILES]
#            [--idle-cycles N] [--idle-data x|0] [--build FOLDER]

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc usage {message} {
    puts "FAIL fourstate: $message"
    puts "usage: fourstate.tcl \[--rtl FOLDER | --netlist FILE\] \[--models FILES\] \[--idle-cycles N\] \[--idle-data x|0\] \[--build FOLDER\]"
    exit 1
}

proc fail {message} {
    puts "FAIL fourstate: $message"
    exit 1
}

# Read the options
set options [dict create rtl "" netlist "" models "" idle-cycles 5000 idle-data x build $root/build/scripts/fourstate]
if {[llength $argv] % 2} {
    usage "option [lindex $argv end] has no value"
}
foreach {key value} $argv {
    set name [string range $key 2 end]
    if {![string match --* $key] || ![dict exists $options $name]} {
        usage "unknown option $key"
    }
    dict set options $name $value
}
if {[dict get $options rtl] ne "" && [dict get $options netlist] ne ""} {
    usage "give at most one of --rtl and --netlist"
}
if {![string is integer -strict [dict get $options idle-cycles]] || [dict get $options idle-cycles] < 1} {
    usage "--idle-cycles takes a positive integer"
}
if {[dict get $options idle-data] ni {x 0}} {
    usage "--idle-data takes x or 0"
}
set build [file normalize [dict get $options build]]
file delete -force $build
file mkdir $build
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

# Collect the design files
set netlist [dict get $options netlist]
set models [split [string map {, " "} [dict get $options models]]]
set models [lsearch -all -inline -not -exact $models ""]
if {$netlist eq ""} {
    set rtl [expr {[dict get $options rtl] ne "" ? [dict get $options rtl] : "$root/rtl"}]
    set design [lsort [glob -nocomplain [file join $rtl *.sv]]]
    if {![llength $design]} {
        fail "no RTL in $rtl"
    }
    if {![llength $models]} {
        set models [lsort [glob -nocomplain $root/models/*.v]]
    }
    puts "fourstate: RTL from $rtl, [llength $design] files, models [join $models { }]"
} else {
    if {![file readable $netlist]} {
        fail "netlist $netlist does not exist"
    }
    if {![llength $models]} {
        set models [lsort [glob -nocomplain $root/models/fakeram*.v]]
    }

    # Simulate every threshold voltage as its RVT twin, since the kit ships RVT models only, and drop
    # tap, filler and decap cells, which have no pins.
    set file [open $netlist r]
    set text [read $file]
    close $file
    regsub -all {(\m[A-Za-z0-9]+_ASAP7_75t)_(L|SL|SRAM)(\s)} $text {\1_R\3} text
    regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*\s+\S+\s*\(\s*\);\s*$} $text "" text
    set file [open $build/netlist_rvt.v w]
    puts -nonewline $file $text
    close $file
    set design [list $build/netlist_rvt.v]
    lappend models {*}[glob $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v]
    puts "fourstate: netlist $netlist with the kit's cell models and [join [lsearch -all -inline -glob $models $root/*] { }]"
}
foreach model $models {
    if {![file readable $model]} {
        fail "model $model does not exist"
    }
}

# Build the bench
puts "fourstate: building with Icarus Verilog"
if {[catch {exec iverilog -g2012 -o $build/fourstate.vvp -s fourstate_tb $root/tb/fourstate_tb.sv \
        {*}$design {*}$models 2>@1} message]} {
    set errors [lsearch -all -inline -regexp [split $message \n] {error|Error|syntax}]
    if {![llength $errors]} {
        set errors [lrange [split $message \n] end-5 end]
    }
    fail "Icarus Verilog could not build the bench: [join [lrange $errors 0 7] { | }]"
}

# Simulate
set plusargs [list +idle_cycles=[dict get $options idle-cycles]]
if {[dict get $options idle-data] eq "0"} {
    lappend plusargs +idle_data=0
}
puts "fourstate: simulating"
set status [catch {exec vvp -n $build/fourstate.vvp {*}$plusargs > $build/simulation.log 2>@1} message]
set file [open $build/simulation.log r]
set log [read $file]
close $file
array set figures {}
set done 0
foreach line [split $log \n] {
    if {[regexp {^(fourstate:|UNKNOWN)} $line]} {
        puts $line
    } elseif {[regexp {^FIGURE (\S+) (-?\d+)$} $line -> name value]} {
        set figures($name) $value
        puts $line
    } elseif {$line eq "FOURSTATE DONE"} {
        set done 1
    }
}
if {$status} {
    fail "the simulation ended with an error: $message"
}
if {!$done} {
    fail "the simulation did not finish, see $build/simulation.log"
}
foreach name {fourstate_unknown_core_samples fourstate_unknown_ring_samples fourstate_core_edges fourstate_ring_edges} {
    if {![info exists figures($name)]} {
        fail "the simulation log has no figure $name"
    }
}

# Verdict
set unknown [expr {$figures(fourstate_unknown_core_samples) + $figures(fourstate_unknown_ring_samples)}]
if {$unknown} {
    puts "FAIL fourstate: a control output was unknown in $unknown sample(s) after edge 5 of its clock"
    exit 1
}
puts "PASS fourstate: snap_ready, eig_valid and ring_out_valid known over $figures(fourstate_core_edges) core_clk and $figures(fourstate_ring_edges) ring_clk edges"
exit 0
