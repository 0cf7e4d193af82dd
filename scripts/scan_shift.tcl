#!/usr/bin/env tclsh
# Scan chain shift check
#
# Usage: tclsh scripts/scan_shift.tcl (--netlist FILE | --odb FILE) --chains FILE [--top NAME]
#            [--count CHAINS] [--clocks PORTS] [--hold PORT=VALUE,...] [--models FILES] [--extra BITS]
#            [--build FOLDER]

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc usage {message} {
    puts "FAIL scan_shift: $message"
    puts "usage: scan_shift.tcl (--netlist FILE | --odb FILE) --chains FILE \[--top NAME\] \[--count CHAINS\]"
    puts "       \[--clocks PORTS\] \[--hold PORT=VALUE,...\] \[--models FILES\] \[--extra BITS\] \[--build FOLDER\]"
    exit 1
}

proc fail {message} {
    puts "FAIL scan_shift: $message"
    exit 1
}

# Read the options
proc parse_options {arguments} {
    global root
    set options [dict create netlist "" odb "" chains "" top huambo_rbf count 16 \
        clocks {core_clk ring_clk} hold {core_rst_n=1 ring_rst_n=1} \
        models [lsort [glob -nocomplain $root/models/fakeram*.v]] extra 64 \
        build $root/build/scripts/scan_shift seed 1]
    if {[llength $arguments] % 2} {
        usage "option [lindex $arguments end] has no value"
    }
    foreach {key value} $arguments {
        set name [string range $key 2 end]
        if {![string match --* $key] || ![dict exists $options $name]} {
            usage "unknown option $key"
        }
        if {$name in {clocks hold models}} {
            set value [split [string map {, " "} $value]]
            set value [lsearch -all -inline -not -exact $value ""]
        }
        dict set options $name $value
    }
    if {([dict get $options netlist] eq "") == ([dict get $options odb] eq "")} {
        usage "give exactly one of --netlist and --odb"
    }
    if {[dict get $options chains] eq ""} {
        usage "--chains is required"
    }
    foreach key {netlist odb chains} {
        set path [dict get $options $key]
        if {$path ne "" && ![file readable $path]} {
            usage "$key $path does not exist"
        }
    }
    foreach model [dict get $options models] {
        if {![file readable $model]} {
            usage "model $model does not exist"
        }
    }
    foreach key {count extra seed} {
        if {![string is integer -strict [dict get $options $key]] || [dict get $options $key] < 1} {
            usage "--$key takes a positive integer"
        }
    }
    foreach key {netlist odb chains build} {
        if {[dict get $options $key] ne ""} {
            dict set options $key [file normalize [dict get $options $key]]
        }
    }
    return $options
}

