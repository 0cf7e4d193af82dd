# ECO on the routed layout: repair what the extracted timing still misses
# One round reads ECO_INPUT and writes ECO_OUTPUT (checkpoint names without .odb), and unroutes the
# nets at the pins in ECO_UNROUTE_PINS besides those that it changes (flow/eco.sh). A second round
# starts from the first one's extracted result, since the repair judges the nets that it changes by
# an estimate: in the first round on run signoff_trim's layout the estimate read +10.1 ps of setup
# and extraction -10.3 ps, on one clock gate enable.
source $::env(FLOW_DIR)/setup.tcl
set input $::env(ECO_INPUT)
set out $::env(ECO_OUTPUT)
load_stage $build/$input.odb $::env(FLOW_SDC)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/timing_summary.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.25

# Rename nets that share their name with a cell
# Verilog has one name space for both, and the tree stage of runs up to cts_split_roots named the
# delay chains' nets after their buffers.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new_name "${name}_net"
        while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
            append new_name _
        }
        $net rename $new_name
        incr renamed
    }
}
puts "eco: $renamed nets renamed apart from cells"

# Figures that the ECO must not make worse
# The kit's 60 ps clock slew limit is judged at TT, where slews came to 0.77 of those at SS on the
# routed layout of run signoff_first, hence 72 ps at SS.
set classes {
    "setup WNS SS (ps)"         slack
    "setup endpoints failing"   count
    "hold WNS FF (ps)"          slack
    "hold endpoints failing"    count
    "max slew violations"       count
    "slow clock drivers"        count
    "wire-slow clock loads"     count
}
proc timing_classes {} {
    return [list \
        "setup WNS SS (ps)" [sta::worst_slack -corner ss -max] \
        "setup endpoints failing" [sta::endpoint_violation_count max] \
        "hold WNS FF (ps)" [sta::worst_slack -corner ff -min] \
        "hold endpoints failing" [sta::endpoint_violation_count min] \
        "max slew violations" [sta::max_slew_violation_count] \
        "slow clock drivers" [llength [slow_clock_drivers 72]] \
        "wire-slow clock loads" [tcl::mathop::+ 0 {*}[lmap split [wire_slow_clock_loads $::env(ECO_CLOCK_SLEW_PS) $::env(ECO_CLOCK_WIRE_PS)] {llength [lindex $split 2]}]]]
}

# Append the figures before and after the ECO to a report
proc write_classes {file} {
    set titles {before}
    if {[info exists ::after]} {
        lappend titles after
    }
    set report [open $file a]
    puts $report ""
    puts $report [format "%-34s[string repeat { %9s} [llength $titles]]" "" {*}$titles]
    foreach {name kind} $::classes {
        set columns [list [dict get $::before $name]]
        if {[info exists ::after]} {
            lappend columns [dict get $::after $name]
        }
        set format [expr {$kind eq "slack" ? "%9.1f" : "%9d"}]
        puts $report [format "%-34s[string repeat " $format" [llength $columns]]" $name {*}$columns]
    }
    close $report
}

# Keep the routed layout from before the repair and give the reason first in the stage report
proc reject {reason} {
    puts "eco: REJECTED, $reason; the layout before the repair goes on"
    set report [open $::build/reports/$::out.txt w]
    puts $report "ECO REJECTED: $reason (${::out}_failed.odb);\nthe routed layout before the repair goes on to the final stage"
    puts $report [format "%-34s %9s %9s %9s %9s" "" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    puts $report [format "%-34s %9s %9s %9s %9s" "" "SS (ps)" "SS (ps)" "FF (ps)" "FF (ps)"]
    foreach figures $::summary {
        puts $report [format "%-34s %9.1f %9.1f %9.1f %9.1f" {*}$figures]
    }
    close $report
    write_classes $::build/reports/$::out.txt
    puts [exec cat $::build/reports/$::out.txt]
    exit 0
}

# Cell master without its Vt
# The three Vt libraries of the kit differ only in their implant layers, so a Vt swap leaves every
# pin and obstruction where it was.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

# A cell that kept its footprint, place and orientation
proc in_place {inst} {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]} {
        return 0
    }
    lassign [dict get $::cells_before $name] master location orient
    return [expr {[footprint $master] eq [footprint [[$inst getMaster] getName]] &&
        $location eq [$inst getLocation] && $orient eq [$inst getOrient]}]
}

