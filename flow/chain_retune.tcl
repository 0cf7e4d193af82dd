# Delay chains tuned again on global-route parasitics

# Rebuild the roots' chains from the database
# The tree stage names each root buffer clkroot_TAG and each chain buffer clkchain_TAG_N, and the
# buffers that repair_clock_nets put on a chain's wires stay between them.
proc read_chains {} {
    global chains chain_tops chain_points chain_ports chain_tags root_registers
    set block [ord::get_db_block]
    set chains {}
    set chain_tops {}
    set chain_points {}
    set chain_ports {}
    set chain_tags {}
    set root_registers {}
    foreach root [$block getInsts] {
        if {![regexp {^clkroot_(.*)$} [$root getName] -> tag] || [regexp {_(unit|early)$} $tag]} continue
        set list [list $root]
        set top_net [[$root findITerm A] getNet]
        while {1} {
            set driver ""
            foreach term [$top_net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
                [string match clkroot_* [$driver getName]]} break
            if {[string match clkchain_* [$driver getName]]} {
                set list [linsert $list 0 $driver]
            }
            set top_net [[$driver findITerm A] getNet]
        }
        set port [expr {[string match ring_clk_* $tag] ? "ring_clk" : "core_clk"}]

        # New chain buffers go in at the head, beside the chain's first buffer or its driver
        set head [lindex $list 0]
        set top_net [[$head findITerm A] getNet]
        set anchor [expr {$head ne $root ? $head : ""}]
        foreach term [$top_net getITerms] {
            if {$anchor eq "" && [$term isOutputSignal]} {
                set anchor [$term getInst]
            }
        }
        if {$anchor ne ""} {
            set box [$anchor getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
        } else {
            set point [port_point $port]
        }
        set registers [lmap item [register_pins_through [[$root findITerm Y] getNet]] {set item}]
        dict set chains $tag $list
        dict set chain_tops $tag [$top_net getName]
        dict set chain_points $tag $point
        dict set chain_ports $tag $port
        dict set chain_tags $tag "${tag}_routed"
        dict set root_registers $tag $registers
    }
}

# Register clock pins below a net, through buffers and gates
proc register_pins_through {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            # The tree builder leaves dummy loads with no output net
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[register_pins_through $out]
            }
        } elseif {[string match ICG* $master]} {
            set out [[$inst findITerm GCLK] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[register_pins_through $out]
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend found "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
    return $found
}

# Tune the chains of one clock port on global-route parasitics
# Each round changes the chains under an incremental global route and estimates again. The root with
# the latest centre keeps its chain, and every other chain ends at the length that came closest.
proc retune_chains {port tolerance rounds} {
    global chains chain_ports root_registers
    set keys [lmap key [dict keys $root_registers] {
        expr {[dict get $chain_ports $key] eq $port && [llength [dict get $root_registers $key]] ? $key : [continue]}
    }]
    set best {}
    set reference ""
    for {set round 0} {$round <= $rounds} {incr round} {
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
        puts [format "chain_retune: %s round %d, registers from %.1f to %.1f ps, target %.1f ps (%s)" \
            $port $round $low $high $target $reference]
        set changes {}
        foreach key $keys {
            if {$key eq $reference} continue
            set gap [expr {$target - [dict get $centres $key]}]
            set length [llength [dict get $chains $key]]
            if {![dict exists $best $key] || abs($gap) < [lindex [dict get $best $key] 1]} {
                dict set best $key [list $length [expr {abs($gap)}]]
            }
            if {$round == $rounds} continue
            if {$gap > $tolerance} {
                dict set changes $key [expr {max(1, int($gap / 40.0))}]
            } elseif {$gap < -$tolerance && $length > 1} {
                dict set changes $key -1
            }
        }
        if {![dict size $changes]} break
        apply_chain_changes $changes
    }

    # Return each chain to its best length
    set changes {}
    dict for {key record} $best {
        set step [expr {[lindex $record 0] - [llength [dict get $chains $key]]}]
        if {$step} {
            dict set changes $key $step
        }
    }
    if {[dict size $changes]} {
        apply_chain_changes $changes
    }
    foreach key $keys {
        puts [format "chain_retune: %s behind %d buffers, registers from %.1f to %.1f ps" $key \
            [llength [dict get $chains $key]] {*}[arrival_range $key]]
    }
}

# Grow or shrink chains by the given steps under an incremental global route
proc apply_chain_changes {changes} {
    global_route -start_incremental
    dict for {key step} $changes {
        for {set i 0} {$i < abs($step)} {incr i} {
            if {$step > 0} {
                chain_grow $key
            } else {
                chain_shrink $key
            }
        }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