# Inside OpenROAD: trace the chains
if {[info commands ord::get_db] ne ""} {
    set options $::env(SCAN_SHIFT_OPTIONS)
    set build [dict get $options build]
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set platform $flow_home/platforms/asap7
    set errors 0

    proc report {message} {
        global errors
        incr errors
        if {$errors <= 40} {
            puts "scan_shift: $message"
        }
    }

    # Load the design
    suppress_message ODB 227
    suppress_message ODB 394
    suppress_message ORD 2011
    if {[dict get $options odb] ne ""} {
        puts "scan_shift: reading [dict get $options odb]"
        read_db [dict get $options odb]
        write_verilog $build/netlist.v
    } else {
        puts "scan_shift: reading [dict get $options netlist] (top [dict get $options top])"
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

    # Index instances and ports by plain name
    array set instances {}
    foreach inst [$block getInsts] {
        set instances([string map {\\ ""} [$inst getName]]) $inst
    }
    array set ports {}
    foreach bterm [$block getBTerms] {
        set ports([string map {\\ ""} [$bterm getName]]) $bterm
    }

    # Trace a pin's net back through buffers and inverters
    # Returns {driver inversions}, where driver is an ITerm, a BTerm or "" for an undriven net.
    proc trace_back {net} {
        set inversions 0
        while {$net ne "NULL"} {
            set driver ""
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set driver $bterm
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "" || [string match *dbBTerm $driver]} {
                return [list $driver $inversions]
            }
            set master [[$driver getInst] getMaster]
            if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
                return [list $driver $inversions]
            }
            if {$kind in {INV CKINV}} {
                incr inversions
            }
            set net "NULL"
            foreach term [[$driver getInst] getITerms] {
                if {[$term isInputSignal]} {
                    set net [$term getNet]
                }
            }
        }
        return [list "" $inversions]
    }

    proc describe {term} {
        if {$term eq ""} {
            return "nothing"
        }
        if {[string match *dbBTerm $term]} {
            return "port [$term getName]"
        }
        return "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }

    # Read the chain description
    set file [open [dict get $options chains] r]
    set chains {}
    set current ""
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            chain {
                if {$current ne "" || [llength $words] != 4 || ![string is integer -strict [lindex $words 1]]} {
                    fail "chains line $number cannot be read: $line"
                }
                set current [dict create index [lindex $words 1] input [lindex $words 2] output [lindex $words 3] elements {}]
            }
            flop -
            lockup {
                if {$current eq "" || [llength $words] != 2} {
                    fail "chains line $number cannot be read: $line"
                }
                dict lappend current elements [list [lindex $words 0] [string map {\\ ""} [lindex $words 1]]]
            }
            end {
                if {$current eq "" || [llength $words] != 1} {
                    fail "chains line $number cannot be read: $line"
                }
                lappend chains $current
                set current ""
            }
            default {
                fail "chains line $number cannot be read: $line"
            }
        }
    }
    close $file
    if {$current ne ""} {
        fail "the chain description ends inside chain [dict get $current index]"
    }
    puts "scan_shift: [llength $chains] chains described in [dict get $options chains]"

    # Check each chain against the netlist
    array set listed {}
    array set indices {}
    set summary {}
    foreach chain $chains {
        set index [dict get $chain index]
        if {[info exists indices($index)]} {
            report "chain $index is described twice"
        }
        set indices($index) 1
        foreach key {input output} {
            if {![info exists ports([dict get $chain $key])]} {
                report "chain $index: port [dict get $chain $key] does not exist"
                continue
            }
        }
        set previous ""
        if {[info exists ports([dict get $chain input])]} {
            set previous $ports([dict get $chain input])
        }
        set inversions 0
        set flops 0
        set position 0
        foreach element [dict get $chain elements] {
            lassign $element kind name
            incr position
            if {![info exists instances($name)]} {
                report "chain $index element $position: instance $name does not exist"
                set previous ""
                continue
            }
            set inst $instances($name)
            set master [[$inst getMaster] getName]
            if {[info exists listed($name)]} {
                report "chain $index element $position: $name is also in chain $listed($name)"
            }
            set listed($name) $index
            if {$kind eq "flop"} {
                set input [$inst findITerm SI]
                if {$input eq "NULL" || ![regexp {^SDF} $master]} {
                    report "chain $index element $position: $name is a $master, not a scan flop"
                    set previous ""
                    continue
                }
                incr flops
            } else {
                set input [$inst findITerm D]
                if {$input eq "NULL" || ![regexp {^(DLL|DHL)} $master]} {
                    report "chain $index element $position: $name is a $master, not a latch"
                    set previous ""
                    continue
                }
            }
            lassign [trace_back [$input getNet]] driver path_inversions
            if {$previous ne "" && $driver ne $previous} {
                report "chain $index element $position: $name/[[$input getMTerm] getName] is driven from [describe $driver], expected [describe $previous]"
            }
            incr inversions $path_inversions
            set output [$inst findITerm QN]
            if {$output ne "NULL"} {
                incr inversions
            } else {
                set output [$inst findITerm Q]
            }
            set previous $output
        }
        if {[info exists ports([dict get $chain output])] && $previous ne ""} {
            lassign [trace_back [$ports([dict get $chain output]) getNet]] driver path_inversions
            if {$driver ne $previous} {
                report "chain $index: port [dict get $chain output] is driven from [describe $driver], expected [describe $previous]"
            }
            incr inversions $path_inversions
        }
        lappend summary [list $index [dict get $chain input] [dict get $chain output] $flops [expr {$inversions % 2}]]
    }

    # Check that every scan flop is in a chain
    set scan_flops 0
    set missing 0
    foreach name [array names instances] {
        if {[regexp {^SDF} [[$instances($name) getMaster] getName]]} {
            incr scan_flops
            if {![info exists listed($name)]} {
                incr missing
                report "scan flop $name is in no chain"
            }
        }
    }
    puts "scan_shift: $scan_flops scan flops in the netlist, [expr {$scan_flops - $missing}] of them in chains"

    # Write the ports and the chains for the simulation
    set port_list {}
    foreach name [lsort [array names ports]] {
        set bterm $ports($name)
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend port_list [list $name [$bterm getIoType]]
    }
    set out [open $build/structure.tcl w]
    puts $out [list set structure_errors $errors]
    puts $out [list set chain_summary $summary]
    puts $out [list set port_list $port_list]
    puts $out [list set scan_flops $scan_flops]
    close $out
    puts "scan_shift: structure written with $errors error(s)"
    exit 0
}

