#!/usr/bin/env tclsh
# Timing models against the flat layout
#
# Usage: tclsh scripts/check_liberty.tcl --views DIR --spef FILE --build DIR [--corners "ss tt ff"]
#            [--tolerance PS] [--driver CELL] [--load FF] [--top NAME] [--timeout SECONDS]
#
# Times each corner's timing models as the one cell of a wrapper with the hand-off SDC of the
# functional mode, and the flat netlist with its SPEF and the kit's Liberty of that corner with the
# same SDC, each in an OpenSTA session of its own. Compares the setup slack at every input and the
# latest arrival at every output with the model, and the hold slack and the earliest arrival with the
# early model. The model sessions read nothing but the block's Liberty, the wrapper and the hand-off
# SDC, and stop at any warning, so they also show that each hand-off SDC stands alone.
#
# The same comparison is made again at a second operating point, with the driver cell on every data
# input and the load on every output, in the flat and the model sessions alike. The model sessions of
# that point also read the kit's Liberty that holds the driver cell.

proc usage {message} {
    puts "FAIL check_liberty: $message"
    puts "usage: check_liberty.tcl --views DIR --spef FILE --build DIR \[--corners LIST\] \[--tolerance PS\] \[--driver CELL\] \[--load FF\] \[--top NAME\] \[--timeout SECONDS\]"
    exit 1
}

proc stop {message} {
    puts "FAIL check_liberty: $message"
    exit 1
}

# Options
# The second point stands for a neighbour that drives the inputs through a BUFx2 and outputs that see
# 20 fF, four times the SDC's load (about 70 um of route and a few gate inputs). The models are fitted at
# other points, so this one shows whether their tables follow the slew and the load.
set options [dict create views "" spef "" build "" corners "ss tt ff" tolerance 5.0 driver BUFx2_ASAP7_75t_R load 20 \
    top huambo_rbf timeout 1800]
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
foreach key {views spef build} {
    if {[dict get $options $key] eq ""} {
        usage "--$key is missing"
    }
}
foreach key {tolerance timeout load} {
    if {![string is double -strict [dict get $options $key]]} {
        usage "--$key takes a number"
    }
}
set views [file normalize [dict get $options views]]
set spef [file normalize [dict get $options spef]]
set build [file normalize [dict get $options build]]
set top [dict get $options top]
set tolerance [dict get $options tolerance]
set driver [dict get $options driver]
set load [dict get $options load]
set platform $::env(PLATFORM_DIR)
set macros $::env(MACROS)
set netlist $views/$top.v
set sdc $views/${top}_func.sdc
foreach path [list $netlist $sdc $spef] {
    if {![file readable $path]} {
        stop "$path does not exist"
    }
}
set modes [lsort [lmap path [glob -nocomplain $views/${top}_*.sdc] {regsub "^${top}_(.*)\\.sdc$" [file tail $path] {\1}}]]
foreach corner [dict get $options corners] {
    foreach model [list ${top}_$corner ${top}_${corner}_early] {
        if {![file readable $views/$model.lib]} {
            stop "$views/$model.lib does not exist"
        }
    }
}
if {[auto_execok sta] eq ""} {
    stop "OpenSTA (sta) is not on the PATH"
}
file mkdir $build

# Second operating point
if {![regexp {_ASAP7_75t_(R|L|SL)$} $driver -> flavour]} {
    stop "--driver $driver is no ASAP7 cell"
}
set second $build/second_point.sdc
set file [open $second w]
puts $file "set_driving_cell -lib_cell $driver -pin Y \[all_inputs -no_clocks\]"
puts $file "set_load -pin_load $load \[all_outputs\]"
close $file
puts "check_liberty: second point with $driver on the data inputs and $load fF on the outputs"

# Wrapper with the block as its one cell, from the ports of the netlist
proc write_wrapper {netlist top path} {
    set file [open $netlist r]
    set ports {}
    set declarations {}
    set started 0
    while {[gets $file line] >= 0} {
        if {[regexp "^module $top\\M" $line]} {
            set started 1
            continue
        }
        if {!$started} continue
        set found [regexp -all -inline {(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line]
        if {[llength $found]} {
            foreach {match direction range name} $found {
                lappend ports $name
                lappend declarations "  $direction $range $name;"
            }
        } elseif {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+[A-Za-z_\\])} $line] && [llength $ports]} {
            break
        }
    }
    close $file
    if {![llength $ports]} {
        stop "$netlist has no ports for module $top"
    }
    set out [open $path w]
    puts $out "module ${top}_wrapper ([join $ports {, }]);"
    puts $out [join $declarations "\n"]
    puts $out "  $top u_block ([join [lmap port $ports {string cat ".$port" "($port)"}] {, }]);"
    puts $out "endmodule"
    close $out
    return [llength $ports]
}

