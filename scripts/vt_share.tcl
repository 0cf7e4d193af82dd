#!/usr/bin/env tclsh
# SLVT cell share
#
# Usage: tclsh scripts/vt_share.tcl (--netlist FILE [--top NAME] | --odb FILE) [--max PERCENT]

set script [file normalize [info script]]

# Read the options
proc usage {message} {
    puts "FAIL vt_share: $message"
    puts "usage: vt_share.tcl (--netlist FILE \[--top NAME\] | --odb FILE) \[--max PERCENT\]"
    exit 1
}

proc parse_options {arguments} {
    set options [dict create top huambo_rbf max 35.0 netlist "" odb ""]
    if {[llength $arguments] % 2} {
        usage "option [lindex $arguments end] has no value"
    }
    foreach {key value} $arguments {
        switch -- $key {
            --netlist {dict set options netlist $value}
            --odb {dict set options odb $value}
            --top {dict set options top $value}
            --max {dict set options max $value}
            default {usage "unknown option $key"}
        }
    }
    if {([dict get $options netlist] eq "") == ([dict get $options odb] eq "")} {
        usage "give exactly one of --netlist and --odb"
    }
    foreach key {netlist odb} {
        set path [dict get $options $key]
        if {$path ne "" && ![file readable $path]} {
            usage "$key $path does not exist"
        }
    }
    if {![string is double -strict [dict get $options max]]} {
        usage "--max takes a number"
    }
    return $options
}

# Outside OpenROAD: check the options and run the count in OpenROAD
if {[info commands ord::get_db] eq ""} {
    set ::env(VT_SHARE_OPTIONS) [parse_options $argv]
    set verdict ""
    set pipe [open "|openroad -no_init -no_splash -threads 1 -exit $script 2>@1" r]
    while {[gets $pipe line] >= 0} {
        puts $line
        if {[regexp {^(PASS|FAIL) vt_share} $line -> word]} {
            set verdict $word
        }
    }
    set crashed [catch {close $pipe} message]
    if {$verdict eq "PASS" && !$crashed} {
        exit 0
    }
    if {$verdict ne "FAIL"} {
        puts "FAIL vt_share: OpenROAD ended without a verdict or with an error $message"
    }
    exit 1
}

# Inside OpenROAD
set options $::env(VT_SHARE_OPTIONS)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

proc fail {message} {
    puts "FAIL vt_share: $message"
    exit 1
}

# Load the design
suppress_message ODB 227
suppress_message ODB 394
suppress_message ORD 2011
if {[dict get $options odb] ne ""} {
    puts "vt_share: reading [dict get $options odb]"
    read_db [dict get $options odb]
} else {
    puts "vt_share: reading [dict get $options netlist] (top [dict get $options top])"
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
        read_lef $lef
    }
    read_verilog [dict get $options netlist]
    link_design [dict get $options top]
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design was loaded"
}

# Count standard cells by threshold voltage
# Macros, tap cells, fillers and decaps are physical or hard blocks and stay out of the count.
array set count {L 0 R 0 SL 0 SRAM 0}
set macros 0
set physical 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavor]} {
        incr count($flavor)
    } elseif {[lsearch -exact $unknown $name] < 0} {
        lappend unknown $name
    }
}
if {[llength $unknown]} {
    fail "cells of unknown threshold voltage: [join [lrange $unknown 0 9] {, }]"
}
set cells [expr {$count(L) + $count(R) + $count(SL) + $count(SRAM)}]
if {$cells == 0} {
    fail "the design has no standard cells"
}
puts "vt_share: $cells standard cells, $macros macros and $physical tap, filler and decap cells left out"
foreach flavor {L R SL SRAM} label {LVT RVT SLVT SRAM} {
    puts [format "  %-5s %8d  %6.2f%%" $label $count($flavor) [expr {100.0 * $count($flavor) / $cells}]]
}

# Judge the share
set share [expr {100.0 * $count(SL) / $cells}]
set limit [dict get $options max]
puts "FIGURE standard_cells $cells"
puts "FIGURE slvt_cells $count(SL)"
puts [format "FIGURE slvt_pct %.2f" $share]
if {$share <= $limit} {
    puts [format "PASS vt_share: SLVT is %.2f%% of standard cells (limit at most %.1f%%)" $share $limit]
    exit 0
}
puts [format "FAIL vt_share: SLVT is %.2f%% of standard cells (limit at most %.1f%%)" $share $limit]
exit 1
