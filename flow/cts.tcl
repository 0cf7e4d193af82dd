# Clock tree
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/6_stitch.odb $::env(FLOW_SDC)
set block [ord::get_db_block]
use_calibrated_rc
estimate_parasitics -placement
set summary {}

# Record setup at SS and hold at FF
proc record_timing {label} {
    global summary
    set figures [list $label]
    foreach {corner kind} {ss -max ff -min} {
        lappend figures [sta::worst_slack -corner $corner $kind] [sta::total_negative_slack -corner $corner $kind]
    }
    lappend summary $figures
    puts [format "%s: setup WNS %.1f TNS %.1f ps at SS, hold WNS %.1f TNS %.1f ps at FF" {*}$figures]
}
record_timing "stitched placement, ideal clocks"

# Split the clock gates and give each clock port three roots by gating depth
source $::env(FLOW_DIR)/gate_split.tcl
source $::env(FLOW_DIR)/clock_roots.tcl
split_gates $::env(GATE_MAX_REGISTERS) $::env(GATE_MAX_GATES) $::env(GATE_MAX_SPAN)
set root_nets [make_roots {core_clk ring_clk} {early 0 mid 2 late 5}]
global_connect

# Buffer the gates' enables
# Each enable drives every clone of its gate; one drove 9 clones at 248 ps of slew at SS, which the
# setup repair after the tree left at -66 ps.
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Build a tree below each root
# The gated nets are single short nets after the split and get no tree of their own. The tree gets no
# non-default rule, because repair_timing on a tree with one stops with ODB-0445.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
    -distance_between_buffers 40 -apply_ndr none -clk_nets $root_nets

# Buffer the long clock wires
# The tree builder left the clock pins of the coarse and SRAM gates at up to 163 ps of slew at TT;
# buffering every clock wire over 40 um brought the worst pin to 64 ps on placement estimates.
repair_clock_nets -max_wire_length 40

# Propagate the clocks and balance the roots by their delay chains
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
use_calibrated_rc
tune_chains {core_clk ring_clk} 13 4
global_connect
detailed_placement
estimate_parasitics -placement

# Upsize the clock drivers whose clock pins see more than 68 ps at SS
# Leaf buffers of 12 or 13 gates over 40 to 60 um stay slow after the split, and once they are
# routed only their Vt can change. The delay chains keep their tuned cells.
set larger {BUFx4 BUFx6f BUFx6f BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}
for {set pass 1} {$pass <= 3} {incr pass} {
    set changed 0
    set slow [slow_clock_drivers 68]
    foreach inst $slow {
        if {[string match clkchain* [$inst getName]]} continue
        if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt] || ![dict exists $larger $size]} continue
        set master [[ord::get_db] findMaster "[dict get $larger $size]_ASAP7_75t_$vt"]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            incr changed
        }
    }
    puts "Clock slew pass $pass: [llength $slow] drivers over 68 ps at SS, $changed upsized"
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}

record_timing "clock tree, before repair"
save_stage 7_1_tree
report_clock_skew -setup > $build/reports/7_1_tree_skew.txt
report_clock_skew -hold >> $build/reports/7_1_tree_skew.txt
report_clock_latency > $build/reports/7_1_tree_latency.txt

# Repair setup, then hold with a margin
# The setup pass is bounded, since it spent over ten minutes on its first endpoint.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -max_iterations 300
repair_timing -hold -hold_margin 10

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_supplies
check_constrained
record_timing "clock tree, after repair"

save_stage 7_cts

# Clock reports
report_clock_skew -setup > $build/reports/7_cts_skew.txt
report_clock_skew -hold >> $build/reports/7_cts_skew.txt
report_clock_latency > $build/reports/7_cts_latency.txt
report_checks -corner ss -path_delay max -group_path_count 20 -format end > $build/reports/7_cts_ends.txt
report_checks -corner ff -path_delay min -group_path_count 20 -format end >> $build/reports/7_cts_ends.txt
report_checks -corner ss -path_delay max -fields {slew cap input fanout} -digits 1 > $build/reports/7_cts_worst.txt
report_checks -corner ff -path_delay min -fields {slew cap input fanout} -digits 1 >> $build/reports/7_cts_worst.txt

# Summary
set report [open $build/reports/7_cts.txt w]
puts $report [format "%-34s %9s %9s %9s %9s" "" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $report [format "%-34s %9s %9s %9s %9s" "" "SS (ps)" "SS (ps)" "FF (ps)" "FF (ps)"]
foreach figures $summary {
    puts $report [format "%-34s %9.1f %9.1f %9.1f %9.1f" {*}$figures]
}
set buffers 0
foreach inst [$block getInsts] {
    incr buffers [regexp {^(clkbuf|clkroot|clkchain|delaybuf)} [$inst getName]]
}
puts $report [format "%-34s %9d" "clock buffers" $buffers]
puts $report [format "%-34s %9d" "clock gates after the split" [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^ICG}]]]
puts $report [format "%-34s %9d" "setup endpoints failing" [sta::endpoint_violation_count max]]
puts $report [format "%-34s %9d" "hold endpoints failing" [sta::endpoint_violation_count min]]
puts $report [format "%-34s %s" "design area" [string trim [sta::redirect_string_begin; report_design_area; sta::redirect_string_end]]]
close $report
puts [exec cat $build/reports/7_cts.txt]
puts [exec cat $build/reports/7_cts_skew.txt]
puts [exec cat $build/reports/7_cts_latency.txt]