# Clock loads whose slew comes from the wire rather than from their driver
# The slew that a clock wire adds does not scale with the corner, so such a load that is slow at SS
# is nearly as slow at TT, where the kit's 60 ps limit is judged: run signoff_trim's gate clock pins
# read 69.2 ps at TT against 74.4 ps at SS, while loads slow from their driver read 0.66 to 0.81 of
# their SS slew at TT. Each driver with such loads, if they are not all of its loads, gets a copy of
# itself beside it that drives them alone, so they keep the same number of stages.
proc wire_slow_clock_loads {target_ps wire_ps} {
    set found {}
    foreach driver [clock_drivers] {
        lassign $driver inst net
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set drive [get_property [sta::find_pin "[$inst getName]/Y"] slew_max]
        set slow {}
        set loads 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] || [[$load getMTerm] getSigType] in {POWER GROUND}} continue
            incr loads
            if {[[[$load getInst] getMaster] getType] eq "BLOCK"} continue
            set slew [get_property [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
            if {$slew > $target_ps && $slew - $drive > $wire_ps} {
                lappend slow $load
            }
        }
        if {[llength $slow] && [llength $slow] < $loads} {
            lappend found [list $inst $net $slow]
        }
    }
    return $found
}

# Output pin of a clock buffer, inverter or gate
proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "[$inst getName] has no output pin"
}

# Give each listed driver a copy that drives its slow loads, a third of the way towards them
# A gate's copy takes the same enable and test enable as the gate.
proc split_clock_loads {splits} {
    set block [ord::get_db_block]
    set nets {}
    foreach split $splits {
        lassign $split inst net loads
        set name "[$inst getName]_wire_split"
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
            append name _
        }
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign [$load getAvgXY] ok x y
            if {!$ok} {
                set box [[$load getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            incr sum_x $x
            incr sum_y $y
        }
        lassign [$inst getLocation] driver_x driver_y
        set x [expr {int($driver_x + (double($sum_x) / [llength $loads] - $driver_x) / 3)}]
        set y [expr {int($driver_y + (double($sum_y) / [llength $loads] - $driver_y) / 3)}]
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        $copy setLocation $x $y
        $copy setOrient [$inst getOrient]
        $copy setPlacementStatus PLACED
        # The supplies follow the driver's: global_connect has no rules in a checkpoint
        set changed [list $net]
        foreach term [$inst getITerms] {
            if {[$term getNet] eq "NULL" || [$term isOutputSignal]} continue
            [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
                lappend changed [$term getNet]
            }
        }
        set new_net [odb::dbNet_create $block ${name}_net]
        $new_net setSigType CLOCK
        [$copy findITerm [[[output_term $inst] getMTerm] getName]] connect $new_net
        lappend changed $new_net
        foreach load $loads {
            $load disconnect
            $load connect $new_net
        }
        foreach changed_net $changed {
            dict set nets [$changed_net getName] 1
        }
        puts "eco: [$inst getName] copied to $name for [llength $loads] loads"
    }
    return $nets
}

# Tie cells of a master that drive more than one input
proc shared_ties {master} {
    set shared 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getITermCount] > 2} {
                incr shared
            }
        }
    }
    puts "eco: $shared $master cells drive more than one input"
    return $shared
}

# Signal nets with two or more pins and no wire
proc unwired_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
            [$net getITermCount] + [$net getBTermCount] >= 2} {
            lappend found $net
        }
    }
    return $found
}

# Pins of every signal net
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach term [$net getITerms] {
            lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
        foreach term [$net getBTerms] {
            lappend terms [$term getName]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Copy every signal wire into its net's global wire, which extraction and routing ignore
proc keep_wires {} {
    set ::kept_wires {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} continue
        set copy [odb::dbWire_create $net 1]
        $copy append $wire
        dict set ::kept_wires [$net getName] [$copy length]
    }
}

# Put the copied wires back, except on the given nets, and drop the copies
# With only_missing set, a net that still has its wire keeps it. A net that the repair removed takes
# its copy with it; any other net that lost its copy stops the round.
proc restore_wires {skip only_missing} {
    set block [ord::get_db_block]
    set restored 0
    set lost {}
    set removed 0
    dict for {name entries} $::kept_wires {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            incr removed
            continue
        }
        set copy [$net getGlobalWire]
        if {$copy eq "NULL" || [$copy length] != $entries} {
            lappend lost $name
            continue
        }
        set wire [$net getWire]
        if {!([dict exists $skip $name] || ($only_missing && $wire ne "NULL"))} {
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            set wire [odb::dbWire_create $net]
            $wire append $copy
            $net setWireOrdered 0
            incr restored
        }
        odb::dbWire_destroy $copy
    }
    if {[llength $lost]} {
        error "[llength $lost] copies of the router's wires were lost or changed ([join [lrange $lost 0 4] {, }])"
    }
    puts "eco: wires of $restored nets restored from their copies, $removed nets removed by the repair"
}

