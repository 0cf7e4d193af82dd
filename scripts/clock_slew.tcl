#!/usr/bin/env tclsh
# Clock network slew at every corner and mode
#
# Usage: tclsh scripts/clock_slew.tcl --odb FILE [--spef FILE] --mode NAME=SDC [--mode NAME=SDC ...]
#            [--corners "ss tt ff"] [--default-limit PS] [--jobs N] [--build FOLDER]

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc fail {message} {
    puts "FAIL clock_slew: $message"
    exit 1
}

# Inside OpenROAD: one corner and one mode
if {[info commands ord::get_db] ne ""} {
    set task $::env(CLOCK_SLEW_TASK)
    dict with task {}
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set platform $flow_home/platforms/asap7
    suppress_message ODB 227
    suppress_message STA 1212

    # Read the database and this corner's Liberty, as the flow reads it
    read_db $odb
    set tag [string toupper $corner]
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz]]
            if {![llength $files]} {
                fail "no $group $vt Liberty for corner $corner"
            }
            read_liberty [lindex $files 0]
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && $master ni $macros} {
            lappend macros $master
            if {![file exists $platform/lib/NLDM/$master.lib]} {
                fail "no Liberty for macro $master"
            }
            read_liberty $platform/lib/NLDM/$master.lib
        }
    }

    # Parasitics
    source $platform/setRC.tcl
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "SPEF"
    } else {
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }

    # Read the SDC and keep every clock-path slew limit that it sets
    set ::clock_tree_built 1
    set ::clock_limits {}
    rename ::set_max_transition ::sdc_set_max_transition
    proc ::set_max_transition {args} {
        set words {}
        set clock_path 1
        foreach word $args {
            if {$word eq "-data_path"} {
                set clock_path 0
            } elseif {$word ni {-clock_path -rise -fall}} {
                lappend words $word
            }
        }
        if {[llength $words] == 2 && $clock_path} {
            foreach object [lindex $words 1] {
                if {[sta::object_type $object] eq "Clock"} {
                    lappend ::clock_limits [get_name $object] [lindex $words 0]
                }
            }
        }
        return [uplevel 1 [list ::sdc_set_max_transition {*}$args]]
    }
    if {[catch {read_sdc $sdc} message]} {
        fail "$sdc: $message"
    }
    rename ::set_max_transition {}
    rename ::sdc_set_max_transition ::set_max_transition
    set_propagated_clock [all_clocks]

    # Trace each clock's network from its sources through buffers, inverters, gates and other logic
    # down to the clock pins of flops, latches and macros.
    array set clocks_at {}
    proc visit {net clock} {
        global clocks_at visited
        if {$net eq "NULL" || [info exists visited($clock,[$net getName])]} {
            return
        }
        set visited($clock,[$net getName]) 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            lappend clocks_at($name) $clock
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [$master getName]]} {
                continue
            }
            if {[regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend clocks_at([$inst getName]/[[$output getMTerm] getName]) $clock
                    visit [$output getNet] $clock
                }
            }
        }
    }
    set clock_names {}
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        lappend clock_names $clock_name
        foreach source [get_property $clock sources] {
            set db_pin [sta::sta_to_db_pin $source]
            if {$db_pin ne "NULL" && $db_pin ne ""} {
                visit [$db_pin getNet] $clock_name
            } else {
                set bterm [$block findBTerm [get_full_name $source]]
                if {$bterm eq "NULL"} {
                    fail "source [get_full_name $source] of clock $clock_name is neither a pin nor a port"
                }
                visit [$bterm getNet] $clock_name
            }
        }
    }
    if {![array size clocks_at]} {
        fail "no clock network found in $mode"
    }

    # Read the slews
    set out [open $result w]
    foreach name [array names clocks_at] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "pin $name of the clock network is unknown to the timer"
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= 0.0} {
            fail "pin $name of the clock network has no slew ($slew)"
        }
        set limit ""
        foreach clock [lsort -unique $clocks_at($name)] {
            if {[dict exists $::clock_limits $clock]} {
                set value [dict get $::clock_limits $clock]
                if {$limit eq "" || $value < $limit} {
                    set limit $value
                }
            }
        }
        puts $out [list pin $name $slew $limit [lsort -unique $clocks_at($name)]]
    }
    puts $out [list parasitics $parasitics]
    puts $out [list clocks $clock_names]
    puts $out [list limits $::clock_limits]
    close $out
    exit 0
}

