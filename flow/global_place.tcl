# Global placement
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/4_scan.odb $::env(FLOW_SDC)

# Keep scan_en whole until it is buffered by location
# The resizer's estimates of a net with a load at every flop take hours, and a port buffer
# would only move the problem to the next net.
set scan_en [get_nets scan_en]
set_dont_touch $scan_en

# Buffer the ports
buffer_ports

# Place for timing at the target density
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Buffer scan_en by location
# The loads are grouped by tile, at most 24 to a buffer at their centre, and the buffers of each
# level are grouped again on tiles four times as wide, until one buffer beside the port drives the rest.
unset_dont_touch $scan_en
proc buffer_loads {net pins x y} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pins -location [list $x $y] \
        -buffer_name scan_en_buffer -net_name scan_en_tree
}
proc buffer_by_tile {net tile limit} {
    set groups {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [sta::pin_location $pin] x y
        dict lappend groups "[expr {int($x / $tile)}] [expr {int($y / $tile)}]" [list $pin $x $y]
    }
    set buffers 0
    dict for {key members} $groups {
        for {set i 0} {$i < [llength $members]} {incr i $limit} {
            set chunk [lrange $members $i [expr {$i + $limit - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap member $chunk {lindex $member 1}]] / [llength $chunk]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $chunk {lindex $member 2}]] / [llength $chunk]}]
            buffer_loads $net [lmap member $chunk {lindex $member 0}] $x $y
            incr buffers
        }
    }
    return $buffers
}
set tile 12.0
while {[llength [get_pins -of_objects $scan_en -filter "direction == input"]] > 24} {
    puts "scan_en: [buffer_by_tile $scan_en $tile 24] buffers on $tile um tiles"
    set tile [expr {4 * $tile}]
}
set port [[lindex [[[ord::get_db_block] findBTerm scan_en] getBPins] 0] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
buffer_loads $scan_en [get_pins -of_objects $scan_en -filter "direction == input"] \
    [expr {[$port xCenter] / double($dbu)}] [expr {[$port yCenter] / double($dbu)}]

estimate_parasitics -placement
check_supplies
check_constrained
puts [format "Global placement: setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

save_stage 5_1_global
