#!/usr/bin/env tclsh
# Idle and quarter-load power ratios
#
# Usage: tclsh scripts/power_ratio.tcl (--netlist FILE | --odb FILE) [--top NAME] [--spef FILE] [--sdc FILE]
#            [--activity FOLDER] [--bench FILES] [--models FILES] [--idle-max PCT] [--quarter-max PCT]
#            [--jobs N] [--build FOLDER] [--instances 0|1]

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set runs {full workload idle idle quarter quarter}
set scope power_harness/bench/dut/netlist

proc fail {message} {
    puts "FAIL power_ratio: $message"
    exit 1
}

# Inside OpenSTA: power of one run
if {[info commands sta::design_power] ne "" && [info exists ::env(POWER_RATIO_TASK)]} {
    set task $::env(POWER_RATIO_TASK)
    dict with task {}
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set platform $flow_home/platforms/asap7
    catch {suppress_msg 1212}

    # Read the typical corner
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib.gz]] 0]
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
    }
    foreach macro [glob -nocomplain $platform/lib/NLDM/fakeram*.lib] {
        read_liberty $macro
    }
    read_verilog $netlist
    link_design $top

    # Constraints and parasitics
    # With a SPEF the clock tree exists, so the SDC propagates the clocks.
    if {$spef ne ""} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc
    if {$spef ne ""} {
        read_spef $spef
    }

    # Activity and power
    read_saif -scope $scope $saif
    report_activity_annotation > $result.annotation
    report_power -format json -digits 6 > $result.json
    report_power > $result.txt

    # Power of each instance, with its group and its pins
    # The group is the one that report_power counts the cell in. A macro goes by its cell, the clock
    # network takes a cell whose every output carries a clock, and a register is a cell that holds state.
    if {$instances} {
        set file [open $result.instances.tmp w]
        puts $file "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w"
        if {$connections} {
            set pins [open $result.pins.tmp w]
            puts $pins "instance\tpin\tdirection\tnet"
            # A top-level port's net carries the port's name
            foreach port [get_ports *] {
                set name [string map {\\ {}} [get_full_name $port]]
                puts $pins [join [list $name port [get_property $port direction] $name] \t]
            }
        }
        foreach inst [sta::network_leaf_instances] {
            if {[$inst liberty_cell] eq "NULL"} {
                continue
            }
            set name [string map {\\ {}} [get_full_name $inst]]
            set cell [get_property $inst ref_name]
            set outputs 0
            set clocks 0
            set iterator [$inst pin_iterator]
            while {[$iterator has_next]} {
                set pin [$iterator next]
                set direction [get_property $pin direction]
                if {$direction in {output tristate bidirect}} {
                    incr outputs
                    incr clocks [sta::is_clock $pin]
                }
                if {$connections && $direction ni {power ground internal}} {
                    set net [$pin net]
                    puts $pins [join [list $name [get_property $pin lib_pin_name] $direction \
                        [expr {$net eq "NULL" ? "-" : [string map {\\ {}} [get_full_name $net]]}]] \t]
                }
            }
            $iterator finish
            if {[string match fakeram* $cell]} {
                set group macro
            } elseif {$outputs && $clocks == $outputs} {
                set group clock
            } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)} $cell]} {
                set group register
            } else {
                set group combinational
            }
            lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
            puts $file [join [list $name $cell $group $internal $switching $leakage] \t]
        }
        close $file
        file rename -force $result.instances.tmp $result.instances
        if {$connections} {
            close $pins
            file rename -force $result.pins.tmp $result.pins
        }
    }
    exit 0
}

# Read the options
proc usage {message} {
    puts "FAIL power_ratio: $message"
    puts "usage: power_ratio.tcl (--netlist FILE | --odb FILE) \[--top NAME\] \[--spef FILE\] \[--sdc FILE\] \[--activity FOLDER\]"
    puts "       \[--bench FILES\] \[--models FILES\] \[--idle-max PCT\] \[--quarter-max PCT\] \[--jobs N\] \[--build FOLDER\]"
    puts "       \[--instances 0|1\]"
    exit 1
}
set options [dict create netlist "" odb "" top huambo_rbf spef "" sdc $root/constraints/huambo_rbf_func.sdc \
    activity "" bench [concat [lsort [glob -nocomplain $root/tb/huambo_tb_*.sv]] [list $root/tb/huambo_rbf_tb.sv]] \
    models [lsort [glob -nocomplain $root/models/fakeram*.v]] idle-max 15.0 quarter-max 40.0 jobs 3 \
    build $root/build/scripts/power_ratio instances 0]
