# ECO on the routed layout: repair what the extracted timing still misses
# Cells that were there before stay locked while the new and resized cells are legalized, the touched
# nets are routed again incrementally, and detailed routing repairs the wires around them.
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

# The database is written before extraction, which drops the router's patches
save_stage 9_eco
extract_and_read $build/9_eco_routed.spef
record_timing "routed, extracted"
set setup_fails [sta::endpoint_violation_count max]
set hold_fails [sta::endpoint_violation_count min]
puts "eco: $setup_fails setup and $hold_fails hold endpoints failing before the ECO"

if {($setup_fails || $hold_fails) && !$::env(ECO_REPAIR)} {
    puts "eco: in-place repair is off (ECO_REPAIR = 0); the failing endpoints go to sign-off as they are"
} elseif {$setup_fails || $hold_fails} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked [$inst getName] [[$inst getMaster] getName]
        }
    }
    set before [llength [$block getInsts]]

    # Record each cell's master and place, and each net's pin count, to find what the repair touches
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [llength [$net getITerms]]
    }
    global_route -start_incremental
    if {$setup_fails} {
        repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -max_iterations 300
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
    # Repair may have removed or resized some of them, so they are found again by name, and only
    # those with their old master are locked
    set kept {}
    foreach {name master} $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    check_supplies

    # Remove the wires of every net that reaches a new, resized or moved cell or changed its pins
    # The detailed router keeps old wires, and with them it broke the connectivity of such nets.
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
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ni {POWER GROUND} &&
            (![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]])} {
            dict set touched $name $net
        }
    }
    set unwired 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    puts "eco: wires of $unwired nets removed for rerouting"

    # Let the incremental route end with local overflow around the new buffers, which stopped it with
    # GRT-0116; detailed routing must then clear those places, and its violation count is reported.
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/9_eco_congestion.rpt
    puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added"
    detailed_route -output_drc $build/reports/9_eco_drc.rpt -verbose 1
    puts "eco: [drt::detailed_route_num_drvs] router violations left"
    # The database is written before extraction, which drops the router's patches
    save_stage 9_eco
    extract_and_read $build/9_eco.spef
    record_timing "after the ECO, extracted"
}
write_summary $build/reports/9_eco.txt
