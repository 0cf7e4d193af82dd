# Clock gate splitting

# Clock gate drive by sink count
# With ICGx4 on 20 registers, their clock pins came to 65 ps of slew at TT, over the limit.
proc gate_master {sinks} {
    set name [expr {$sinks <= 4 ? "ICGx4_ASAP7_75t_L" : "ICGx5_ASAP7_75t_L"}]
    return [[ord::get_db] findMaster $name]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# Gating depth: the number of clock gates ahead of this one
proc gate_depth {inst} {
    set depth 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![is_gate $driver]} {
            break
        }
        incr depth
        set net [[$driver findITerm CLK] getNet]
    }
    return $depth
}

proc term_location {term} {
    set box [[$term getInst] getBBox]
    if {[[[$term getInst] getMaster] isBlock]} {
        # A macro's clock pin: use the pin itself, not the macro's centre
        set found [$term getAvgXY]
        if {[lindex $found 0]} {
            return [lrange $found 1 2]
        }
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {term x y} into groups of at most max by recursive bisection
# A group whose sinks span more than span (dbu, half perimeter) is halved as well, since a gate
# driving 12 to 16 registers over 50 to 70 um put up to 83 ps of slew on their clock pins at SS.
proc bisect {items max span} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || ($count <= $max && $dx + $dy <= $span)} {
        return [list $items]
    }
    set groups [expr {max(2, ($count + $max - 1) / $max)}]
    set first_groups [expr {$groups / 2}]
    set first_count [expr {int(round(double($count) * $first_groups / $groups))}]
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    return [concat [bisect [lrange $sorted 0 [expr {$first_count - 1}]] $max $span] \
                   [bisect [lrange $sorted $first_count end] $max $span]]
}

proc centre {items} {
    set x 0
    set y 0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    set n [llength $items]
    return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# Put a gate with its centre at a point, on the core's rows
proc place_gate {inst point} {
    set master [$inst getMaster]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {[lindex $point 0] - [$master getWidth] / 2}]
    set y [expr {[lindex $point 1] - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Clone every clock gate with more sinks than the limits, and share its sinks among the clones
# Unit gates are not split by count or span. Each keeps one clone for the gates behind it and one for
# its registers, so that the tree across the unit runs below the gate and stops with it.
# The tree builder balanced gated subtrees of 3 to 392 registers to within about 480 ps only. Once
# each gate drives one short net, the gates' insertion delays differ only by their gating depth.
# Gates behind other gates are split first, so that the clones of a coarse gate drive the clones of
# the gates behind it.
proc split_gates {max_sinks max_gate_sinks max_span {unit_gates {}}} {
    set block [ord::get_db_block]
    set span [expr {$max_span * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set gates {}
    foreach inst [$block getInsts] {
        if {[is_gate $inst]} {
            lappend gates [list $inst [gate_depth $inst]]
        }
    }
    set before [llength $gates]
    set clones 0
    # Deepest gates first
    foreach item [lsort -integer -decreasing -index 1 $gates] {
        set gate [lindex $item 0]
        set out [[$gate findITerm GCLK] getNet]
        if {$out eq "NULL"} {
            continue
        }
        set sinks {}
        foreach term [$out getITerms] {
            if {[$term isInputSignal]} {
                lappend sinks [concat [list $term] [term_location $term]]
            }
        }
        if {![llength $sinks]} {
            continue
        }
        # Gates and registers go to separate clones, so that a clone's sinks all sit at one depth
        set gate_sinks {}
        set other_sinks {}
        foreach sink $sinks {
            if {[is_gate [[lindex $sink 0] getInst]]} {
                lappend gate_sinks $sink
            } else {
                lappend other_sinks $sink
            }
        }
        set unit [dict exists $unit_gates [$gate getName]]
        set groups {}
        foreach part [list $gate_sinks $other_sinks] limit [list $max_gate_sinks $max_sinks] {
            if {[llength $part] && $unit} {
                lappend groups $part
            } elseif {[llength $part]} {
                lappend groups {*}[bisect $part $limit $span]
            }
        }
        set inputs {}
        foreach term [$gate getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [[$term getMTerm] getName] [$term getNet]
            }
        }
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set clone $gate
                $clone swapMaster [gate_master [llength $group]]
            } else {
                set name "[$gate getName]_split_$index"
                set clone [odb::dbInst_create $block [gate_master [llength $group]] $name]
                dict for {pin net} $inputs {
                    [$clone findITerm $pin] connect $net
                }
                set net [odb::dbNet_create $block "[$out getName]_split_$index"]
                [$clone findITerm GCLK] connect $net
                foreach sink $group {
                    set term [lindex $sink 0]
                    $term disconnect
                    $term connect $net
                }
                incr clones
            }
            place_gate $clone [centre $group]
            incr index
        }
    }
    puts "gate_split: $before clock gates, $clones clones, at most $max_sinks registers or $max_gate_sinks gates within $max_span um behind a gate"
    return $clones
}

# Split each leaf net of the tree whose clock pins span more than max_span
# The tree builder leaves some leaf nets of 50 um and more. Each further group of pins gets a copy
# of the leaf buffer beside it, so every pin keeps the same number of stages.
proc split_leaf_nets {max_span} {
    set block [ord::get_db_block]
    set span [expr {$max_span * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set clones 0
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
            continue
        }
        set driver ""
        set sinks {}
        set leaf 1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {[$term isInputSignal]} {
                if {[string match clkbuf_* [[$term getInst] getName]]} {
                    set leaf 0
                }
                lappend sinks [concat [list $term] [term_location $term]]
            }
        }
        if {!$leaf || $driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $sinks] < 2} {
            continue
        }
        set groups [bisect $sinks [llength $sinks] $span]
        if {[llength $groups] < 2} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        set index 0
        foreach group $groups {
            if {$index > 0} {
                set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$index"]
                set clone_net [odb::dbNet_create $block "[$net getName]_split_$index"]
                $clone_net setSigType CLOCK
                [$clone findITerm A] connect $input
                [$clone findITerm Y] connect $clone_net
                foreach sink $group {
                    set term [lindex $sink 0]
                    $term disconnect
                    $term connect $clone_net
                }
                place_gate $clone [term_location [$driver findITerm Y]]
                incr clones
            }
            incr index
        }
        incr split
    }
    puts "gate_split: $split leaf nets over $max_span um split, $clones buffers added"
}