if {[llength $argv] % 2} {
    usage "option [lindex $argv end] has no value"
}
foreach {key value} $argv {
    set name [string range $key 2 end]
    if {![string match --* $key] || ![dict exists $options $name]} {
        usage "unknown option $key"
    }
    if {$name in {bench models}} {
        set value [lsearch -all -inline -not -exact [split [string map {, " "} $value]] ""]
    }
    dict set options $name $value
}
dict with options {}
if {($netlist eq "") == ($odb eq "")} {
    usage "give exactly one of --netlist and --odb"
}
foreach path [concat [list [expr {$odb eq "" ? $netlist : $odb}] $sdc] $bench $models [expr {$spef ne "" ? [list $spef] : {}}]] {
    if {![file readable $path]} {
        usage "$path does not exist"
    }
}
foreach key {idle-max quarter-max} {
    if {![string is double -strict [dict get $options $key]]} {
        usage "--$key takes a number"
    }
}
if {![string is integer -strict $jobs] || $jobs < 1} {
    usage "--jobs takes a positive integer"
}
if {$instances ni {0 1}} {
    usage "--instances takes 0 or 1"
}
set sdc [file normalize $sdc]
if {$spef ne ""} {
    set spef [file normalize $spef]
}
set build [file normalize $build]
file delete -force $build
file mkdir $build

# Write the database's netlist
if {$odb ne ""} {
    set netlist $build/database.v
    set file [open $build/write_netlist.tcl w]
    puts $file [list read_db [file normalize $odb]]
    puts $file [list write_verilog $netlist]
    close $file
    puts "power_ratio: writing the netlist of $odb"
    if {[catch {exec openroad -no_init -no_splash -threads 1 -exit $build/write_netlist.tcl > $build/write_netlist.log 2>@1}] ||
        ![file exists $netlist]} {
        fail "OpenROAD could not write the netlist of $odb"
    }
}
# Keep a copy of the netlist, so that the simulation and the power analysis read the same one
# even when the flow writes a new netlist meanwhile.
file copy -force $netlist $build/input.v
set netlist $build/input.v

# Run commands a few at a time, each with its own log
# Returns one exit status for each command, in order.
proc run_all {commands} {
    global jobs root
    set pending {}
    set index 0
    foreach {command log} $commands {
        lappend pending [list $index $command $log]
        incr index
    }
    set running {}
    array set status {}
    while {[llength $pending] || [llength $running]} {
        while {[llength $pending] && [llength $running] < $jobs} {
            lassign [lindex $pending 0] index command log
            set pending [lrange $pending 1 end]
            set pipe [open "|$command 2>@1" r]
            fconfigure $pipe -blocking 0
            lappend running [list $index $pipe [open $log w]]
        }
        after 500
        set still {}
        foreach entry $running {
            lassign $entry index pipe channel
            puts -nonewline $channel [read $pipe]
            if {[eof $pipe]} {
                fconfigure $pipe -blocking 1
                set status($index) [catch {close $pipe}]
                close $channel
            } else {
                lappend still $entry
            }
        }
        set running $still
    }
    set result {}
    foreach index [lsort -integer [array names status]] {
        lappend result $status($index)
    }
    return $result
}

proc read_file {path} {
    set file [open $path r]
    set text [read $file]
    close $file
    return $text
}

proc tail_of {path} {
    return [join [lrange [split [string trim [read_file $path]] \n] end-3 end] { | }]
}