# Outside OpenROAD
set options [parse_options $argv]
set build [dict get $options build]
file delete -force $build
file mkdir $build
set ::env(SCAN_SHIFT_OPTIONS) $options

# Trace the chains in OpenROAD
puts "scan_shift: tracing the chains"
if {[catch {exec openroad -no_init -no_splash -threads 1 -exit $script >@stdout 2>@stdout} message]} {
    fail "OpenROAD ended with an error: $message"
}
if {![file exists $build/structure.tcl]} {
    fail "OpenROAD wrote no structure"
}
source $build/structure.tcl
set failures $structure_errors

# Check the count and the balance
set lengths {}
foreach chain $chain_summary {
    lappend lengths [lindex $chain 3]
}
set count [dict get $options count]
if {[llength $chain_summary] != $count} {
    puts "scan_shift: [llength $chain_summary] chains described, $count expected"
    incr failures
}
if {![llength $lengths]} {
    fail "no chain to shift"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_shift: chains hold $shortest to $longest flops"
if {$longest - $shortest > 1} {
    puts "scan_shift: chains are not balanced within one flop ($shortest to $longest)"
    incr failures
}

# Prepare the netlist for the kit's models
# The kit ships RVT models only, so every threshold voltage is simulated as its RVT twin. Tap,
# filler and decap cells have no pins and are dropped.
set source [expr {[dict get $options odb] ne "" ? "$build/netlist.v" : [dict get $options netlist]}]
set file [open $source r]
set text [read $file]
close $file
regsub -all {(\m[A-Za-z0-9]+_ASAP7_75t)_(L|SL|SRAM)(\s)} $text {\1_R\3} text
regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*\s+\S+\s*\(\s*\);\s*$} $text "" text
set file [open $build/netlist_rvt.v w]
puts -nonewline $file $text
close $file

# Draw the patterns
set extra [dict get $options extra]
set cycles [expr {$longest + $extra}]
expr {srand([dict get $options seed])}
set patterns {}
foreach chain $chain_summary {
    set bits {}
    for {set cycle 0} {$cycle < $cycles} {incr cycle} {
        lappend bits [expr {int(rand() * 2)}]
    }
    lappend patterns $bits
}

# Write the bench
set clocks [dict get $options clocks]
array set held {scan_en 1 scan_mode 1}
foreach pair [dict get $options hold] {
    if {![regexp {^(\S+)=([01])$} $pair -> port value]} {
        usage "--hold takes PORT=0 or PORT=1, not $pair"
    }
    set held($port) $value
}
array set widths {}
array set directions {}
foreach port $port_list {
    lassign $port name direction
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set base $name
        set bit -1
    }
    set directions($base) $direction
    set widths($base) [expr {max([info exists widths($base)] ? $widths($base) : 0, $bit + 1)}]
}
foreach port [concat $clocks [array names held]] {
    if {![info exists directions($port)] || $directions($port) ne "INPUT"} {
        fail "the netlist has no input port $port"
    }
}
set bench [open $build/scan_shift_bench.sv w]
puts $bench "// Scan shift bench, generated by scripts/scan_shift.tcl"
puts $bench "`timescale 1ns/1ps"
puts $bench "module scan_shift_bench;"
set connections {}
foreach base [lsort [array names directions]] {
    set range [expr {$widths($base) > 0 ? "\[[expr {$widths($base) - 1}]:0\] " : ""}]
    if {$directions($base) eq "INPUT"} {
        set value [expr {[info exists held($base)] ? $held($base) : 0}]
        puts $bench "  reg $range$base = $value;"
    } else {
        puts $bench "  wire $range$base;"
    }
    lappend connections "    .$base\($base\)"
}
puts $bench "  [dict get $options top] dut (\n[join $connections ,\n]\n  );"
puts $bench "  reg \[[expr {[llength $chain_summary] - 1}]:0\] pattern \[0:[expr {$cycles - 1}]\];"
puts $bench "  integer cycle;"
puts $bench "  initial begin"
puts $bench "    \$readmemb(\"$build/patterns.txt\", pattern);"
puts $bench "    for (cycle = 0; cycle < $cycles; cycle = cycle + 1) begin"
set position 0
foreach chain $chain_summary {
    puts $bench "      [lindex $chain 1] = pattern\[cycle\]\[$position\];"
    incr position
}
puts $bench "      #4;"
foreach clock $clocks {
    puts $bench "      $clock = 1'b1;"
}
puts $bench "      #4;"
set observed {}
foreach chain $chain_summary {
    lappend observed [lindex $chain 2]
}
puts $bench "      \$display(\"OUT %0d %b\", cycle, {[join [lreverse $observed] {, }]});"
puts $bench "      #1;"
foreach clock $clocks {
    puts $bench "      $clock = 1'b0;"
}
puts $bench "      #1;"
puts $bench "    end"
puts $bench "    \$display(\"DONE\");"
puts $bench "    \$finish;"
puts $bench "  end"
puts $bench "endmodule"
close $bench

