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
proc chain_grow {key} {
    global chains chain_tops chain_points chain_tags
    set block [ord::get_db_block]
    set top_net [$block findNet [dict get $chain_tops $key]]
    set index [incr ::chain_serial]
    set tag [dict get $chain_tags $key]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::chain_cell] "clkchain_${tag}_$index"]
    set net [odb::dbNet_create $block "clknet_chain_${tag}_$index"]
    $net setSigType CLOCK
    set head [lindex [dict get $chains $key] 0]
    set head_input [$head findITerm A]
    $head_input disconnect
    $head_input connect $net
    [$inst findITerm A] connect $top_net
    [$inst findITerm Y] connect $net
    place_at $inst [dict get $chain_points $key]
    dict set chains $key [linsert [dict get $chains $key] 0 $inst]
}

# Remove the buffer at the head of a root's chain, keeping at least one
proc chain_shrink {key} {
    global chains chain_tops
    set list [dict get $chains $key]
    if {[llength $list] < 2} {
        return 0
    }
    set head [lindex $list 0]
    set next [lindex $list 1]
    set top_net [[ord::get_db_block] findNet [dict get $chain_tops $key]]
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
            error "chain buffer [$inst getName] of $key drives [llength $loads] loads, not one"
        }
        set inst [lindex $loads 0]
        if {$inst ne $next && ![string match BUF* [[$inst getMaster] getName]]} {
            error "chain of $key passes through [$inst getName], which is no buffer"
        }
    }
    $input disconnect
    $input connect $top_net
    foreach {inst net} $removed {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    dict set chains $key [lrange $list 1 end]
    return 1
}

# Start a root: a buffer from the top net to a new root net
proc root_start {key tag port top_net point} {
    global chains chain_tops chain_points chain_ports chain_tags
    set block [ord::get_db_block]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $::chain_cell] "clkroot_$tag"]
    set net [odb::dbNet_create $block "clknet_root_$tag"]
    $net setSigType CLOCK
    [$root findITerm A] connect $top_net
    [$root findITerm Y] connect $net
    place_at $root $point
    dict set chains $key [list $root]
    dict set chain_tops $key [$top_net getName]
    dict set chain_points $key $point
    dict set chain_ports $key $port
    dict set chain_tags $key $tag
    return $net
}

# Split each clock port's sinks over its roots
# Registers sit zero, one or two clock gates below their port, and each gate adds about one gate
# delay that the tree builder does not see. Each clock port therefore feeds a root for each group
# of sinks at one depth, each with its own tree: early for gates that drive an SRAM, mid for gates
# that drive registers, late for registers without a gate, and unit for the unit gates. Each unit
# gate clone starts a root of its own behind it, so that the tree across its unit runs below the
# gate. Every register root can start behind a delay chain that is tuned after the trees are built.
# An SRAM clock then arrives about one gate delay before the registers' clocks, which gives the SRAM
# inputs hold margin.
proc make_roots {ports initial unit_gates} {
    global chains chain_tops chain_points chain_ports chain_tags root_nets root_registers
    set block [ord::get_db_block]
    set chains {}
    set chain_tops {}
    set chain_points {}
    set chain_ports {}
    set chain_tags {}
    set unit_index 0
    set root_nets {}
    set root_registers {}
    foreach port $ports {
        set port_net [[$block findBTerm $port] getNet]
        set point [port_point $port]
        set members {early {} mid {} late {} unit {}}
        foreach term [$port_net getITerms] {
            if {![$term isInputSignal]} continue
            if {[dict exists $unit_gates [[$term getInst] getName]]} {
                dict lappend members unit $term
            } else {
                dict lappend members [root_class $term] $term
            }
        }
        dict for {class terms} $members {
            if {![llength $terms]} {
                continue
            }
            set key "$port $class"
            set net [root_start $key "${port}_$class" $port $port_net $point]
            foreach term $terms {
                $term disconnect
                $term connect $net
            }
            lappend root_nets [$net getName]
            if {$class eq "unit"} {
                puts "clock_roots: $port unit root drives [llength $terms] unit gates"
                continue
            }
            dict set root_registers $key [lmap item [register_pins $net 0] {lindex $item 0}]
            for {set i 0} {$i < [dict get $initial $class]} {incr i} {
                chain_grow $key
            }
            puts "clock_roots: $port $class root drives [llength $terms] clock pins behind [llength [dict get $chains $key]] buffers"
        }

        # A root behind each unit gate clone
        foreach term [dict get $members unit] {
            set gate [$term getInst]
            set gate_net [[$gate findITerm GCLK] getNet]
            set sinks [lmap load [$gate_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            set key "gate [$gate getName]"
            set box [$gate getBBox]
            set gate_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
            set tree_net [root_start $key "unit_[incr unit_index]" $port $gate_net $gate_point]
            foreach load $sinks {
                $load disconnect
                $load connect $tree_net
            }
            lappend root_nets [$tree_net getName]
            set registers [register_pins $tree_net 0]
            dict set root_registers $key [lmap item $registers {lindex $item 0}]
            set depth [tcl::mathfunc::max 0 {*}[lmap item $registers {lindex $item 1}]]
            for {set i 0} {$i < [dict get $initial [expr {$depth ? "unit" : "unit_registers"}]]} {incr i} {
                chain_grow $key
            }
            puts "clock_roots: $port unit gate [$gate getName] drives [llength $registers] registers from clknet_root_unit_$unit_index"
        }
    }
    return $root_nets
}

# Range of the clock arrivals of a root's registers
proc arrival_range {key} {
    global root_registers
    set low ""
    set high ""
    foreach name [dict get $root_registers $key] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$low eq "" || $arrival < $low} {
            set low $arrival
        }
        if {$high eq "" || $arrival > $high} {
            set high $arrival
        }
    }
    return [list $low $high]
}