cd $root
if {$activity eq ""} {
    set activity $build/activity
    file mkdir $activity

    # Prepare the netlist
    # Tap, filler and decap cells have no pins and no model, so they are dropped. The top module is
    # renamed so that a wrapper of the top's name can stand between the bench and the netlist.
    set text [read_file $netlist]
    regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*\s+\S+\s*\(\s*\);\s*$} $text "" text
    if {![regsub "\\mmodule\\s+$top\\s*\\(" $text "module ${top}_netlist (" text]} {
        fail "the netlist has no module $top"
    }
    set file [open $build/netlist.v w]
    puts -nonewline $file $text
    close $file

    # Read the top's ports
    set start [string first "module ${top}_netlist (" $text]
    set body [string range $text $start [expr {[string first endmodule $text $start] - 1}]]
    set ports {}
    foreach {- direction range names} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;]+);} $body] {
        foreach name [split $names ,] {
            lappend ports $direction $range [string trim $name]
        }
    }
    if {![llength $ports]} {
        fail "cannot read the ports of $top"
    }

    # Write the wrapper
    # Each input passes a public wire, so that the netlist's nets are not the bench's variables.
    # Verilator 5.046 stops with an internal error in V3Localize when it traces design signals that the
    # bench drives from its timed processes.
    set wrapper "// Netlist wrapper, generated by scripts/power_ratio.tcl\n"
    append wrapper "module $top ([join [lmap {direction range name} $ports {set name}] {, }]);\n"
    set connections {}
    foreach {direction range name} $ports {
        append wrapper "  $direction $range $name;\n"
        if {$direction eq "input"} {
            append wrapper "  wire $range inner_$name /*verilator public_flat_rw*/;\n"
            append wrapper "  assign inner_$name = $name;\n"
            lappend connections ".$name\(inner_$name\)"
        } else {
            lappend connections ".$name\($name\)"
        }
    }
    set wrapper_lines [llength [split [string trimright $wrapper \n] \n]]
    append wrapper "  ${top}_netlist netlist ([join $connections {, }]);\nendmodule\n"
    set file [open $build/wrapper.v w]
    puts -nonewline $file $wrapper
    close $file

    # Write cell models from the typical Liberty
    # Yosys leaves out the clock gates, whose function is a state table, so their model is written here.
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set platform $flow_home/platforms/asap7
    set file [open $build/cells.ys w]
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            puts $file "read_liberty -ignore_miss_func [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib.gz]] 0]"
        }
        puts $file "read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib"
    }
    puts $file "write_verilog -noattr $build/cells.v"
    close $file
    puts "power_ratio: writing cell models"
    if {[catch {exec yosys -q -s $build/cells.ys > $build/cells.log 2>@1}]} {
        fail "Yosys could not write the cell models: [tail_of $build/cells.log]"
    }
    set file [open $build/clock_gates.v w]
    puts $file "// Clock gate models, generated by scripts/power_ratio.tcl"
    foreach gate [lsort -unique [regexp -all -inline {\mICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\M} $text]] {
        puts $file "module $gate (GCLK, ENA, SE, CLK);"
        puts $file "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable_latch;"
        puts $file "  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable_latch = ENA | SE;"
        puts $file "  assign GCLK = CLK & enable_latch;\nendmodule"
    }
    close $file

    # Write the harness
    # It runs the bench as it is and records activity from the start to the end of the window given
    # by plusargs, then ends the simulation.
    set file [open $build/power_harness.sv w]
    puts $file {// Power harness, generated by scripts/power_ratio.tcl
module power_harness;
  huambo_rbf_tb bench ();
  real from_ns = 0.0;
  real to_ns = 0.0;
  string saif = "activity.saif";
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      void'($value$plusargs("power_saif=%s", saif));
      #(from_ns);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      $display("POWER window opens at %0.1f ns", $realtime);
      #(to_ns - from_ns);
      $display("POWER window closes at %0.1f ns", $realtime);
      $finish;
    end
  end
endmodule}
    close $file

    # Record the netlist only
    # Tracing is switched off in the bench, the harness and the wrapper, except on the lines that
    # instantiate the next level down.
    set bench [lmap path $bench {file normalize $path}]
    set file [open $build/tracing.vlt w]
    puts $file "`verilator_config"
    foreach path $bench {
        set lines [split [read_file $path] \n]
        set first [lsearch -regexp $lines "^\\s*$top\\s+(#\\s*\\(.*\\)\\s*)?dut\\s*\\("]
        if {$first < 0} {
            puts $file "tracing_off -file \"*[file tail $path]\""
            continue
        }
        set last [lsearch -start $first -regexp $lines {\);}]
        if {$last < 0} {
            fail "cannot find the end of the dut instance in $path"
        }
        puts $file "tracing_off -file \"*[file tail $path]\" -lines 1-$first"
        puts $file "tracing_off -file \"*[file tail $path]\" -lines [expr {$last + 2}]-[expr {[llength $lines] + 1}]"
    }
    set harness_lines [split [read_file $build/power_harness.sv] \n]
    set first [lsearch -regexp $harness_lines {huambo_rbf_tb\s+bench}]
    puts $file "tracing_off -file \"*power_harness.sv\" -lines 1-$first"
    puts $file "tracing_off -file \"*power_harness.sv\" -lines [expr {$first + 2}]-[expr {[llength $harness_lines] + 1}]"
    puts $file "tracing_off -file \"*wrapper.v\" -lines 1-$wrapper_lines"
    close $file
    set dut_instances 0
    foreach path $bench {
        incr dut_instances [regexp -line "^\\s*$top\\s+(#\\s*\\(.*\\)\\s*)?dut\\s*\\(" [read_file $path]]
    }
    if {$dut_instances != 1} {
        fail "the bench files hold $dut_instances instances of $top named dut, not one"
    }

    # Build the simulation
    puts "power_ratio: building the gate-level simulation with Verilator"
    set command [list verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --trace-saif --trace-underscore --build-jobs $jobs --top-module power_harness -Mdir $build/sim -o simulation \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" $build/tracing.vlt \
        $build/power_harness.sv {*}$bench $build/wrapper.v $build/netlist.v $build/cells.v $build/clock_gates.v {*}$models]
    if {[lindex [run_all [list $command $build/verilator.log]] 0]} {
        set errors [lsearch -all -inline -regexp [split [read_file $build/verilator.log] \n] {%Error|error:}]
        fail "Verilator could not build the simulation: [join [lrange $errors 0 4] { | }]"
    }

    # Run each bench run in full to check it and to read its steady window
    puts "power_ratio: running [join [dict values $runs] {, }] on the netlist"
    set commands {}
    foreach {label run} $runs {
        lappend commands [list $build/sim/simulation +test=$run] $build/${run}_check.log
    }
    set statuses [run_all $commands]
    array set window {}
    foreach {label run} $runs status $statuses {
        set log [read_file $build/${run}_check.log]
        set lines [split [string trim $log] \n]
        set last [lsearch -all -inline -regexp $lines {BENCH (PASS|FAIL)}]
        if {$status || [lindex $last end] ne "BENCH PASS" || [regexp {BENCH FAIL} $log]} {
            fail "run $run does not pass on the netlist: [tail_of $build/${run}_check.log]"
        }
        if {![regexp -line {^FIGURE steady_start_ns ([0-9.]+)$} $log -> from] ||
            ![regexp -line {^FIGURE steady_end_ns ([0-9.]+)$} $log -> to] || $to <= $from} {
            fail "run $run prints no steady window"
        }
        set window($run) [list $from $to]
        puts [format "power_ratio: %-8s passes, window %.1f to %.1f ns" $run $from $to]
    }

    # Run each again and record the window's activity
    set commands {}
    foreach {label run} $runs {
        lassign $window($run) from to
        lappend commands [list $build/sim/simulation +test=$run +power_from_ns=$from +power_to_ns=$to \
            +power_saif=$build/${run}_raw.saif] $build/${run}_power.log
    }
    set statuses [run_all $commands]

    # Cut each SAIF to the window
    # The recorder counts toggles from the start of the window but time from zero, so the duration
    # and the time spent at 0 are moved back by the start. A net that is 1 at the start gains one
    # toggle, which is negligible over the window.
    foreach {label run} $runs status $statuses {
        set log [read_file $build/${run}_power.log]
        if {$status || ![regexp {POWER window closes} $log] || [regexp -line {^(ERROR|BENCH FAIL)} $log]} {
            fail "the activity run of $run failed: [tail_of $build/${run}_power.log]"
        }
        lassign $window($run) from to
        set in [open $build/${run}_raw.saif r]
        set out [open $activity/$run.saif w]
        set scale ""
        set lines 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)} $line -> number unit]} {
                set scale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
            } elseif {[regexp {^(\s*\(DURATION\s+)(\d+)(\).*)$} $line -> head duration tail]} {
                if {$scale eq ""} {
                    fail "$build/${run}_raw.saif has no time scale ahead of its duration"
                }
                set start [expr {round($from / $scale)}]
                if {abs($duration * $scale - $to) > 1.0} {
                    fail "$build/${run}_raw.saif covers [expr {$duration * $scale}] ns, the window ends at $to ns"
                }
                set line "$head[expr {$duration - $start}]$tail"
            } elseif {[regexp {^(.*\(T0\s+)(\d+)(\).*)$} $line -> head zero tail]} {
                set line "$head[expr {max(0, $zero - $start)}]$tail"
                incr lines
            }
            puts $out $line
        }
        close $in
        close $out
        if {$lines == 0} {
            fail "$build/${run}_raw.saif holds no activity"
        }
    }

    # Keep the windows with the activity
    set file [open $activity/windows.txt w]
    foreach {label run} $runs {
        puts $file "$run [join $window($run)]"
    }
    close $file
}
foreach {label run} $runs {
    if {![file readable $activity/$run.saif]} {
        fail "no activity file $activity/$run.saif"
    }
}

