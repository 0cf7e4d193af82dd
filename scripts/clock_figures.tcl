#!/usr/bin/env tclsh
# Utilization, clock insertion delay and skew
#
# Usage: tclsh scripts/clock_figures.tcl --odb FILE [--spef FILE] --sdc FILE [--corners "ss tt ff"] [--build FOLDER]

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc fail {message} {
    puts "FAIL clock_figures: $message"
    exit 1
}

# Inside OpenROAD: one corner
if {[info commands ord::get_db] ne ""} {
    set task $::env(CLOCK_FIGURES_TASK)
    dict with task {}
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set platform $flow_home/platforms/asap7
    suppress_message ODB 227
    suppress_message STA 1212

    # Read the database and this corner's Liberty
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
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set macros {}
    set cell_area 0.0
    set macro_area 0.0
    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            if {[$master getName] ni $macros} {
                lappend macros [$master getName]
                read_liberty $platform/lib/NLDM/[$master getName].lib
            }
            lappend sinks [list "[$inst getName]/clk" macro]
        } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [$master getName]]} {
                foreach term [$inst getITerms] {
                    if {[[$term getMTerm] getName] eq "CLK" && [$term getNet] ne "NULL"} {
                        lappend sinks [list "[$inst getName]/CLK" register]
                    }
                }
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

    # Propagated clocks with the extracted parasitics
    source $platform/setRC.tcl
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        fail "$sdc: $message"
    }
    set_propagated_clock [all_clocks]

    # Clock arrival at each register and SRAM clock pin
    set out [open $result w]
    puts $out [list area $cell_area $macro_area $core_area]
    foreach sink $sinks {
        lassign $sink name kind
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "clock pin $name is unknown to the timer"
        }
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            fail "clock pin $name has no arrival ($arrival)"
        }
        puts $out [list $kind $name [get_name [lindex $clocks 0]] $arrival]
    }
    close $out
    exit 0
}

# Read the options
proc usage {message} {
    puts "FAIL clock_figures: $message"
    puts "usage: clock_figures.tcl --odb FILE \[--spef FILE\] --sdc FILE \[--corners \"ss tt ff\"\] \[--build FOLDER\]"
    exit 1
}
set odb ""
set spef ""
set sdc ""
set corners {ss tt ff}
set build $root/build/scripts/clock_figures
if {[llength $argv] % 2} {
    usage "option [lindex $argv end] has no value"
}
foreach {key value} $argv {
    switch -- $key {
        --odb {set odb [file normalize $value]}
        --spef {set spef [file normalize $value]}
        --sdc {set sdc [file normalize $value]}
        --corners {set corners [string tolower $value]}
        --build {set build [file normalize $value]}
        default {usage "unknown option $key"}
    }
}
foreach {label path} [list database $odb SDC $sdc] {
    if {$path eq "" || ![file readable $path]} {
        usage "$label '$path' does not exist"
    }
}
if {$spef eq ""} {
    puts "clock_figures: no SPEF, so wire parasitics are estimated from placement"
} elseif {![file readable $spef]} {
    usage "SPEF '$spef' does not exist"
}
foreach corner $corners {
    if {$corner ni {ss tt ff}} {
        usage "corner $corner is not one of ss, tt and ff"
    }
}
file delete -force $build
file mkdir $build

# Measure each corner in its own session
set failures 0
set utilization ""
foreach corner $corners {
    set result $build/$corner.txt
    set ::env(CLOCK_FIGURES_TASK) [dict create corner $corner odb $odb spef $spef sdc $sdc result $result]
    puts "clock_figures: corner $corner started"
    if {[catch {exec openroad -no_init -no_splash -threads 1 -exit $script > $build/$corner.log 2>@1}] || ![file exists $result]} {
        set lines [split [string trim [exec cat $build/$corner.log]] \n]
        puts "clock_figures: $corner: OpenROAD failed: [join [lrange $lines end-3 end] { | }]"
        incr failures
        continue
    }
    set arrivals {}
    set macros {}
    set file [open $result r]
    while {[gets $file line] >= 0} {
        switch [lindex $line 0] {
            area {lassign $line - cell_area macro_area core_area}
            register {dict lappend arrivals [lindex $line 2] [lindex $line 3]}
            macro {dict lappend macros [lindex $line 2] [lindex $line 3]}
        }
    }
    close $file
    if {![info exists core_area] || ![dict size $arrivals]} {
        puts "clock_figures: $corner: the result holds no area or no clock pin"
        incr failures
        continue
    }
    if {$utilization eq ""} {
        set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
        puts [format "clock_figures: cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
        puts [format "FIGURE utilization_pct %.1f" $utilization]
    }
    dict for {clock values} $arrivals {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        set mean [expr {$sum / [llength $values]}]
        puts [format "clock_figures: %s %-9s %6d clock pins, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
            $corner $clock [llength $values] $low $high $mean [expr {$high - $low}]]
        puts [format "FIGURE insertion_delay_max_ps_%s_%s %.1f" $corner $clock $high]
        puts [format "FIGURE clock_skew_ps_%s_%s %.1f" $corner $clock [expr {$high - $low}]]
        if {[dict exists $macros $clock]} {
            set values [dict get $macros $clock]
            puts [format "clock_figures: %s %-9s %6d SRAM clock pins, arrival %.1f to %.1f ps against the registers' mean of %.1f ps" \
                $corner $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
        }
    }
}
if {$failures} {
    puts "FAIL clock_figures: $failures corner(s) could not be measured"
    exit 1
}
puts "PASS clock_figures: utilization, insertion delay and skew measured at $corners"
