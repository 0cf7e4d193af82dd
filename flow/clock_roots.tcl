# Clock roots by gating depth

set ::chain_cell BUFx4_ASAP7_75t_L

# Class of a sink on a clock port's net
proc root_class {term} {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        return early
    }
    if {![is_gate $inst]} {
        return late
    }
    set out [[$inst findITerm GCLK] getNet]
    if {$out ne "NULL"} {
        foreach load [$out getITerms] {
            if {[$load isInputSignal] && ([is_gate [$load getInst]] || [[[$load getInst] getMaster] isBlock])} {
                return early
            }
        }
    }
    return mid
}

# Register clock pins below a net, with their gating depth
proc register_pins {net depth} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[is_gate $inst]} {
            set out [[$inst findITerm GCLK] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[register_pins $out [expr {$depth + 1}]]
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend found [list "[$inst getName]/[[$term getMTerm] getName]" $depth]
        }
    }
    return $found
}

proc port_point {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {max([$core yMin], ([$box yMin] + [$box yMax]) / 2)}]
    return [list $x $y]
}

proc place_at {inst point} {
    set master [$inst getMaster]
    $inst setLocation [expr {int([lindex $point 0] - [$master getWidth] / 2)}] [expr {int([lindex $point 1])}]
    $inst setPlacementStatus PLACED
}

# Add a chain buffer at the head of a root's chain
proc chain_grow {port class} {
    global chains
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set index [incr ::chain_serial]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::chain_cell] "clkchain_${port}_${class}_$index"]
    set net [odb::dbNet_create $block "clknet_chain_${port}_${class}_$index"]
    $net setSigType CLOCK
    set head [lindex [dict get $chains $port $class] 0]
    set head_input [$head findITerm A]
    $head_input disconnect
    $head_input connect $net
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
    place_at $inst [port_point $port]
    dict set chains $port $class [linsert [dict get $chains $port $class] 0 $inst]
}

# Remove the buffer at the head of a root's chain, keeping at least one
proc chain_shrink {port class} {
    global chains
    set list [dict get $chains $port $class]
    if {[llength $list] < 2} {
        return 0
    }
    set head [lindex $list 0]
    set next [lindex $list 1]
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    set input [$next findITerm A]

    # Take out the head with any repair buffers between it and the next chain buffer
    # repair_clock_nets buffers the long chain nets, and a buffer left behind would float.
    set removed {}
    set inst $head
    while {$inst ne $next} {
        set net [[$inst findITerm Y] getNet]
        lappend removed $inst $net
        set loads [lsearch -all -inline -not [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [$term getInst] : ""}}] {}]
        if {[llength $loads] != 1} {
            error "chain buffer [$inst getName] of $port $class drives [llength $loads] loads, not one"
        }
        set inst [lindex $loads 0]
        if {$inst ne $next && ![string match BUF* [[$inst getMaster] getName]]} {
            error "chain of $port $class passes through [$inst getName], which is no buffer"
        }
    }
    $input disconnect
    $input connect $port_net
    foreach {inst net} $removed {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    dict set chains $port $class [lrange $list 1 end]
    return 1
}