# Read the options
proc usage {message} {
    puts "FAIL clock_slew: $message"
    puts "usage: clock_slew.tcl --odb FILE \[--spef FILE\] --mode NAME=SDC ... \[--corners \"ss tt ff\"\] \[--default-limit PS\] \[--jobs N\] \[--build FOLDER\]"
    exit 1
}
set odb ""
set spef ""
set modes {}
set corners {ss tt ff}
set default_limit 60.0
set jobs 3
set build $root/build/scripts/clock_slew
if {[llength $argv] % 2} {
    usage "option [lindex $argv end] has no value"
}
foreach {key value} $argv {
    switch -- $key {
        --odb {set odb [file normalize $value]}
        --spef {set spef [file normalize $value]}
        --mode {
            if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $value -> name path]} {
                usage "--mode takes NAME=SDC"
            }
            lappend modes $name [file normalize $path]
        }
        --corners {set corners [string tolower $value]}
        --default-limit {set default_limit $value}
        --jobs {set jobs $value}
        --build {set build [file normalize $value]}
        default {usage "unknown option $key"}
    }
}
if {$odb eq "" || ![file readable $odb]} {
    usage "database '$odb' does not exist"
}
if {$spef ne "" && ![file readable $spef]} {
    usage "SPEF $spef does not exist"
}
if {![llength $modes]} {
    usage "give at least one --mode"
}
foreach {name path} $modes {
    if {![file readable $path]} {
        usage "SDC $path of mode $name does not exist"
    }
}
foreach corner $corners {
    if {$corner ni {ss tt ff}} {
        usage "corner $corner is not one of ss, tt and ff"
    }
}
if {![string is double -strict $default_limit] || ![string is integer -strict $jobs] || $jobs < 1} {
    usage "--default-limit takes a number and --jobs a positive integer"
}
file delete -force $build
file mkdir $build
if {$spef eq ""} {
    puts "clock_slew: no SPEF, so wire parasitics are estimated from placement"
}

# Run the sessions, a few at a time
set pending {}
set order 0
foreach corner $corners {
    foreach {mode sdc} $modes {
        lappend pending [dict create order [incr order] corner $corner mode $mode sdc $sdc odb $odb spef $spef \
            result $build/${corner}_$mode.txt log $build/${corner}_$mode.log]
    }
}
set running {}
set finished {}
proc start {task} {
    global script running
    set ::env(CLOCK_SLEW_TASK) $task
    set pipe [open "|openroad -no_init -no_splash -threads 1 -exit $script 2>@1" r]
    fconfigure $pipe -blocking 0
    dict set task pipe $pipe
    dict set task channel [open [dict get $task log] w]
    lappend running $task
    puts "clock_slew: corner [dict get $task corner], mode [dict get $task mode] started"
}
while {[llength $pending] || [llength $running]} {
    while {[llength $pending] && [llength $running] < $jobs} {
        start [lindex $pending 0]
        set pending [lrange $pending 1 end]
    }
    after 500
    set still {}
    foreach task $running {
        set pipe [dict get $task pipe]
        puts -nonewline [dict get $task channel] [read $pipe]
        if {[eof $pipe]} {
            fconfigure $pipe -blocking 1
            dict set task status [catch {close $pipe} message]
            close [dict get $task channel]
            dict set task message $message
            lappend finished $task
        } else {
            lappend still $task
        }
    }
    set running $still
}

# Judge each corner and mode
# Without a clock-path limit in the SDC, the kit's clock slew limit applies at the typical corner.
set failures 0
set worst_all 0.0
foreach task [lsort -command {apply {{a b} {expr {[dict get $a order] - [dict get $b order]}}}} $finished] {
    set corner [dict get $task corner]
    set mode [dict get $task mode]
    set label "$corner $mode"
    if {[dict get $task status] || ![file exists [dict get $task result]]} {
        set lines [split [string trim [exec cat [dict get $task log]]] \n]
        puts "clock_slew: $label: OpenROAD failed: [join [lrange $lines end-3 end] { | }]"
        incr failures
        continue
    }
    set pins 0
    set worst 0.0
    set worst_pin ""
    set over {}
    set file [open [dict get $task result] r]
    while {[gets $file line] >= 0} {
        switch [lindex $line 0] {
            pin {
                lassign $line - name slew limit
                incr pins
                if {$limit eq "" && $corner eq "tt"} {
                    set limit $default_limit
                }
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $name
                }
                if {$limit ne "" && $slew > $limit} {
                    lappend over [list $name $slew $limit]
                }
            }
            parasitics {set parasitics [lindex $line 1]}
            limits {set limits [lindex $line 1]}
        }
    }
    close $file
    set rule [expr {[llength $limits] ? "SDC clock-path limits $limits" : ($corner eq "tt" ? "kit limit $default_limit ps" : "no limit at this corner")}]
    puts [format "clock_slew: %-9s %6d pins, worst %6.1f ps at %s (%s, %s)" $label $pins $worst $worst_pin $rule $parasitics]
    puts [format "FIGURE clock_slew_max_ps_%s_%s %.1f" $corner $mode $worst]
    set worst_all [expr {max($worst_all, $worst)}]
    if {[llength $over]} {
        incr failures
        puts "clock_slew: $label: [llength $over] pins over their limit, worst first:"
        foreach row [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
            puts [format "    %-60s %7.1f ps, limit %.1f ps" {*}$row]
        }
    }
}
puts [format "FIGURE clock_slew_max_ps %.1f" $worst_all]
if {$failures} {
    puts "FAIL clock_slew: $failures corner and mode pair(s) failed"
    exit 1
}
puts "PASS clock_slew: every clock network pin within its limit at [join $corners {, }] in [join [dict keys $modes] {, }]"
exit 0