# Write the patterns, chain 0 in the lowest bit
set file [open $build/patterns.txt w]
for {set cycle 0} {$cycle < $cycles} {incr cycle} {
    set word ""
    foreach bits $patterns {
        set word "[lindex $bits $cycle]$word"
    }
    puts $file $word
}
close $file

# Simulate
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set models [glob $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v]
lappend models $flow_home/platforms/asap7/verilog/stdcell/empty.v
puts "scan_shift: shifting $cycles cycles through [llength $chain_summary] chains"
if {[catch {exec iverilog -g2012 -o $build/scan_shift.vvp -s scan_shift_bench $build/scan_shift_bench.sv \
        $build/netlist_rvt.v {*}[dict get $options models] {*}$models 2>@1} message]} {
    set errors [lsearch -all -inline -regexp [split $message \n] {error|Error}]
    fail "Icarus Verilog could not build the bench: [join [lrange $errors 0 5] { | }]"
}
if {[catch {exec vvp -n $build/scan_shift.vvp > $build/simulation.log 2>@1} message]} {
    fail "the simulation ended with an error: $message"
}
set file [open $build/simulation.log r]
set observed {}
set done 0
while {[gets $file line] >= 0} {
    if {[regexp {^OUT (\d+) ([01xz]+)$} $line -> cycle bits]} {
        lappend observed [string reverse $bits]
    } elseif {$line eq "DONE"} {
        set done 1
    }
}
close $file
if {!$done || [llength $observed] != $cycles} {
    fail "the simulation log $build/simulation.log is incomplete"
}

# Compare each chain's output with its input, shifted by its length
# After the rising edge of cycle k the last of L flops holds the bit sent in cycle k - L + 1.
set position 0
set passed 0
foreach chain $chain_summary bits $patterns {
    lassign $chain index input output length inversion
    set wrong 0
    set checked 0
    for {set cycle [expr {$length - 1}]} {$cycle < $cycles} {incr cycle} {
        set expected [expr {[lindex $bits [expr {$cycle - $length + 1}]] ^ $inversion}]
        if {[string index [lindex $observed $cycle] $position] ne $expected} {
            incr wrong
        }
        incr checked
    }
    if {$wrong} {
        # Find the shift and polarity that the netlist does show, for the report
        set seen "shows no copy of it"
        for {set shift 1} {$shift <= $longest + 2} {incr shift} {
            foreach polarity {0 1} {
                set match 1
                for {set cycle [expr {$longest + 1}]} {$cycle < $cycles} {incr cycle} {
                    set expected [expr {[lindex $bits [expr {$cycle - $shift + 1}]] ^ $polarity}]
                    if {[string index [lindex $observed $cycle] $position] ne $expected} {
                        set match 0
                        break
                    }
                }
                if {$match} {
                    set seen "shows it after $shift flops with [expr {$polarity ? {an inversion} : {no inversion}}]"
                }
            }
        }
        puts "scan_shift: chain $index ($input to $output): $wrong of $checked bits wrong; described as $length flops with [expr {$inversion ? {an inversion} : {no inversion}}], the netlist $seen"
        incr failures
    } else {
        incr passed
    }
    incr position
}

# Verdict
puts "FIGURE scan_chains [llength $chain_summary]"
puts "FIGURE scan_flops $scan_flops"
puts "FIGURE scan_chain_min_length $shortest"
puts "FIGURE scan_chain_max_length $longest"
puts "FIGURE scan_chains_shifted $passed"
if {$failures} {
    puts "FAIL scan_shift: $failures fault(s); $passed of [llength $chain_summary] chains shift their pattern"
    exit 1
}
puts "PASS scan_shift: all [llength $chain_summary] chains shift $cycles bits with the described length and polarity"
exit 0