# Tune the chains until the centre of each root's arrival range is within a tolerance of the latest
# The root with the latest centre before tuning is the reference and keeps its chain. One chain buffer
# adds 25 to 40 ps at SS, so a chain can step across the target, and each chain ends at the length
# that came closest. The centre of the range rather than the mean is matched, because the skew is set
# by the earliest and the latest register.
proc tune_chains {ports tolerance rounds} {
    global chains chain_ports root_registers
    foreach port $ports {
        set keys [lmap key [dict keys $root_registers] {
            expr {[dict get $chain_ports $key] eq $port && [llength [dict get $root_registers $key]] ? $key : [continue]}
        }]
        set best {}
        set reference ""
        for {set round 0} {$round <= $rounds} {incr round} {
            estimate_parasitics -placement
            set centres {}
            set low ""
            set high ""
            foreach key $keys {
                lassign [arrival_range $key] first last
                dict set centres $key [expr {($first + $last) / 2}]
                set low [expr {$low eq "" ? $first : min($low, $first)}]
                set high [expr {$high eq "" ? $last : max($high, $last)}]
                if {$round == 0 && ($reference eq "" || [dict get $centres $key] > [dict get $centres $reference])} {
                    set reference $key
                }
            }
            set target [dict get $centres $reference]
            puts [format "clock_roots: %s round %d, %d roots, registers from %.1f to %.1f ps, target %.1f ps (%s)" \
                $port $round [llength $keys] $low $high $target $reference]
            set changed 0
            foreach key $keys {
                if {$key eq $reference} continue
                set gap [expr {$target - [dict get $centres $key]}]
                set length [llength [dict get $chains $key]]
                if {![dict exists $best $key] || abs($gap) < [lindex [dict get $best $key] 1]} {
                    dict set best $key [list $length [expr {abs($gap)}]]
                }
                if {$round == $rounds} {
                    continue
                }
                if {$gap > $tolerance} {
                    for {set i 0} {$i < max(1, int($gap / 40.0))} {incr i} {
                        chain_grow $key
                    }
                    set changed 1
                } elseif {$gap < -$tolerance} {
                    set changed [expr {[chain_shrink $key] || $changed}]
                }
            }
            if {!$changed} {
                break
            }
        }

        # Return each chain to its best length
        dict for {key record} $best {
            set length [lindex $record 0]
            while {[llength [dict get $chains $key]] < $length} {
                chain_grow $key
            }
            while {[llength [dict get $chains $key]] > $length} {
                chain_shrink $key
            }
            puts [format "clock_roots: %s root behind %d buffers, %.1f ps from the latest centre" \
                $key $length [lindex $record 1]]
        }
        estimate_parasitics -placement
        foreach key $keys {
            puts [format "clock_roots: %s, %d registers from %.1f to %.1f ps" $key \
                [llength [dict get $root_registers $key]] {*}[arrival_range $key]]
        }
    }
}