# Nets that reach a new, resized or moved cell or changed their pins
proc touched_nets {} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[in_place $inst]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    return $touched
}

# Write the extracted parasitics of every net that the repair left alone
# A net of a cell that only changed its Vt keeps its wire, and so its extracted parasitics, while the
# resizer estimates it again from placement.
proc write_unchanged_spef {spef touched file} {
    set names [open $file.skip w]
    puts $names [join [dict keys $touched] \n]
    close $names
    exec awk {
        FNR == NR { name = $1; gsub(/\\/, "", name); skip[name] = 1; next }
        /^\*NAME_MAP/ { in_map = 1 }
        /^\*PORTS/ || /^\*D_NET/ { in_map = 0 }
        in_map && NF == 2 { name = $2; gsub(/\\/, "", name); if (name in skip) dropped[$1] = 1 }
        /^\*D_NET/ { dropping = ($2 in dropped) }
        !dropping { print }
        /^\*END/ { dropping = 0 }
    } $file.skip $spef > $file
    file delete $file.skip
}

# The routed layout goes on unchanged if the ECO is off or rejected
file delete -force $build/${out}_failed.odb $build/${out}_repaired.odb
save_stage $out

# Keep a copy of the router's wires through extraction
# extract_parasitics rewrites every wire of the block in tree order: on the layout of signoff_clean
# it dropped all 226,226 patches and turned 599,784 of 1,157,896 segments around, which the detailed
# router then reads as degenerate ("Error2: bp.y() >= ep.y()").
keep_wires
extract_and_read $build/${out}_routed.spef
restore_wires {} 0

# Timing before the ECO
record_timing "routed, extracted"
set before [timing_classes]
set slow_before [lmap inst [slow_clock_drivers 72] {$inst getName}]
puts [format "eco: before the ECO, setup WNS %.1f ps on %d endpoints, hold WNS %.1f ps on %d endpoints, %d slew limits, %d slow clock drivers and %d wire-slow clock loads failing" \
    {*}[dict values $before]]
# A layout under the stage's closing margins is repaired too
# In run release_build2 the second round ended at +7.4 ps of setup, under the closing margin of 8 ps,
# and the third and fourth rounds found no failing endpoint and changed nothing.
set failing [expr {[dict get $before "setup endpoints failing"] || [dict get $before "hold endpoints failing"] ||
    [dict get $before "max slew violations"] || [dict get $before "slow clock drivers"] ||
    ($::env(ECO_CLOCK_SPLIT) && [dict get $before "wire-slow clock loads"]) ||
    [dict get $before "setup WNS SS (ps)"] < $::env(ECO_CLOSE_SETUP_PS) ||
    [dict get $before "hold WNS FF (ps)"] < $::env(ECO_CLOSE_HOLD_PS) ||
    [sta::max_slew_check_slack] < $::env(ECO_CLOSE_SLEW_PS)}]

