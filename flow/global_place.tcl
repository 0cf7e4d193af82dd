# Global placement
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/4_scan.odb $::env(FLOW_SDC)

# Global placement keeps the platform wire RC. Under the calibrated values its timing-driven
# repair_design ran for over 40 minutes on one thread without finishing its first pass.

# Keep scan_en whole until it is buffered by location
# The resizer's Steiner estimates of a net with a load at every flop did not finish in half an
# hour, and a port buffer would only move the problem to the next net.
set scan_en [get_nets scan_en]
set_dont_touch $scan_en

# Buffer the ports
buffer_ports

# Place for timing at the target density
# The resizer's rebuffering walks a net's whole pin list to count it, and the supply nets hold a
# pin of every cell, so placement had not finished after half an hour. The cells' supply pins are
# let go during placement and joined again by the stored global connections after it.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
                $term disconnect
            }
        }
    }
}

# Let scan_en's loads go during placement as well
# With its 11,825 loads on the net, the first timing-driven repair of the netlist of commit f4f6929
# spent 30 minutes on one thread rebuilding Steiner trees of the largest nets; without them it took
# seconds. The loads are joined again after placement.
set scan_en_net [[ord::get_db_block] findNet scan_en]
set scan_en_loads {}
unset_dont_touch $scan_en
foreach term [$scan_en_net getITerms] {
    lappend scan_en_loads $term
    $term disconnect
}
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach term $scan_en_loads {
    $term connect $scan_en_net
}
set_dont_touch $scan_en
global_connect

# Buffer scan_en by location
# The loads are grouped by tile, at most 24 to a buffer at their centre, and the buffers of each
# level are grouped again on tiles four times as wide, until one buffer beside the port drives the
# rest. The tree is built in the database, since the resizer's incremental estimates of the whole
# net after each insertion would take longer than placement.
unset_dont_touch $scan_en
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set root [$block findNet scan_en]
set buffers 0
proc buffer_loads {loads x y} {
    global block buffer_master root buffers
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_$buffers]
    set net [odb::dbNet_create $block scan_en_tree_$buffers]
    incr buffers
    foreach term $loads {
        $term disconnect
        $term connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x - [$buffer_master getWidth] / 2)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
}
proc buffer_by_tile {tile limit} {
    global root dbu
    set groups {}
    foreach term [$root getITerms] {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend groups "[expr {int($x / $dbu / $tile)}] [expr {int($y / $dbu / $tile)}]" [list $term $x $y]
    }
    set count 0
    dict for {key members} $groups {
        for {set i 0} {$i < [llength $members]} {incr i $limit} {
            set chunk [lrange $members $i [expr {$i + $limit - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap member $chunk {lindex $member 1}]] / double([llength $chunk])}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $chunk {lindex $member 2}]] / double([llength $chunk])}]
            buffer_loads [lmap member $chunk {lindex $member 0}] $x $y
            incr count
        }
    }
    return $count
}
set tile 12.0
while {[llength [$root getITerms]] > 24} {
    puts "scan_en: [buffer_by_tile $tile 24] buffers on $tile um tiles"
    set tile [expr {4 * $tile}]
}
set port [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
buffer_loads [$root getITerms] [expr {([$port xMin] + [$port xMax]) / 2}] [[$block getCoreArea] yMin]
global_connect

estimate_parasitics -placement
check_supplies
check_constrained
puts [format "Global placement: setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

save_stage 5_1_global
