#!/usr/bin/env tclsh
# Activity files for the scan fixture
#
# Usage: tclsh make_fixture_activity.tcl FIXTURE_NETLIST OUTPUT_FOLDER

if {[llength $argv] != 2} {
    puts stderr "usage: make_fixture_activity.tcl FIXTURE_NETLIST OUTPUT_FOLDER"
    exit 2
}
lassign $argv netlist folder
set file [open $netlist r]
set text [read $file]
close $file

# Collect the cell pins and their nets
set pins {}
foreach {- name connections} [regexp -all -inline -line {^\s*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\s+(\\\S+|\S+)\s*\((.*)\);} $text] {
    set name [string trimleft $name \\]
    set scope [string map {\[ \\\[ \] \\\]} $name]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
        regsub {\[\d+\]$} $net "" net
        lappend pins $scope $pin [string trim $net]
    }
}

# Collect the ports, bit by bit
set ports {}
foreach {- range names} [regexp -all -inline -line {^\s*(?:input|output)\s*(\[\d+:\d+\])?\s*([^;]+);} $text] {
    foreach name [split $names ,] {
        set name [string trim $name]
        if {[regexp {^\[(\d+):(\d+)\]$} $range -> high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend ports "$name\\\[$bit\\\]" $name
            }
        } else {
            lappend ports $name $name
        }
    }
}

# Toggle counts over 1 us at 1 ps resolution
# Clocks run at 1 GHz. Data toggles once in four cycles under load and a quarter of that at a
# quarter of the load.
set duration 1000000
proc toggles {net run} {
    set net [lindex $net 0]
    if {$net in {core_clk core_clk_buf ring_clk}} {
        return 2000
    }
    if {$net in {core_gclk ring_gclk}} {
        return [dict get {workload 2000 quarter 500 idle 0 busy 2000} $run]
    }
    return [dict get {workload 250 quarter 62 idle 0 busy 250} $run]
}
proc write_saif {path run} {
    global pins ports duration
    set out [open $path w]
    puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION $duration)"
    puts $out " (INSTANCE power_harness\n  (INSTANCE bench\n   (INSTANCE dut\n   (INSTANCE netlist"
    puts $out "    (NET"
    foreach {port net} $ports {
        set count [toggles $net $run]
        set high [expr {$count ? $duration / 2 : 0}]
        puts $out "     ($port (T0 [expr {$duration - $high}]) (T1 $high) (TZ 0) (TX 0) (TB 0) (TC $count))"
    }
    puts $out "    )"
    foreach {scope pin net} $pins {
        set count [toggles $net $run]
        set high [expr {$count ? $duration / 2 : 0}]
        puts $out "    (INSTANCE $scope (NET ($pin (T0 [expr {$duration - $high}]) (T1 $high) (TZ 0) (TX 0) (TB 0) (TC $count))))"
    }
    puts $out "   )\n   )\n  )\n )\n)"
    close $out
}
foreach case {good bad} {
    file mkdir $folder/$case
    write_saif $folder/$case/workload.saif workload
    write_saif $folder/$case/quarter.saif quarter
    write_saif $folder/$case/idle.saif [expr {$case eq "good" ? "idle" : "busy"}]
}
puts "make_fixture_activity: [expr {[llength $pins] / 3}] pins in $folder/good and $folder/bad"