# Split each clock port's sinks over three roots
# Registers sit zero, one or two clock gates below their port, and each gate adds about one gate
# delay that the tree builder does not see. Each clock port therefore feeds three roots, each with
# its own tree: early for gates that drive gates or an SRAM, mid for gates that drive registers, and
# late for registers without a gate. The mid and late roots start behind delay chains that are tuned
# after the trees are built. An SRAM clock then arrives about one gate delay before the registers'
# clocks, which gives the SRAM inputs hold margin.
proc make_roots {ports initial} {
    global chains root_nets register_depths
    set block [ord::get_db_block]
    set chains {}
    set root_nets {}
    set register_depths {}
    foreach port $ports {
        set port_net [[$block findBTerm $port] getNet]
        dict set register_depths $port [register_pins $port_net 0]
        set members {early {} mid {} late {}}
        foreach term [$port_net getITerms] {
            if {[$term isInputSignal]} {
                dict lappend members [root_class $term] $term
            }
        }
        dict for {class terms} $members {
            if {![llength $terms]} {
                continue
            }
            set root [odb::dbInst_create $block [[ord::get_db] findMaster $::chain_cell] "clkroot_${port}_$class"]
            set net [odb::dbNet_create $block "clknet_root_${port}_$class"]
            $net setSigType CLOCK
            [$root findITerm A] connect $port_net
            [$root findITerm Y] connect $net
            place_at $root [port_point $port]
            foreach term $terms {
                $term disconnect
                $term connect $net
            }
            dict set chains $port $class [list $root]
            lappend root_nets [$net getName]
            for {set i 0} {$i < [dict get $initial $class]} {incr i} {
                chain_grow $port $class
            }
            puts "clock_roots: $port $class root drives [llength $terms] clock pins behind [llength [dict get $chains $port $class]] buffers"
        }
    }
    return $root_nets
}

# Mean clock arrival of the registers at each gating depth
proc mean_arrivals {port} {
    global register_depths
    set sums {}
    foreach item [dict get $register_depths $port] {
        lassign $item name depth
        set pin [get_pins $name]
        set arrival [get_property $pin arrival_max_rise]
        dict incr counts $depth
        if {[dict exists $sums $depth]} {
            dict set sums $depth [expr {[dict get $sums $depth] + $arrival}]
        } else {
            dict set sums $depth $arrival
        }
    }
    set means {}
    dict for {depth sum} $sums {
        dict set means $depth [expr {$sum / [dict get $counts $depth]}]
    }
    return $means
}

# Tune the chains until each group's mean arrival is within a tolerance of the deepest group's
# One chain buffer adds 25 to 40 ps at SS, so a chain can step across the target. Each chain ends at
# the length that came closest.
proc tune_chains {ports tolerance rounds} {
    global chains
    set depth_of {mid 1 late 0}
    foreach port $ports {
        set best {}
        for {set round 0} {$round <= $rounds} {incr round} {
            estimate_parasitics -placement
            set means [mean_arrivals $port]
            set deepest [tcl::mathfunc::max {*}[dict keys $means]]
            set target [dict get $means $deepest]
            set line "clock_roots: $port round $round, mean arrival by gating depth:"
            foreach depth [lsort -integer [dict keys $means]] {
                append line [format " %d: %.1f ps" $depth [dict get $means $depth]]
            }
            puts $line
            set changed 0
            dict for {class depth} $depth_of {
                if {$depth == $deepest || ![dict exists $means $depth] || ![dict exists $chains $port $class]} {
                    continue
                }
                set gap [expr {$target - [dict get $means $depth]}]
                set length [llength [dict get $chains $port $class]]
                if {![dict exists $best $class] || abs($gap) < [lindex [dict get $best $class] 1]} {
                    dict set best $class [list $length [expr {abs($gap)}]]
                }
                if {$round == $rounds} {
                    continue
                }
                if {$gap > $tolerance} {
                    for {set i 0} {$i < max(1, int($gap / 40.0))} {incr i} {
                        chain_grow $port $class
                    }
                    set changed 1
                } elseif {$gap < -$tolerance} {
                    set changed [expr {[chain_shrink $port $class] || $changed}]
                }
            }
            if {!$changed} {
                break
            }
        }

        # Return each chain to its best length
        dict for {class record} $best {
            set length [lindex $record 0]
            while {[llength [dict get $chains $port $class]] < $length} {
                chain_grow $port $class
            }
            while {[llength [dict get $chains $port $class]] > $length} {
                chain_shrink $port $class
            }
            puts [format "clock_roots: %s %s root behind %d buffers, %.1f ps from the deepest group" \
                $port $class $length [lindex $record 1]]
        }
    }
}