if {$failing && !$::env(ECO_REPAIR)} {
    puts "eco: in-place repair is off (ECO_REPAIR = 0); the failing endpoints go to sign-off as they are"
} elseif {$failing} {
    # Swap the slow clock drivers to a faster Vt, one step a pass
    # A larger buffer or clock gate of the kit moves a pin of the clock net, so that the clock wire
    # would no longer reach it; a Vt swap keeps the cell, its pins and the clock wires where they are.
    set faster {R L L SL}
    set db [ord::get_db]
    for {set pass 1} {$pass <= 2} {incr pass} {
        set changed 0
        set slow [slow_clock_drivers 72]
        foreach inst $slow {
            if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> base vt] || ![dict exists $faster $vt]} continue
            set master [$db findMaster $base[dict get $faster $vt]]
            if {$master ne "NULL"} {
                $inst swapMaster $master
                incr changed
            }
        }
        puts "eco: clock slew pass $pass, [llength $slow] slow drivers, $changed swapped to a faster Vt"
        if {!$changed} break
    }

    # Clock drivers whose loads are slowed by their wire, judged on the extracted parasitics
    set splits {}
    if {$::env(ECO_CLOCK_SPLIT)} {
        set splits [wire_slow_clock_loads $::env(ECO_CLOCK_SLEW_PS) $::env(ECO_CLOCK_WIRE_PS)]
    }
    puts "eco: [llength $splits] clock drivers with loads slowed by their wire"

    # Clock drivers that are still slow after the swaps, with every load slow or the driver itself
    # In run release_build a BUFx6f at SLVT drove four gate clones over 29 um, all four slow from the
    # wire (69.3 to 77.1 ps at SS, 61.1 to 70.0 ps at TT), and an ICGx5 at SLVT drove eight input-stage
    # registers at 55 ps from its own pin, 61.7 ps at TT at the farthest. Each such driver gets a copy
    # for the farther half of its loads.
    if {$::env(ECO_CLOCK_SPLIT)} {
        set split_drivers [lmap split $splits {[lindex $split 0] getName}]
        set halves 0
        foreach inst [slow_clock_drivers 72] {
            if {[$inst getName] in $split_drivers} continue
            set net [[output_term $inst] getNet]
            lassign [$inst getLocation] driver_x driver_y
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] || [[$load getMTerm] getSigType] in {POWER GROUND}} continue
                if {[[[$load getInst] getMaster] getType] eq "BLOCK"} continue
                lassign [[$load getInst] getLocation] x y
                lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load]
            }
            if {[llength $loads] < 2} continue
            set far [lmap entry [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]] {lindex $entry 1}]
            lappend splits [list $inst $net $far]
            incr halves
        }
        puts "eco: $halves slow clock drivers get a copy for the farther half of their loads"
    }

    # Record each cell's master, place and orientation, and each net's pins, to find what the repair touches
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set pins_before [net_pins]
    set before_count [llength [$block getInsts]]

    # Keep the router's wires through the repair
    # The incremental global route removes the wires of every net that it takes up, and in run
    # release_build a second round lost 302 wires of nets that it had not changed, three of them
    # clock nets, before any copy was made. The copies are taken first, so every net that the repair
    # does not touch gets its wire back.
    keep_wires

    # Repair on the extracted parasitics under an incremental global route
    if {![grt::have_routes]} {
        error "$input.odb holds no global routes"
    }
    global_route -start_incremental

    # One tie cell drove 24 constant inputs across the die in run signoff_trim, 333.7 ps of slew at
    # SS; each constant input gets a tie cell of its own beside it. This and the clock drivers' copies
    # come before the estimate below: after it, the resizer stops on its parasitics (EST-0104).
    # repair_tie_fanout rebuilds every tie of a kind, so a kind whose ties each drive one input is left.
    foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
        if {![shared_ties $cell]} continue
        set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
        repair_tie_fanout -separation 1 $library/$cell/$port
    }
    set split_nets [split_clock_loads $splits]

    # Route the clock loads' new drivers before any timing repair
    # Their nets can only be estimated until they are routed, and in run eco_estimate the estimate of
    # one split net put 2,000 registers' clock 27 ps early at SS, so hold repair passed a path that
    # extraction then failed by 1.6 ps. In the first round a split ends the repair here; the next
    # round repairs the timing on the split nets' extraction.
    set clock_round [expr {[llength $splits] && $::env(ECO_ROUND) == 1}]

    # Put a placement estimate under the extracted parasitics
    # The resizer then estimates again every net it changes. Without it a net split by repair_design
    # kept its extracted 21 fF, and a hold loss of 33 ps at an SRAM data pin showed only after
    # rerouting. The estimate comes after the Vt swaps, which would otherwise replace the clock nets'
    # extracted parasitics by estimates. The nets that the tie cells and the drivers' copies changed
    # keep their estimate, apart from the stale extracted parasitics of the clock nets that lost loads.
    # The estimate uses the wire RC calibrated against extraction, as placement and the tree do; run
    # signoff_trim's ECO estimated +1.4 ps with the platform's values and read -26.2 ps once extracted.
    use_calibrated_rc
    estimate_parasitics -placement
    read_spef $build/${out}_routed.spef
    record_timing "clock drivers to a faster Vt, ties and clock loads split"

    # Keep the clock network and its wires out of the repair
    set clock_nets {}
    foreach port {core_clk ring_clk} {
        set net [[$block findBTerm $port] getNet]
        if {$net ne "NULL"} {
            dict set clock_nets [$net getName] $net
        }
    }
    set clock_cells {}
    foreach driver [clock_drivers] {
        lassign $driver inst net
        lappend clock_cells $inst
        dict set clock_nets [$net getName] $net
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set clock_nets [$net getName] $net
        }
    }
    # A clock gate's enable is a data pin, and the resizer stops with an error (RSZ-3006) when it
    # would buffer a net that loads a dont-touch cell, so the gates are put back after the repair
    # instead.
    set held {}
    foreach inst $clock_cells {
        if {![string match ICG* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            lappend held $inst
        }
    }
    dict for {name net} $clock_nets {
        if {![$net isDoNotTouch]} {
            lappend held $net
        }
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    puts "eco: [dict size $clock_nets] clock nets and [llength $clock_cells] clock cells kept out of the repair"

    repair_design -slew_margin 10 -cap_margin 10
    if {$clock_round} {
        puts "eco: [llength $splits] clock drivers copied, so the timing repair waits for the next round"
    } else {
        # The repair leaves buffers in place: removing one joins two routed nets under an estimate.
        if {[sta::endpoint_violation_count max] || [sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN_PS)} {
            repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffer_removal -repair_tns 100 -max_passes 10 -max_iterations 300
        }
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
        record_timing "after the ECO repair, estimated"

        # Time the unchanged nets on their extraction again and repair what that shows
        # In run release_build the first round estimated +15.7 ps of setup after 15 Vt swaps and read
        # -28.6 ps once extracted, because the resizer had estimated the swapped cells' nets again from
        # placement. Up to two more passes repair on the extracted parasitics of every net that keeps its
        # wire, with the estimate only on the nets that will be routed again.
        for {set pass 1} {$pass <= 2} {incr pass} {
            write_unchanged_spef $build/${out}_routed.spef [touched_nets] $build/${out}_unchanged.spef
            read_spef $build/${out}_unchanged.spef
            record_timing "repair pass $pass, unchanged nets on their extraction"
            if {[sta::worst_slack -max] >= $::env(ECO_SETUP_MARGIN_PS) && [sta::worst_slack -min] >= $::env(ECO_HOLD_MARGIN_PS)} break
            if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN_PS)} {
                repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffer_removal -repair_tns 100 -max_passes 10 -max_iterations 300
            }
            repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
            record_timing "repair pass $pass, repaired"
        }
        file delete $build/${out}_unchanged.spef
    }
    puts "eco: [llength [unwired_nets]] nets without wires after the repair"

    # Put back the clock gates and any register or macro that the repair resized on a clock net
    # A register's Vt swap keeps its clock pin in place and stays.
    set clock_cell_names {}
    foreach inst $clock_cells {
        dict set clock_cell_names [$inst getName] 1
    }
    set restored_sizes 0
    set restored_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        set master [lindex [dict get $cells_before $name] 0]
        set current [[$inst getMaster] getName]
        if {$master eq $current ||
            (![dict exists $clock_cell_names $name] && [footprint $master] eq [footprint $current])} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
                lappend restored_cells "[$inst getName] $current -> $master"
                $inst swapMaster [$db findMaster $master]
                incr restored_sizes
                break
            }
        }
    }
    puts "eco: $restored_sizes cells on clock nets put back to their master"
    foreach change [lrange $restored_cells 0 9] {
        puts "  $change"
    }

    # Legalize the new and resized cells with every cell in place locked
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [in_place $inst]} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    # An upsized cell can find no room between locked neighbours with padding
    set_placement_padding -global -left 1 -right 1
    if {[catch {detailed_placement} message]} {
        puts "eco: legalization with padding failed ($message), trying without padding"
        set_placement_padding -global -left 0 -right 0
        if {[catch {detailed_placement} message]} {
            write_db $build/${out}_failed.odb
            reject "legalization with the old cells locked failed ($message)"
        }
    }
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    check_supplies

    # Global routes for the changed nets
    if {[catch {global_route -end_incremental -congestion_report_file $build/reports/${out}_congestion.rpt} message]} {
        write_db $build/${out}_failed.odb
        reject "incremental global routing failed ($message)"
    }

    puts "eco: [llength [unwired_nets]] nets without wires after the incremental global route"

    # Nets that reach a new, resized or moved cell or changed their pins
    set touched [touched_nets]

    # Unroute the nets at pins that stopped the router in an earlier attempt of this round
    # The names keep the backslashes before their brackets, so the list is split on spaces.
    foreach pin [split [string trim $::env(ECO_UNROUTE_PINS)]] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
            error "pin $pin to unroute is not in the design"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts "eco: net [$net getName] at $pin unrouted for the router"
        dict set touched [$net getName] 1
    }
    set touched_clocks [lmap name [dict keys $touched] {
        expr {[dict exists $clock_nets $name] && ![dict exists $split_nets $name] ? $name : [continue]}
    }]
    if {[llength $touched_clocks]} {
        write_db $build/${out}_failed.odb
        reject "the repair changed [llength $touched_clocks] clock nets ([join [lrange $touched_clocks 0 4] {, }])"
    }

    # Remove the wires of the touched nets only
    restore_wires $touched 1
    set unwired_before [llength [unwired_nets]]
    set unwired 0
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    puts "eco: [expr {[llength [$block getInsts]] - $before_count}] cells added, [dict size $touched] nets touched,\
        $unwired_before nets without wires before and $unwired wires removed"

    # Every net to route needs guides, and every clock net keeps its wire
    set to_route [unwired_nets]
    set unguided {}
    set unwired_clocks {}
    foreach net $to_route {
        if {![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
        if {[dict exists $clock_nets [$net getName]]} {
            lappend unwired_clocks [$net getName]
        }
    }
    puts "eco: [llength $to_route] nets to route, [llength $unguided] of them without guides"
    if {[llength $unguided]} {
        write_db $build/${out}_failed.odb
        reject "[llength $unguided] nets to route have no guides ([join [lrange $unguided 0 4] {, }])"
    }
    set unwired_clocks [lmap name $unwired_clocks {expr {[dict exists $split_nets $name] ? [continue] : $name}}]
    if {[llength $unwired_clocks]} {
        write_db $build/${out}_failed.odb
        reject "[llength $unwired_clocks] clock nets lost their wires ([join [lrange $unwired_clocks 0 4] {, }])"
    }

    # Route the unrouted nets around the kept wires
    set wires_before {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set wires_before [$net getName] [list [$wire length] [$wire count]]
        }
    }
    detailed_route -output_drc $build/reports/${out}_drc.rpt -drc_report_iter_step 10 -verbose 1
    set markers [drt::detailed_route_num_drvs]
    puts "eco: $markers router violations left"

    # Kept wires that the router changed while clearing its violations
    set rerouted 0
    set rerouted_clocks {}
    dict for {name shape} $wires_before {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $shape} {
            incr rerouted
            if {[dict exists $clock_nets $name]} {
                lappend rerouted_clocks $name
            }
        }
    }
    puts "eco: the router changed $rerouted kept wires, [llength $rerouted_clocks] of them on clock nets\
        ([join [lrange $rerouted_clocks 0 4] {, }])"
    if {$markers} {
        write_db $build/${out}_failed.odb
        reject "$markers router violations left after rerouting"
    }
    if {![design_is_routed]} {
        write_db $build/${out}_failed.odb
        reject "nets left unrouted after rerouting"
    }
    check_antennas -report_file $build/reports/${out}_antenna.rpt

    foreach object $held {
        $object setDoNotTouch 0
    }

    # Time the repaired layout; extraction rewrites the wires, so the database is written first
    write_db $build/${out}_repaired.odb
    extract_and_read $build/$out.spef
    record_timing "after the ECO, extracted"
    set after [timing_classes]
    puts [format "eco: after the ECO, setup WNS %.1f ps on %d endpoints, hold WNS %.1f ps on %d endpoints, %d slew limits, %d slow clock drivers and %d wire-slow clock loads failing" \
        {*}[dict values $after]]

    set slow_after [lmap inst [slow_clock_drivers 72] {$inst getName}]
    set newly_slow [lmap name $slow_after {expr {$name in $slow_before ? [continue] : $name}}]
    puts "eco: [llength $newly_slow] clock drivers newly over 72 ps: [join $newly_slow {, }]"

    # Reject the ECO if any figure got worse
    # Slacks are compared to the 0.1 ps of the report.
    set worse {}
    foreach {name kind} $classes {
        set old [dict get $before $name]
        set new [dict get $after $name]
        if {($kind eq "slack" && $new < $old - 0.05) || ($kind eq "count" && $new > $old)} {
            lappend worse [format [expr {$kind eq "slack" ? "%s from %.1f to %.1f" : "%s from %d to %d"}] $name $old $new]
        }
    }
    if {[llength $worse]} {
        file rename -force $build/${out}_repaired.odb $build/${out}_failed.odb
        reject "worse after the ECO: [join $worse {; }]"
    }
    file rename -force $build/${out}_repaired.odb $build/$out.odb
    puts "Wrote $build/$out.odb"
}
write_summary $build/reports/$out.txt
write_classes $build/reports/$out.txt
puts [exec tail -8 $build/reports/$out.txt]
