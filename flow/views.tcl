# Hand-off views

# One step a session
# VIEW_STEP=constraints times the project SDC of VIEW_MODE at VIEW_CORNER and keeps its port figures,
# and the fast-corner session then writes the hand-off SDC of the mode. VIEW_STEP=model writes the
# timing model of VIEW_CORNER from the hand-off SDC, and at TT also the LEF abstract and the netlists.
set step $::env(VIEW_STEP)
set corner $::env(VIEW_CORNER)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set views $build/views
set work $build/views_work
set_thread_count $::env(THREADS)
file mkdir $views $work

# Libraries of this corner alone
# With several corners loaded, the fast model took the slow clock-to-output delays.
set tag [string toupper $corner]
set libraries {}
foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
    }
}
foreach macro $::env(MACROS) {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}
read_db $build/10_final.odb

# Complete SDC commands of a file written by write_sdc
proc sdc_commands {path} {
    set file [open $path r]
    set commands {}
    set command ""
    while {[gets $file line] >= 0} {
        if {$command eq "" && ([string match #* $line] || [string trim $line] eq "")} continue
        append command [string trimright $line \\] " "
        if {[info complete $command] && ![string match {*\\} $line]} {
            lappend commands [regsub -all {\s+} [string trim $command] " "]
            set command ""
        }
    }
    close $file
    if {$command ne ""} {
        error "$path ends inside a command"
    }
    return $commands
}

# OpenSTA gives INF for a port without a check, which Tcl would take for a number
proc finite {value} {
    return [regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value]
}

proc top_pin {port} {
    return [sta::find_pin [get_full_name $port]]
}

if {$step eq "constraints"} {
    set mode $::env(VIEW_MODE)
    read_spef $build/10_final.spef
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_DIR)/../constraints/huambo_rbf_$mode.sdc
    # The SDC sets the port loads after the SPEF, which OpenSTA times wrongly until the SPEF is read again.
    read_spef $build/10_final.spef
    write_sdc -no_timestamp -digits 4 $work/${mode}_$corner.sdc

    # Clock arrival at each reference register and the slew at each input
    # Sign-off counts a -max budget from the late arrival at the reference pin and a -min budget from
    # the early one; the slow corner gives the first, the fast corner the second.
    set side [dict get {ss max tt max ff min} $corner]
    set file [open $work/${mode}_$corner.sdc r]
    set written [read $file]
    close $file
    set latencies {}
    foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
        if {![dict exists $latencies $name]} {
            dict set latencies $name [get_property [sta::find_pin $name] arrival_${side}_rise]
        }
    }
    set slews {}
    foreach port [all_inputs] {
        dict set slews [get_full_name $port] [get_property [top_pin $port] slew_$side]
    }
    set file [open $work/${mode}_$corner.figures w]
    puts $file [list latencies $latencies slews $slews]
    close $file
    puts "views: $mode at $corner, [dict size $latencies] reference registers, [dict size $slews] input slews"
}

# Hand-off SDC of a mode from its slow and fast figures
# Only the block's boundary is written: budgets become numbers against the clock at its port, the
# driving cell becomes the slew that it gives at each input, and constraints on inner pins, cells and
# library cells are left out, since they act only inside the block, which was signed off with them.
if {$step eq "constraints" && $corner eq "ff"} {
    set slow [sdc_commands $work/${mode}_ss.sdc]
    set fast [sdc_commands $work/${mode}_ff.sdc]
    set file [open $work/${mode}_ss.figures r]
    set slow_figures [read $file]
    close $file
    set file [open $work/${mode}_ff.figures r]
    set fast_figures [read $file]
    close $file
    set sections {clocks {} cases {} derates {} loads {} slews {} inputs {} outputs {} exceptions {}}
    set inner 0
    foreach {commands figures side} [list $slow $slow_figures max $fast $fast_figures min] {
        set latencies [dict get $figures latencies]
        foreach command $commands {
            regexp {^\S+} $command name
            if {$name in {set_input_delay set_output_delay}} {
                # A delay without -min or -max serves both sides
                if {![regexp { -m(in|ax) } $command]} {
                    regsub { -clock (\S+ \S+) } $command " -clock \\1 -$side " command
                } elseif {![regexp " -$side " $command]} {
                    continue
                }
                if {[regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $command -> name value middle pin rest]} {
                    set latency [dict get $latencies $pin]
                    set value [expr {$name eq "set_input_delay" ? $value + $latency : $value - $latency}]
                    set command "$name [format %.2f $value] $middle $rest"
                }
                dict lappend sections [expr {$name eq "set_input_delay" ? "inputs" : "outputs"}] $command
                continue
            }
            if {$side eq "min"} continue
            if {$name eq "set_driving_cell"} continue
            if {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $command]} {
                incr inner
                continue
            }
            switch -- $name {
                current_design {}
                create_clock - set_clock_uncertainty - set_propagated_clock - set_clock_groups { dict lappend sections clocks $command }
                set_case_analysis { dict lappend sections cases $command }
                set_timing_derate { dict lappend sections derates $command }
                set_load { dict lappend sections loads $command }
                set_max_delay - set_false_path - set_multicycle_path - set_min_delay { dict lappend sections exceptions $command }
                default { error "views: no rule for the SDC command $name in the $mode constraints" }
            }
        }
    }
    if {$mode eq "shift"} {
        dict lappend sections cases "# scan_en is 1 throughout shift. The block held it at 1 on the SE pins of its scan flops, since"
        dict lappend sections cases "# OpenSTA passes no clock through a clock gate whose test enable is constant, so the port stays free."
    }
    dict for {port slew} [dict get $slow_figures slews] {
        dict lappend sections slews "set_input_transition -max [format %.2f $slew] \[get_ports {$port}\]"
    }
    dict for {port slew} [dict get $fast_figures slews] {
        dict lappend sections slews "set_input_transition -min [format %.2f $slew] \[get_ports {$port}\]"
    }
    set titles {
        clocks Clocks
        cases "Test controls"
        derates "On-chip variation"
        loads "Output loads"
        slews "Input slews: the BUFx4_ASAP7_75t_R driver's, late at SS and early at FF"
        inputs "Input budgets: the budget plus the mean clock arrival at the registers, late at SS for -max and early at FF for -min"
        outputs "Output budgets: the budget less the mean clock arrival at the registers, late at SS for -max and early at FF for -min"
        exceptions "Bounds from the ports"
    }
    set file [open $views/huambo_rbf_$mode.sdc w]
    puts $file "# Huambo-RBF hand-off constraints, $mode mode"
    puts $file "# Times in ps, loads in fF"
    puts $file "#"
    puts $file "# The block's boundary as signed off on its final layout. Budgets count from the clock edge at the"
    puts $file "# clock port. $inner constraints on the block's inner pins and SRAM cells are not repeated here."
    dict for {section lines} $sections {
        if {![llength $lines]} continue
        puts $file "\n# [dict get $titles $section]"
        puts $file [join $lines "\n"]
    }
    close $file
    puts "views: wrote huambo_rbf_$mode.sdc, [llength [dict get $sections inputs]] input and [llength [dict get $sections outputs]] output budgets, $inner inner constraints left out"
}

