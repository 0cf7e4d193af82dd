# ECO on the routed layout: repair what the extracted timing still misses
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/8_route.odb $::env(FLOW_SDC)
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

# Find the clock buffers and gates whose loads see more than the given slew at SS
proc slow_clock_drivers {target_ps} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {core_clk ring_clk} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    set slow {}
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
                lappend nets $load_net
                set worst 0.0
                foreach load [$load_net getITerms] {
                    if {[$load isOutputSignal] || [[$load getMTerm] getSigType] in {POWER GROUND}} continue
                    set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
                if {$worst > $target_ps} {
                    lappend slow $inst
                }
            }
        }
    }
    return $slow
}

# Upsize the slow clock buffers and gates one step at a time
# The kit's 60 ps clock slew limit is judged at TT, where slews came to 0.77 of those at SS on the
# routed layout of run signoff_first.
proc repair_clock_slew {target_ps} {
    set ladders {
        {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24}
        {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC}
    }
    set db [ord::get_db]
    for {set pass 1} {$pass <= 4} {incr pass} {
        set changed 0
        set slow [slow_clock_drivers $target_ps]
        foreach inst $slow {
            if {![regexp {^(.*)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size flavor]} continue
            foreach ladder $ladders {
                set step [lsearch -exact $ladder $size]
                if {$step >= 0 && $step < [llength $ladder] - 1} {
                    set master [$db findMaster [lindex $ladder [expr {$step + 1}]]$flavor]
                    if {$master ne "NULL"} {
                        $inst swapMaster $master
                        incr changed
                    }
                }
            }
        }
        puts "eco: clock slew pass $pass, [llength $slow] slow drivers, $changed upsized"
        if {!$changed} break
    }
}

# The database is written before extraction, which drops the router's patches
save_stage 9_eco
extract_and_read $build/9_eco_routed.spef
record_timing "routed, extracted"
set setup_fails [sta::endpoint_violation_count max]
set hold_fails [sta::endpoint_violation_count min]
set slew_fails [sta::max_slew_violation_count]
set clock_slew_fails [llength [slow_clock_drivers 72]]
puts "eco: $setup_fails setup and $hold_fails hold endpoints, $slew_fails slew limits and $clock_slew_fails slow clock drivers failing before the ECO"

if {($setup_fails || $hold_fails || $slew_fails || $clock_slew_fails) && !$::env(ECO_REPAIR)} {
    puts "eco: in-place repair is off (ECO_REPAIR = 0); the failing endpoints go to sign-off as they are"
} elseif {$setup_fails || $hold_fails || $slew_fails || $clock_slew_fails} {
    # Record each cell's master and place, and each net's pin count, to find what the repair touches
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [llength [$net getITerms]]
    }
    set before [llength [$block getInsts]]

    # Repair on the extracted parasitics; nets that the repair changes are estimated from placement
    repair_clock_slew 72
    repair_design -slew_margin 10 -cap_margin 10
    if {[sta::endpoint_violation_count max]} {
        repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -max_iterations 300
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
    record_timing "after the ECO repair, estimated"

    # Legalize the new and resized cells with every unchanged cell locked
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
            [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    # An upsized cell can find no room between locked neighbours: try without padding, then with
    # every cell free
    set_placement_padding -global -left 1 -right 1
    if {[catch {detailed_placement} message]} {
        puts "eco: legalization with the old cells locked failed ($message), trying without padding"
        set_placement_padding -global -left 0 -right 0
        if {[catch {detailed_placement} message]} {
            puts "eco: legalization without padding failed ($message), trying with every cell free"
            foreach inst $kept {
                $inst setPlacementStatus PLACED
            }
            set_placement_padding -global -left 1 -right 1
            detailed_placement
        }
    }
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    check_supplies

    # Count the nets that reach a new, resized or moved cell or changed their pins
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] &&
            [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ni {POWER GROUND} &&
            (![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]])} {
            dict set touched $name 1
        }
    }
    puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added, [dict size $touched] nets touched"

    # Route every signal net again from new guides
    # With the old wires kept, the detailed router read degenerate segments from them ("Error2:
    # bp.y() >= ep.y()") and ended its first pass with 5 million violations, after removing only the
    # touched nets' wires as well as after an incremental global route (runs route_first and eco_first).
    set unwired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    puts "eco: wires of $unwired nets removed"
    pin_access
    if {[catch {global_route -congestion_iterations 100 -congestion_report_file $build/reports/9_eco_congestion.rpt} message]} {
        write_db $build/9_eco_failed.odb
        error "ECO global routing failed: $message"
    }
    detailed_route -output_drc $build/reports/9_eco_drc.rpt -verbose 1
    set markers [drt::detailed_route_num_drvs]
    puts "eco: $markers router violations left"
    if {$markers} {
        # 9_eco.odb, written before the repair, keeps the routed layout as it was; the rejection is
        # the first line of the stage report
        write_db $build/9_eco_failed.odb
        puts "eco: REJECTED, $markers router violations left after rerouting; the layout before the repair goes on"
        set report [open $build/reports/9_eco.txt w]
        puts $report "ECO REJECTED: $markers router violations left after rerouting (9_eco_failed.odb);\nthe routed layout before the repair goes on to the final stage"
        foreach figures $::summary {
            puts $report [format "%-34s %9.1f %9.1f %9.1f %9.1f" {*}$figures]
        }
        close $report
        exit 0
    }
    check_antennas -report_file $build/reports/9_eco_antenna.rpt
    # The database is written before extraction, which drops the router's patches
    save_stage 9_eco
    extract_and_read $build/9_eco.spef
    record_timing "after the ECO, extracted"
}
write_summary $build/reports/9_eco.txt
