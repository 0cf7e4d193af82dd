# Scan chain stitching
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/5_place.odb $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16
set band_height [expr {round(4.32 * $dbu)}]

# Find the clock port behind a clock pin
# The trace follows buffers, inverters and clock gates back to the port, one net at a time.
proc clock_port {net} {
    global clock_of
    set visited {}
    while {$net ne "NULL"} {
        if {[info exists clock_of($net)]} {
            set port $clock_of($net)
            break
        }
        lappend visited $net
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            break
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    foreach seen $visited {
        set clock_of($seen) $port
    }
    return $port
}

# Collect the scan flops with their domain and place
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ni {core_clk ring_clk}} {
        error "[$inst getName]: clock pin traces to '$domain', not to a clock port"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $domain $x $y]
}
puts "stitch: [llength $flops] scan flops"

# Find the registers on functional port paths
# Each chain starts on a register that a data input feeds and ends on one that feeds a data output.
# Such a register is timed against its port anyway, so the scan ports add no register to the set
# whose clock arrival the port budgets count from. Chains that started and ended wherever the
# serpentine cut them put their end flops anywhere on the tree, and one drove scan_out[15] with a
# clock 53.3 ps from the port registers' mean (run clean_rebuild). The scan, reset and clock ports
# are left out: they are the chains' own ports or feed synchronizers.
proc data_ports {direction} {
    set found {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne $direction} continue
        if {[string match scan_* $name] || [string match *rst_n $name] || $name in {core_clk ring_clk}} continue
        lappend found $port
    }
    if {![llength $found]} {
        error "no $direction data ports"
    }
    return $found
}
proc port_registers {pins} {
    global flop_by_name
    set found {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        if {![dict exists $flop_by_name $name] || [string match *first_stage* $name]} continue
        set member [dict get $flop_by_name $name]
        if {[lindex $member 1] eq "core_clk"} {
            dict set found $name $member
        }
    }
    return [dict values $found]
}
set flop_by_name {}
foreach member $flops {
    dict set flop_by_name [[lindex $member 0] getName] $member
}
set tail_pool [port_registers [get_fanin -to [data_ports output] -flat -startpoints_only]]
set head_pool [port_registers [get_fanout -from [data_ports input] -flat -endpoints_only]]
set head_pool [lmap member $head_pool {expr {[lsearch -exact $tail_pool $member] < 0 ? $member : [continue]}}]
puts "stitch: [llength $head_pool] input port registers, [llength $tail_pool] output port registers on core_clk"
if {[llength $tail_pool] < $chain_count || [llength $head_pool] < $chain_count} {
    error "too few port registers to start and end $chain_count chains"
}

# Order each domain in a serpentine of horizontal bands
# The ring flops come ahead of the core flops, so that at most one chain passes between the domains
# and every chain ends on a core_clk flop.
proc serpentine {members} {
    global band_height
    set bands {}
    foreach member $members {
        dict lappend bands [expr {[lindex $member 3] / $band_height}] $member
    }
    set order {}
    foreach band [lsort -integer [dict keys $bands]] {
        set sorted [lsort -integer -index 2 [dict get $bands $band]]
        if {$band % 2} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
    }
    return $order
}
set order {}
foreach domain {ring_clk core_clk} {
    set members [lsearch -all -inline -index 1 -exact $flops $domain]
    puts "stitch: [llength $members] flops on $domain"
    lappend order {*}[serpentine $members]
}

# Cut an order into balanced chains, with room for each chain's end registers
# A chain that starts in the ring_clk domain keeps its first ring flop at its head, so that it
# passes between the domains once; every other chain gets a head register.
proc cut_chains {order total} {
    global chain_count
    set chains {}
    set start 0
    for {set index 0} {$index < $chain_count} {incr index} {
        set length [expr {$total / $chain_count + ($index < $total % $chain_count)}]
        set body [expr {$length - 1 - ([lindex $order $start 1] ne "ring_clk")}]
        lappend chains [lrange $order $start [expr {$start + $body - 1}]]
        incr start $body
    }
    if {$start != [llength $order]} {
        error "the chains hold $start of [llength $order] flops"
    }
    return $chains
}