# Session code that prints the figures of every port
set figures {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set pin [sta::find_pin $name]
        foreach {side figure} {max setup min hold} {
            foreach edge {rise fall} {
                puts "FIGURE input $name $figure $edge [get_property $pin slack_${side}_$edge]"
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set pin [sta::find_pin $name]
        foreach {side figure} {max late min early} {
            foreach edge {rise fall} {
                puts "FIGURE output $name $figure $edge [get_property $pin arrival_${side}_$edge]"
            }
        }
    }
    puts "check_liberty: figures written"
}

# OpenSTA gives INF where nothing is timed, which Tcl would take for a number
proc finite {value} {
    return [regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value]
}

# Run one session; return its figures, stopping on a crash, a time-out or an unexpected warning
proc run_session {label script quiet_after} {
    set log $::build/$label.log
    set file [open $::build/$label.tcl w]
    puts $file $script
    close $file
    set start [clock seconds]
    set failed [catch {exec timeout [dict get $::options timeout] sta -no_init -no_splash -exit $::build/$label.tcl > $log 2>@1} message]
    set seconds [expr {[clock seconds] - $start}]
    if {$failed} {
        stop "session $label ended with an error after $seconds s ($message), see $log"
    }
    set file [open $log r]
    set lines [split [read $file] "\n"]
    close $file
    set checked [expr {$quiet_after eq ""}]
    set values {}
    set finished 0
    foreach line $lines {
        if {$line eq $quiet_after} {
            set checked 1
        }
        if {$checked && [regexp {^\[?(WARNING|ERROR)|^Error|^Warning} $line]} {
            stop "session $label: $line (see $log)"
        }
        if {[regexp {^FIGURE (input|output) (\S+) (\S+) (\S+) (\S+)$} $line -> kind port figure edge value]} {
            dict set values "$port $figure $edge" $value
        } elseif {[string match FIGURE* $line]} {
            stop "session $label: unparsed line '$line'"
        } elseif {$line eq "check_liberty: figures written"} {
            set finished 1
        }
    }
    if {!$finished} {
        stop "session $label ended before its figures, see $log"
    }
    puts "  $label: [dict size $values] figures in $seconds s"
    return $values
}

set count [write_wrapper $netlist $top $build/wrapper.v]
puts "check_liberty: wrapper with $count ports"

# Each hand-off SDC read alone with the block's model
set first [lindex [dict get $options corners] 0]
foreach mode $modes {
    puts "check_liberty: the $mode SDC with nothing but the block's files"
    run_session standalone_$mode [subst {
        read_liberty $views/${top}_$first.lib
        read_verilog $build/wrapper.v
        link_design ${top}_wrapper
        read_sdc $views/${top}_$mode.sdc
        report_checks -path_delay min_max -group_path_count 1
        puts "check_liberty: figures written"
    }] ""
}

# Compare the flat and the model figures of one point
# Setup and late arrival come from the model, hold and early arrival from the early model.
proc compare {corner point flat models} {
    set model {}
    dict for {key value} [dict get $models late] {
        set source [expr {[lindex $key 1] in {setup late} ? "late" : "early"}]
        if {[dict exists $models $source $key]} {
            dict set model $key [dict get $models $source $key]
        }
    }
    set worst 0.0
    set worst_item ""
    set compared 0
    set untimed 0
    set one_sided {}
    set by_figure {}
    set file [open $::build/compare_${corner}_$point.txt w]
    puts $file [format "%-28s %-7s %-5s %10s %10s %8s" port figure edge flat model diff]
    foreach key [lsort [dict keys $flat]] {
        if {![dict exists $model $key]} {
            lappend one_sided "$key is in the flat timing only"
            continue
        }
        set f [dict get $flat $key]
        set m [dict get $model $key]
        set f_timed [finite $f]
        set m_timed [finite $m]
        if {!$f_timed && !$m_timed} {
            incr untimed
            continue
        }
        if {$f_timed != $m_timed} {
            lappend one_sided "$key is $f in the flat timing and $m in the model"
            continue
        }
        set diff [expr {$m - $f}]
        puts $file [format "%-28s %-7s %-5s %10.2f %10.2f %8.2f" {*}$key $f $m $diff]
        incr compared
        set figure [lindex $key 1]
        if {![dict exists $by_figure $figure] || abs($diff) > abs([lindex [dict get $by_figure $figure] 0])} {
            dict set by_figure $figure [list $diff [lindex $key 0] [lindex $key 2]]
        }
        if {abs($diff) > abs($worst)} {
            set worst $diff
            set worst_item $key
        }
    }
    foreach key [dict keys $model] {
        if {![dict exists $flat $key]} {
            lappend one_sided "$key is in the model only"
        }
    }
    close $file
    if {!$compared} {
        stop "corner $corner, $point point: no figure is timed in both"
    }
    set name [expr {$point eq "first" ? "liberty_${corner}_largest_difference_ps" : "liberty_${corner}_second_point_largest_difference_ps"}]
    puts "FIGURE $name [format %.2f $worst] ($worst_item)"
    puts "  $compared figures compared, $untimed untimed in both, [llength $one_sided] timed in one only"
    foreach figure {setup hold late early} {
        if {[dict exists $by_figure $figure]} {
            lassign [dict get $by_figure $figure] diff port edge
            puts [format "  %-6s largest difference %7.2f ps at %s (%s)" $figure $diff $port $edge]
        }
    }
    foreach item [lrange $one_sided 0 9] {
        puts "  FAIL $item"
    }
    return [list worst $worst item $worst_item one_sided [llength $one_sided]]
}

# Flat layout and model, one corner at a time
set largest {}
set failures {}
foreach corner [dict get $options corners] {
    puts "check_liberty: corner $corner"
    set tag [string toupper $corner]
    set libraries {}
    foreach vt {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
        }
    }
    foreach macro $macros {
        lappend libraries $platform/lib/NLDM/$macro.lib
    }
    set driver_library $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz

    # Time both points
    # The second point's SDC is read before the SPEF, as the first's is, since OpenSTA times loads
    # set after the SPEF wrongly.
    set flat {}
    set models {}
    foreach {point extra model_libraries} [list first "" {} second "read_sdc $second" [list $driver_library]] {
        set suffix [expr {$point eq "first" ? "" : "_second"}]
        dict set flat $point [run_session flat_$corner$suffix [subst {
            foreach library {$libraries} { read_liberty \$library }
            read_verilog $netlist
            puts "check_liberty: libraries read"
            link_design $top
            read_sdc $sdc
            $extra
            read_spef $spef
            $figures
        }] "check_liberty: libraries read"]
        foreach {label library} [list late ${top}_$corner early ${top}_${corner}_early] {
            dict set models $point $label [run_session model_${corner}_$label$suffix [subst {
                read_liberty $views/$library.lib
                foreach library {$model_libraries} { read_liberty \$library }
                read_verilog $build/wrapper.v
                link_design ${top}_wrapper
                read_sdc $sdc
                $extra
                $figures
            }] ""]
        }
    }

    # Show what the early model adds
    set alone 0.0
    set reference [dict get $flat first]
    dict for {key value} [dict get $models first late] {
        if {[lindex $key 1] eq "early" && [dict exists $reference $key] && [finite $value] && [finite [dict get $reference $key]]} {
            set alone [expr {max($alone, abs($value - [dict get $reference $key]))}]
        }
    }
    puts [format "  the model alone is %.2f ps off the earliest output arrival" $alone]

    # Compare at both points
    foreach point {first second} {
        puts "  $point point"
        set result [compare $corner $point [dict get $flat $point] [dict get $models $point]]
        set worst [dict get $result worst]
        dict set largest $point $corner [format %.2f $worst]
        set where [expr {$point eq "first" ? "" : " at the second point"}]
        if {[dict get $result one_sided]} {
            lappend failures "$corner: [dict get $result one_sided] figures timed in one view only$where"
        }
        if {abs($worst) > $tolerance} {
            lappend failures "$corner:$where the model differs by [format %.2f $worst] ps ([dict get $result item]), over $tolerance ps"
        }
    }
}

set summary {}
foreach point {first second} {
    lappend summary [join [lmap {corner value} [dict get $largest $point] {string cat "$corner $value ps"}] ", "]
}
if {[llength $failures]} {
    puts "FAIL check_liberty: [join $failures {; }]"
    exit 1
}
puts "PASS check_liberty: largest differences [lindex $summary 0], and with $driver and $load fF [lindex $summary 1], within $tolerance ps; SDC [join $modes { and }] read alone"
