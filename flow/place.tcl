# Placement
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/5_1_global.odb $::env(FLOW_SDC)
use_calibrated_rc
set block [ord::get_db_block]
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
check_supplies

# Legalize, then repair setup on the legal placement and legalize again
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_constrained

save_stage 5_place

# Timing at the slow corner with OCV
set report $build/reports/5_place.txt
report_checks -corner ss -path_delay max -group_path_count 20 -format end > $build/reports/5_place_ends.txt
report_checks -corner ss -path_delay max -fields {slew cap input fanout} -digits 1 > $build/reports/5_place_worst.txt
report_checks -corner ss -path_delay max -group_path_count 20 -digits 1 >> $build/reports/5_place_worst.txt

# Summary
set summary [open $report w]
set cells 0
set slvt 0
set cell_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
        incr slvt [string match *_SL [$master getName]]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts $summary [format "%-34s %10d" "placed cells (no taps)" $cells]
puts $summary [format "%-34s %10.1f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-34s %10.1f" "cell area (um2)" $cell_area]
puts $summary [format "%-34s %s" "design area" [string trim [sta::redirect_string_begin; report_design_area; sta::redirect_string_end]]]
puts $summary [format "%-34s %10.1f" "setup WNS at SS (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-34s %10.1f" "setup TNS at SS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-34s %10.1f" "hold WNS, all corners (ps)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-34s %10d" "setup endpoints failing" [sta::endpoint_violation_count max]]
puts $summary [format "%-34s %10d" "hold endpoints failing" [sta::endpoint_violation_count min]]
close $summary
puts [exec cat $report]