# Nearest register of a pool to a flop, taken out of the pool
proc take_nearest {pool_name member} {
    upvar $pool_name pool
    set best -1
    set best_distance 0
    set index 0
    foreach candidate $pool {
        set distance [expr {abs([lindex $candidate 2] - [lindex $member 2]) + abs([lindex $candidate 3] - [lindex $member 3])}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set found [lindex $pool $best]
    set pool [lreplace $pool $best $best]
    return $found
}

# Choose each chain's end registers, then cut the rest of the order around them
# Each core_clk chain starts on the input port register nearest its first flop and ends on the
# output port register nearest its last one, as the chains fall when cut from the whole order. The
# chosen registers then leave the order, and the rest is cut again into bodies between them.
set total [llength $order]
set heads {}
set tails {}
set first_cut {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
    set length [expr {$total / $chain_count + ($index < $total % $chain_count)}]
    lappend first_cut [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
}
foreach chain $first_cut {
    if {[lindex $chain 0 1] eq "ring_clk"} {
        lappend heads {}
    } else {
        lappend heads [take_nearest head_pool [lindex $chain 0]]
    }
    lappend tails [take_nearest tail_pool [lindex $chain end]]
}
set chosen {}
foreach member [concat $heads $tails] {
    if {[llength $member]} {
        dict set chosen [lindex $member 0] 1
    }
}
set rest [lmap member $order {expr {[dict exists $chosen [lindex $member 0]] ? [continue] : $member}}]
set chains {}
foreach body [cut_chains $rest $total] head $heads tail $tails {
    if {[llength $head]} {
        set body [linsert $body 0 $head]
    }
    lappend chains [concat $body [list $tail]]
}
if {[llength [concat {*}$chains]] != $total} {
    error "the chains hold [llength [concat {*}$chains]] of $total flops"
}
puts "stitch: [llength [lsearch -all -not -exact $heads {}]] chains start on an input port register, [llength $tails] end on an output port register"

# Net on an output pin, made when the pin is open
proc output_net {term name} {
    global block
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Find the port's net inside its input buffers
proc buffered_input {port} {
    set net [[$::block findBTerm $port] getNet]
    while 1 {
        set next ""
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$term isInputSignal] && [string match BUF* [$master getName]] && [llength [$net getITerms]] == 1} {
                set next [output_net [[$term getInst] findITerm Y] scan_input_net_[[$term getInst] getId]]
            }
        }
        if {$next eq ""} {
            return $net
        }
        set net $next
    }
}

# Find the input pin that the output port's buffers start from
proc buffered_output {port} {
    set net [[$::block findBTerm $port] getNet]
    while 1 {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            error "$port is not driven"
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $driver
        }
        set input [$inst findITerm A]
        set previous [$input getNet]
        set drivers [lsearch -all -inline [lmap term [$previous getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] ?*]
        if {![llength $drivers] || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
            return $input
        }
        set net $previous
    }
}

# Stitch each chain
# A flop's QN keeps its functional loads and also feeds the next SI. Where the chain passes
# to the other clock, a latch that is open while the launching clock is low holds the bit
# through the high phase, so the capturing domain sees it a half cycle later.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set ties {}
set file [open $build/scan_chains.txt w]
set report [open $build/reports/6_stitch.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    puts $file "chain $index scan_in\[$index\] scan_out\[$index\]"
    set previous [buffered_input "scan_in\[$index\]"]

    # Buffer a scan input that has none
    # The ports had no loads when the ports were buffered, and a chain that starts on a ring_clk flop
    # gets no hold buffer either, so its first flop would meet the port directly.
    set port_term [$block findBTerm "scan_in\[$index\]"]
    if {$previous eq [$port_term getNet]} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$index]
        set buffered [odb::dbNet_create $block scan_in_buffered_$index]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $buffered
        set pin [[lindex [$port_term getBPins] 0] getBBox]
        $buffer setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
        $buffer setPlacementStatus PLACED
        set previous $buffered
    }
    set previous_domain ""
    set previous_inst ""
    set latches 0
    foreach member $chain {
        lassign $member inst domain x y
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$lockups]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [odb::dbNet_create $block scan_lockup_net_$lockups]
            [$latch findITerm Q] connect $previous
            set box [$previous_inst getBBox]
            $latch setLocation [expr {([$box xMin] + $x) / 2}] [expr {([$box yMin] + $y) / 2}]
            $latch setPlacementStatus PLACED
            puts $file "lockup scan_lockup_$lockups"
            incr lockups
            incr latches
        }
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        puts $file "flop [string map {\\ ""} [$inst getName]]"
        set previous [output_net [$inst findITerm QN] scan_chain_net_[$inst getId]]
        set previous_domain $domain
        set previous_inst $inst
    }
    puts $file "end"

    # Replace the tie that drove the scan output
    set input [buffered_output "scan_out\[$index\]"]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie_net ne "NULL"} {
        lappend ties $tie_net
    }
    puts $report [format "chain %2d %6d flops %2d lockup latches" $index [llength $chain] $latches]
}
close $file

# Remove the tie cells left without loads
set removed 0
foreach net [lsort -unique $ties] {
    set loads [lsearch -all -inline [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : ""}}] ?*]
    if {![llength $loads] && ![llength [$net getBTerms]]} {
        foreach term [$net getITerms] {
            odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $net
        incr removed
    }
}
puts $report [format "%-28s %8d" "lockup latches" $lockups]
puts $report [format "%-28s %8d" "tie nets removed" $removed]
close $report
puts [exec cat $build/reports/6_stitch.txt]

# Legalize the latches
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
check_supplies
check_constrained

save_stage 6_stitch