# Read the length of each window from its SAIF, and its place from the window list when there is one
array set placed {}
if {[file readable $activity/windows.txt]} {
    foreach line [split [string trim [read_file $activity/windows.txt]] \n] {
        if {![regexp {^(\S+) ([0-9.]+) ([0-9.]+)$} $line -> run from to]} {
            fail "cannot read the line '$line' of $activity/windows.txt"
        }
        set placed($run) [format "window %.1f to %.1f ns" $from $to]
    }
}
foreach {label run} $runs {
    set file [open $activity/$run.saif r]
    set scale ""
    set length ""
    while {$length eq "" && [gets $file line] >= 0} {
        if {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)} $line -> number unit]} {
            set scale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
        } elseif {[regexp {^\s*\(DURATION\s+(\d+)\)} $line -> duration] && $scale ne ""} {
            set length [expr {$duration * $scale}]
        }
    }
    close $file
    if {$length eq "" || $length <= 0} {
        fail "$activity/$run.saif gives no time scale and duration"
    }
    puts [format "power_ratio: %-8s activity covers %.1f ns%s" $run $length \
        [expr {[info exists placed($run)] ? ", $placed($run)" : ""}]]
}

# Read power in OpenSTA, one session for each run
puts "power_ratio: reading power at the typical corner[expr {$spef eq "" ? ", without parasitics" : " with $spef"}]"
set commands {}
foreach {label run} $runs {
    set task [dict create netlist $netlist top $top sdc $sdc spef $spef scope $scope \
        saif [file normalize $activity/$run.saif] result $build/${run}_power \
        instances $instances connections [expr {$instances && $label eq "full"}]]
    lappend commands [list env POWER_RATIO_TASK=$task sta -no_splash -exit $script] $build/${run}_sta.log
}
set statuses [run_all $commands]
package require json
array set power {}
foreach {label run} $runs status $statuses {
    if {$status || ![file exists $build/${run}_power.json] || ![file exists $build/${run}_power.annotation]} {
        fail "OpenSTA failed on run $run: [tail_of $build/${run}_sta.log]"
    }

    # Every pin must take its activity from the run, not from a default
    set annotation [read_file $build/${run}_power.annotation]
    if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
        fail "cannot read the activity annotation of run $run"
    }
    set covered [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
    puts [format "FIGURE power_annotated_pct_%s %.1f" $run $covered]
    if {$covered < 95.0} {
        fail [format "only %.1f%% of the pins take activity from run %s" $covered $run]
    }

    # Standard cells are the total without macros and pads
    set report [json::json2dict [read_file $build/${run}_power.json]]
    foreach group {Total Macro Pad} {
        if {![dict exists $report $group total]} {
            fail "the power report of run $run has no $group group"
        }
    }
    set cells [expr {[dict get $report Total total] - [dict get $report Macro total] - [dict get $report Pad total]}]
    if {$cells <= 0.0} {
        fail "run $run shows no standard-cell power"
    }
    set power($label) [expr {1000.0 * $cells}]
    puts [format "FIGURE power_%s_mw %.4f" $label $power($label)]
}

# Judge the ratios
if {$spef eq ""} {
    puts "power_ratio: note: estimate without parasitics"
}
set idle_ratio [expr {100.0 * $power(idle) / $power(full)}]
set quarter_ratio [expr {100.0 * $power(quarter) / $power(full)}]
puts [format "FIGURE power_idle_ratio_pct %.2f" $idle_ratio]
puts [format "FIGURE power_quarter_ratio_pct %.2f" $quarter_ratio]
set verdict [expr {$idle_ratio <= [dict get $options idle-max] && $quarter_ratio <= [dict get $options quarter-max] ? "PASS" : "FAIL"}]
puts [format "%s power_ratio: idle %.2f%% (limit %.1f%%), quarter %.2f%% (limit %.1f%%) of full load %.3f mW%s" \
    $verdict $idle_ratio [dict get $options idle-max] $quarter_ratio [dict get $options quarter-max] $power(full) \
    [expr {$spef eq "" ? ", estimate without parasitics" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
