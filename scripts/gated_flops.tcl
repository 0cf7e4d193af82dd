#!/usr/bin/env tclsh
# Clock-gated flip-flop share
#
# Usage: tclsh scripts/gated_flops.tcl (--netlist FILE [--top NAME] | --odb FILE) [--min PERCENT]

set script [file normalize [info script]]

# Read the options
proc usage {message} {
    puts "FAIL gated_flops: $message"
    puts "usage: gated_flops.tcl (--netlist FILE \[--top NAME\] | --odb FILE) \[--min PERCENT\]"
    exit 1
}

proc parse_options {arguments} {
    set options [dict create top huambo_rbf min 90.0 netlist "" odb ""]
    foreach {key value} $arguments {
        switch -- $key {
            --netlist {dict set options netlist $value}
            --odb {dict set options odb $value}
            --top {dict set options top $value}
            --min {dict set options min $value}
            default {usage "unknown option $key"}
        }
    }
    if {[llength $arguments] % 2} {
        usage "option [lindex $arguments end] has no value"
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
    if {![string is double -strict [dict get $options min]]} {
        usage "--min takes a number"
    }
    return $options
}

# Outside OpenROAD: check the options and run the measurement in OpenROAD
if {[info commands ord::get_db] eq ""} {
    set options [parse_options $argv]
    set ::env(GATED_FLOPS_OPTIONS) $options
    set verdict ""
    set pipe [open "|openroad -no_init -no_splash -threads 1 -exit $script 2>@1" r]
    while {[gets $pipe line] >= 0} {
        puts $line
        if {[regexp {^(PASS|FAIL) gated_flops} $line -> word]} {
            set verdict $word
        }
    }
    set crashed [catch {close $pipe} message]
    if {$verdict eq "PASS" && !$crashed} {
        exit 0
    }
    if {$verdict ne "FAIL"} {
        puts "FAIL gated_flops: OpenROAD ended without a verdict or with an error $message"
    }
    exit 1
}

# Inside OpenROAD
set options $::env(GATED_FLOPS_OPTIONS)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

proc fail {message} {
    puts "FAIL gated_flops: $message"
    exit 1
}

# Load the design
suppress_message ODB 227
suppress_message ODB 394
suppress_message ORD 2011
if {[dict get $options odb] ne ""} {
    puts "gated_flops: reading [dict get $options odb]"
    read_db [dict get $options odb]
} else {
    puts "gated_flops: reading [dict get $options netlist] (top [dict get $options top])"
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

# Classify cells by master name
proc kind {master} {
    set name [$master getName]
    if {[regexp {^ICG} $name]} {
        return gate
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
        return flop
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        return buffer
    }
    return other
}

# Trace a clock net back to its source
# Returns {gated source}: gated is 1 when a clock gate stands on the path, source names the port or
# the cell where the trace stopped. Nets have one driver, so the path from the source is unique.
array set traced {}
proc trace_net {net} {
    global traced
    if {$net eq "NULL"} {
        return {0 "unconnected clock pin"}
    }
    set key [$net getName]
    if {[info exists traced($key)]} {
        return $traced($key)
    }
    set result {0 "undriven clock net"}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list 0 "port [$bterm getName]"]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        switch [kind $master] {
            gate {
                lassign [trace_net [[$inst findITerm CLK] getNet]] gated source
                set result [list 1 $source]
            }
            buffer {
                set input ""
                foreach term [$inst getITerms] {
                    if {[$term isInputSignal]} {
                        set input $term
                    }
                }
                set result [trace_net [$input getNet]]
            }
            default {
                set result [list 0 "cell [$master getName]"]
            }
        }
    }
    set traced($key) $result
    return $result
}

# Hierarchy prefix of a flop
# Synthesis leaves some flops unnamed, and their output net then carries the register's name.
proc prefix {inst} {
    set names [list [$inst getName]]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend names [[$term getNet] getName]
        }
    }
    foreach name $names {
        set parts [split [string map {\\ ""} $name] "./"]
        if {[llength $parts] > 1} {
            return [join [lrange $parts 0 end-1] "."]
        }
    }
    return "(top)"
}

# Trace every flop
set flops 0
set gated 0
set gates 0
array set ungated {}
array set sources {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [kind $master] {
        gate {
            incr gates
        }
        flop {
            incr flops
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL"} {
                fail "flop [$inst getName] ([$master getName]) has no CLK pin"
            }
            lassign [trace_net [$clock getNet]] behind_gate source
            if {$behind_gate} {
                incr gated
                set sources(gated,$source) [expr {[info exists sources(gated,$source)] ? $sources(gated,$source) + 1 : 1}]
            } else {
                set group "[prefix $inst]|$source"
                set ungated($group) [expr {[info exists ungated($group)] ? $ungated($group) + 1 : 1}]
            }
        }
    }
}
puts "gated_flops: $flops flip-flops, $gates clock gates"
if {$flops == 0} {
    fail "the design has no flip-flops"
}

# Report the sources of gated clocks
foreach key [lsort [array names sources]] {
    puts [format "  %6d gated flops fed from %s" $sources($key) [lindex [split $key ,] 1]]
}

# List ungated flops by prefix, largest groups first
if {[array size ungated]} {
    puts "Ungated flip-flops by hierarchy prefix"
    puts [format "  %6s  %-28s %s" count source prefix]
    set rows {}
    foreach group [array names ungated] {
        lassign [split $group |] where source
        lappend rows [list $ungated($group) $source $where]
    }
    foreach row [lsort -integer -decreasing -index 0 [lsort -index 2 $rows]] {
        puts [format "  %6d  %-28s %s" {*}$row]
    }
}

# Judge the share
set share [expr {100.0 * $gated / $flops}]
set limit [dict get $options min]
puts "FIGURE flops $flops"
puts "FIGURE gated_flops $gated"
puts [format "FIGURE gated_flops_pct %.2f" $share]
if {$share >= $limit} {
    puts [format "PASS gated_flops: %.2f%% of flip-flops behind a clock gate (limit at least %.1f%%)" $share $limit]
    exit 0
}
puts [format "FAIL gated_flops: %.2f%% of flip-flops behind a clock gate (limit at least %.1f%%)" $share $limit]
exit 1
