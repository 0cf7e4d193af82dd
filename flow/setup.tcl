# Stage setup
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Read the slow and fast libraries
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Read a checkpoint with its constraints
# The weakest cells, the delay cells and the flops without a scan twin stay out of repair.
proc load_stage {odb sdc} {
    read_db $odb
    read_constraints $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

# Read constraints and stop at any name that matches nothing
# OpenSTA only warns when a query finds nothing, which would let a stale name drop its constraint.
proc read_constraints {sdc} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "$sdc: $message"
    }
}

# Use the wire RC calibrated against extraction for estimates before routing
# The values are the extracted totals of a routed layout over the Steiner length of its nets of 25 um
# and more (runs/rc_correlation.rst), so they hold the detour and the vias. The platform values gave
# 82% of the extracted capacitance and 70% of the resistance. The clock value is given without a
# layer, because a layer given to set_wire_rc -clock also puts a via stack at every clock pin.
proc use_calibrated_rc {} {
    set_wire_rc -signal -resistance $::env(WIRE_R_SIGNAL) -capacitance $::env(WIRE_C_SIGNAL)
    set_wire_rc -clock -resistance $::env(WIRE_R_CLOCK) -capacitance $::env(WIRE_C_CLOCK)
}

# Clock buffers, inverters and gates, each with the net it drives
proc clock_drivers {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {core_clk ring_clk} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    set drivers {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[$term isOutputSignal] || ![regexp {^(BUF|INV|ICG)} $master]} {
                continue
            }
            if {[string match ICG* $master] && [[$term getMTerm] getName] ne "CLK"} {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set load_net [$output getNet]
                if {$load_net eq "NULL"} continue
                lappend drivers [list $inst $load_net]
                lappend nets $load_net
            }
        }
    }
    return $drivers
}

# Find the clock drivers whose loads see more than the given slew at SS
proc slow_clock_drivers {target_ps} {
    set slow {}
    foreach driver [clock_drivers] {
        lassign $driver inst net
        set worst 0.0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] || [[$load getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $target_ps} {
            lappend slow $inst
        }
    }
    return $slow
}

# Stop on cells with an unconnected supply pin
proc check_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "Unconnected supply: [$inst getName]/[[$term getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
}

# Stop on unconstrained endpoints
proc check_constrained {} {
    set lines [split [sta::redirect_string_begin; check_setup -verbose -unconstrained_endpoints; sta::redirect_string_end] "\n"]
    set found [lsearch -all -inline -not -exact $lines ""]
    if {[llength $found]} {
        puts [join [lrange $found 0 20] "\n"]
        error "check_setup reports unconstrained endpoints"
    }
}

# Write a checkpoint
proc save_stage {name} {
    write_db $::build/$name.odb
    puts "Wrote $::build/$name.odb"
}

# Extract the routed layout and time it from the written SPEF
# With the two corners of these sessions loaded, extract_parasitics gives the slow corner almost no
# wire load (run signoff_first: +96.2 ps of setup where the same layout's SPEF reads -173.6 ps), so the
# SPEF is written and read back for every corner.
proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