if {$step eq "model"} {
    read_sdc $views/huambo_rbf_func.sdc
    read_spef $build/10_final.spef
    write_timing_model -library_name huambo_rbf_$corner -cell_name huambo_rbf $work/huambo_rbf_$corner.lib

    # Netlist without the physical-only cells, and a wrapper with the block as its one cell
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $work/huambo_rbf_$corner.v
    set directions {}
    set indices {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set index ""
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        dict set directions $name [string tolower [$bterm getIoType]]
        dict lappend indices $name $index
    }
    set declarations {}
    dict for {name direction} $directions {
        set bits [dict get $indices $name]
        set range [expr {[lindex $bits 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"}]
        lappend declarations "  $direction $range $name;"
    }
    set file [open $work/wrapper.v w]
    puts $file "module huambo_rbf_wrapper ([join [dict keys $directions] {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  huambo_rbf u_block ([join [lmap name [dict keys $directions] {string cat .$name ($name)}] {, }]);"
    puts $file "endmodule"
    close $file

    # Port figures of the flat layout and of the written model, each in an OpenSTA session of its own
    # This session's timing is not used: reading an arrival before write_timing_model crashes OpenSTA,
    # and the model comes out 15 ps slower once the timing has been updated.
    set figures {
        proc port_figures {} {
            set clocks {}
            foreach clock [all_clocks] {
                foreach source [get_property $clock sources] {
                    lappend clocks [get_full_name $source]
                }
            }
            set figures {}
            foreach port [all_inputs] {
                set name [get_full_name $port]
                if {$name in $clocks} continue
                foreach {side figure} {max setup min hold} {
                    foreach edge {rise fall} {
                        dict set figures "$name $figure $edge" [get_property [sta::find_pin $name] slack_${side}_$edge]
                    }
                }
            }
            foreach port [all_outputs] {
                set name [get_full_name $port]
                foreach {side figure} {max late min early} {
                    foreach edge {rise fall} {
                        dict set figures "$name $figure $edge" [get_property [sta::find_pin $name] arrival_${side}_$edge]
                    }
                }
            }
            return $figures
        }
        puts "FIGURES [port_figures]"
    }

    # Slews at the model's inputs, which index its constraint tables
    set slews {
        set slews {}
        foreach port [all_inputs -no_clocks] {
            set name [get_full_name $port]
            foreach {side figure} {max setup min hold} {
                foreach edge {rise fall} {
                    dict set slews "$name $figure $edge" [get_property [sta::find_pin u_block/$name] slew_${side}_$edge]
                }
            }
        }
        puts "SLEWS $slews"
    }
    proc session_figures {label script} {
        set path $::work/${label}_$::corner.tcl
        set file [open $path w]
        puts $file $script
        close $file
        set output [exec sta -no_init -no_splash -exit $path 2>@1]
        if {![regexp -line {^FIGURES (.*)$} $output -> figures]} {
            error "views: the $label session gave no figures: [string range $output end-2000 end]"
        }
        set slews {}
        regexp -line {^SLEWS (.*)$} $output -> slews
        return [list figures $figures slews $slews]
    }

    # Time the fitting points
    # Besides the hand-off SDC's own point, a BUFx16f and an INVx1 on every data input bound the slews
    # that a neighbour can present at each corner, and the INVx1 point also has 40 fF on every output.
    # The SDC's -max slews come from SS, so at TT and FF they lie among the slews of a weaker driver,
    # and a strong point is needed below them. Each point's SDC is read before the SPEF, since OpenSTA
    # times loads set after the SPEF wrongly.
    set drivers {strong BUFx16f_ASAP7_75t_R weak INVx1_ASAP7_75t_R}
    set weak_load 40
    set driver_library [lsearch -inline -glob $libraries *INVBUF_RVT_*]
    set points {}
    foreach point {sdc strong weak} {
        set extra ""
        set model_libraries {}
        set suffix ""
        if {$point ne "sdc"} {
            set file [open $work/$point.sdc w]
            puts $file "set_driving_cell -lib_cell [dict get $drivers $point] -pin Y \[all_inputs -no_clocks\]"
            if {$point eq "weak"} {
                puts $file "set_load -pin_load $weak_load \[all_outputs\]"
            }
            close $file
            set extra "read_sdc $work/$point.sdc"
            set model_libraries [list $driver_library]
            set suffix _$point
        }
        dict set points $point flat [dict get [session_figures flat$suffix [subst {
            foreach library {$libraries} { read_liberty \$library }
            read_verilog $work/huambo_rbf_$corner.v
            link_design huambo_rbf
            read_sdc $views/huambo_rbf_func.sdc
            $extra
            read_spef $build/10_final.spef
            $figures
        }]] figures]
        set model [session_figures model$suffix [subst {
            read_liberty $work/huambo_rbf_$corner.lib
            foreach library {$model_libraries} { read_liberty \$library }
            read_verilog $work/wrapper.v
            link_design huambo_rbf_wrapper
            read_sdc $views/huambo_rbf_func.sdc
            $extra
            $figures
            $slews
        }]]
        dict set points $point model [dict get $model figures]
        dict set points $point slews [dict get $model slews]
    }

    # Calibrate the model against the flat timing
    # write_timing_model leaves out the SDC's derates, which at the top level never reach a setup or
    # hold arc, and the reset bounds ignore the clock latency that the model's reset arcs include. Each
    # input's setup and hold constraints therefore take the model's excess slack at that input. The
    # model's clock-to-output tables follow the slowest path, so the early model takes the earliest
    # arrival at each output instead, for hold at the top level.
    # The written constraints are single values and the delay tables leave out the resistance of the
    # port wires, which put the model 11 ps off the flat timing with a BUFx2 on the inputs and 20 fF on
    # the outputs at SS. Each figure is therefore fitted at every point: a constraint becomes a table
    # over the slew at its input, and a delay table gets a shift that follows the load.
    set file [open $views/huambo_rbf_func.sdc r]
    set written_sdc [read $file]
    close $file
    set derates {early 1.0 late 1.0}
    foreach side {early late} {
        if {[regexp -line "^set_timing_derate -$side (\\S+)\$" $written_sdc -> derate]} {
            dict set derates $side $derate
        }
    }
    set loads {}
    foreach {match load port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $written_sdc] {
        dict set loads $port $load
    }
    set fits {}
    set largest {}
    dict for {key value} [dict get $points sdc flat] {
        lassign $key port figure edge
        set fit {}
        dict for {point timing} $points {
            set flat_value [dict get $timing flat $key]
            set written [dict get $timing model $key]
            if {[finite $flat_value] && [finite $written]} {
                if {$figure in {early late}} {
                    set shift [expr {($flat_value - $written) / [dict get $derates $figure]}]
                } else {
                    set shift [expr {$written - $flat_value}]
                }
            } elseif {$flat_value eq $written} {
                set shift 0.0
            } else {
                error "views: $port has $figure $edge $flat_value in the flat timing and $written in the model at the $point point"
            }
            if {$figure in {early late}} {
                if {![dict exists $loads $port]} {
                    error "views: the hand-off SDC sets no load on $port"
                }
                set index [expr {$point eq "weak" ? $weak_load : [dict get $loads $port]}]
            } else {
                set index [dict get $timing slews $key]
            }
            lappend fit [list $index $shift]
            if {![dict exists $largest $figure $point] || abs($shift) > abs([dict get $largest $figure $point])} {
                dict set largest $figure $point $shift
            }
        }
        dict set fits $port $figure $edge $fit
    }

    # Fitted points of one figure, in order of their index
    # A point within 2 ps or 0.5 fF of one listed before it is dropped, so that no slope rests on a
    # difference that small. The SDC's point comes first and always stays.
    proc distinct {fit spacing} {
        set kept {}
        foreach pair $fit {
            set near 0
            foreach other $kept {
                if {abs([lindex $pair 0] - [lindex $other 0]) < $spacing} {
                    set near 1
                }
            }
            if {!$near} {
                lappend kept $pair
            }
        }
        return [lsort -real -index 0 $kept]
    }

    # Linear interpolation, and extrapolation along the end segments
    proc interpolate {pairs x} {
        if {[llength $pairs] == 1} {
            return [lindex $pairs 0 1]
        }
        set last [expr {[llength $pairs] - 2}]
        for {set i 0} {$i < $last && $x > [lindex $pairs [expr {$i + 1}] 0]} {incr i} {}
        lassign [lindex $pairs $i] x0 y0
        lassign [lindex $pairs [expr {$i + 1}]] x1 y1
        return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
    }

    # Rewrite the tables of the chosen figures
    # A constraint gets its fitted values at the fitted slews and is read linearly in between and
    # beyond. A delay table's index is the whole load on the output, its own pin capacitance included.
    proc calibrate {source target library figures fits} {
        set in [open $source r]
        set out [open $target w]
        set pin ""
        set figure ""
        set edge ""
        set capacitance 0.0
        set loads {}
        set template_written 0
        set counts {1 0 2 0 3 0 delays 0}
        while {[gets $in line] >= 0} {
            if {[regexp {^library\s*\(} $line]} {
                set line "library ($library) \{"
            } elseif {!$template_written && [regexp {^\s*(type|cell)\s*\(} $line]} {
                puts $out "  lu_table_template(constraint_slew) \{"
                puts $out "    variable_1 : constrained_pin_transition;"
                puts $out "    index_1(\"1.00000, 2.00000\");"
                puts $out "  \}"
                set template_written 1
            } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
                set figure ""
                set capacitance 0.0
            } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> capacitance]} {
            } elseif {[regexp {timing_type : (setup|hold)_} $line -> figure]} {
            } elseif {[regexp {timing_type : rising_edge} $line]} {
                set figure [expr {"early" in $figures ? "early" : "late"}]
            } elseif {[regexp {timing_type} $line]} {
                set figure ""
            } elseif {[regexp {^(\s*)(rise|fall)_constraint\((\S+)\)(.*)$} $line -> indent edge table rest]} {
                if {$figure in $figures} {
                    if {$table ne "scalar"} {
                        error "views: the $figure constraint of $pin is a table ($table), where a single value was written"
                    }
                    if {![dict exists $fits $pin $figure $edge]} {
                        error "views: the model has a $figure arc on $pin, which the flat timing does not give"
                    }
                    set pairs [distinct [dict get $fits $pin $figure $edge] 2.0]
                    if {[llength $pairs] > 1} {
                        set line "$indent${edge}_constraint(constraint_slew)$rest"
                    }
                }
            } elseif {[regexp {^\s*cell_(rise|fall)} $line -> edge]} {
                set loads {}
            } elseif {[regexp {_transition} $line]} {
                set edge ""
            } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
                set loads [lmap value [split $numbers ,] {string trim $value}]
            } elseif {$figure in $figures && $edge ne "" && [regexp {^(\s*)(values\(")([^"]*)("\);\s*)$} $line -> indent head numbers tail]} {
                if {![dict exists $fits $pin $figure $edge]} {
                    error "views: the model has a $figure arc on $pin, which the flat timing does not give"
                }
                set values [lmap value [split $numbers ,] {string trim $value}]
                if {$figure in {early late}} {
                    if {[llength $loads] != [llength $values]} {
                        error "views: the $figure table of $pin has [llength $values] values for [llength $loads] loads"
                    }
                    set pairs [lmap pair [distinct [dict get $fits $pin $figure $edge] 0.5] {
                        list [expr {[lindex $pair 0] + $capacitance}] [lindex $pair 1]
                    }]
                    set values [lmap value $values load $loads {expr {$value + [interpolate $pairs $load]}}]
                    dict incr counts delays
                } else {
                    set pairs [distinct [dict get $fits $pin $figure $edge] 2.0]
                    if {[llength $pairs] > 1} {
                        puts $out "${indent}index_1(\"[join [lmap pair $pairs {format %.5f [lindex $pair 0]}] {, }]\");"
                    }
                    set values [lmap pair $pairs {expr {$values + [lindex $pair 1]}}]
                    dict incr counts [llength $pairs]
                }
                set line "$indent$head[join [lmap value $values {format %.5f $value}] {, }]$tail"
            }
            puts $out $line
        }
        close $in
        close $out
        return $counts
    }
    set late_counts [calibrate $work/huambo_rbf_$corner.lib $views/huambo_rbf_$corner.lib huambo_rbf_$corner {setup hold late} $fits]
    set early_counts [calibrate $work/huambo_rbf_$corner.lib $views/huambo_rbf_${corner}_early.lib huambo_rbf_${corner}_early {setup hold early} $fits]
    foreach {label counts figure} [list model $late_counts late "early model" $early_counts early] {
        puts "views: $label at $corner, constraint tables over 3, 2 and 1 slews [dict get $counts 3], [dict get $counts 2] and [dict get $counts 1], [dict get $counts delays] $figure delay tables shifted along the load"
    }
    dict for {figure sides} $largest {
        puts [format "views: largest %s shift at %s %.2f ps with the hand-off SDC, %.2f ps with %s, %.2f ps with %s and %s fF" \
            $figure $corner [dict get $sides sdc] [dict get $sides strong] [dict get $drivers strong] \
            [dict get $sides weak] [dict get $drivers weak] $weak_load]
    }

    if {$corner eq "tt"} {
        # Abstract with every routing layer obstructed over the whole outline
        # write_abstract_lef obstructs only the extent of the shapes, which left a strip along the
        # north edge open to the top-level router.
        write_abstract_lef -bloat_occupied_layers $work/huambo_rbf.lef
        set die [[ord::get_db_block] getDieArea]
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        set outline [format "RECT 0 0 %.3f %.3f ;" [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
        set in [open $work/huambo_rbf.lef r]
        set out [open $views/huambo_rbf.lef w]
        set obstructions 0
        set layer ""
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set obstructions 1
            } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
                set obstructions 0
            } elseif {$obstructions && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
                set filled 0
            } elseif {$obstructions && [regexp {^(\s*)RECT} $line -> indent]} {
                if {$filled} continue
                set line "$indent$outline"
                set filled 1
            }
            puts $out $line
        }
        close $in
        close $out

        # Netlists with and without the physical-only cells
        file copy -force $work/huambo_rbf_$corner.v $views/huambo_rbf.v
        write_verilog -include_pwr_gnd $views/huambo_rbf_physical.v
        puts "views: wrote the LEF abstract and the netlists, [llength $physical] physical-only masters left out of huambo_rbf.v"
    }
}
