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

# Find the unit gates: gates on a clock port that drive other gates, with room on their enables
# Each unit gate stands at the centre of its unit, where its clock comes about 200 ps before the
# registers' clocks, so its enable loses that and the wire back to the centre. On the placement of
# run gate_roots the enables lost 330 to 515 ps of their slack with ideal clocks: the lane 0 gate went
# from 367.5 to -148.0 ps and the working file's gate from 299.8 to -181.4 ps, on its reset term, and
# the stage's repair closed both. A gate with less than UNIT_GATE_SLACK_PS is split and placed by its
# sinks like the other gates. Placed at the clock entry instead, the enables lost up to 600 ps more
# (Huambo-RBF design review, G1).
source $::env(FLOW_DIR)/gate_split.tcl
source $::env(FLOW_DIR)/clock_roots.tcl
set unit_gates {}
foreach port {core_clk ring_clk} {
    foreach term [[[$block findBTerm $port] getNet] getITerms] {
        set gate [$term getInst]
        if {![$term isInputSignal] || ![is_gate $gate]} continue
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal] && [is_gate [$load getInst]]} {
                set slack [get_property [get_pins "[$gate getName]/ENA"] slack_max]
                if {$slack >= $::env(UNIT_GATE_SLACK_PS)} {
                    dict set unit_gates [$gate getName] 1
                }
                puts [format "cts: gate %s drives gates, enable slack %.1f ps with ideal clocks%s" [$gate getName] $slack \
                    [expr {[dict exists $unit_gates [$gate getName]] ? ", a unit gate" : ""}]]
                break
            }
        }
    }
}

# Split the clock gates, and give each clock port a root by gating depth and each unit gate its own
split_gates $::env(GATE_MAX_REGISTERS) $::env(GATE_MAX_GATES) $::env(GATE_MAX_SPAN) $unit_gates
foreach inst [$block getInsts] {
    regsub {_split_[0-9]+$} [$inst getName] {} base
    if {[dict exists $unit_gates $base]} {
        dict set unit_gates [$inst getName] 1
    }
}
set root_nets [make_roots {core_clk ring_clk} {early 0 mid 0 late 0 unit 0 unit_registers 0} $unit_gates]
global_connect

# Buffer the gates' enables
# Each enable drives every clone of its gate; one drove 9 clones at 248 ps of slew at SS, which the
# setup repair after the tree left at -66 ps. The routed layout of run clean_chain_ends still had
# the enables of one gate's three clones at 401 ps against the 320 ps limit, so the repair aims at a
# quarter under the limit, as global routing's does.
estimate_parasitics -placement
repair_design -slew_margin 25
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Build a tree below each root
# The gated nets below the unit gates are single short nets after the split and get no tree of their
# own. The tree gets no non-default rule, because repair_timing on a tree with one stops with
# ODB-0445. Without sink clustering the tree branches down to a few clock pins per net: clusters of
# gates left it three levels deep, with last nets of up to 150 um.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -distance_between_buffers 40 -apply_ndr none -clk_nets $root_nets

# Split the long leaf nets, then buffer the trunks
# The tree builder moves each root buffer to the centre of its sinks, so the wire from a unit gate
# or delay chain at the clock entry to its root buffer can run 190 um. repair_clock_nets buffers such
# wires every 40 um. Run before the leaf split, it also buffered long leaf nets on some branches only
# and spread the register clocks by up to 120 ps (Huambo-RBF runs, clock tree skew trials).
split_leaf_nets 35
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40

# Propagate the clocks and balance the roots by their delay chains
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
use_calibrated_rc
tune_chains {core_clk ring_clk} 10 6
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
# optimize_mirroring is not run: two runs of this stage on one placement at the same thread count
# flipped three different cells, and global routing then took different paths from there.
set_placement_padding -global -left 1 -right 1
detailed_placement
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
set hold 0
foreach inst [$block getInsts] {
    incr hold [string match hold* [$inst getName]]
}
puts $report [format "%-34s %9d" "hold buffers" $hold]
puts $report [format "%-34s %9d" "setup endpoints failing" [sta::endpoint_violation_count max]]
puts $report [format "%-34s %9d" "hold endpoints failing" [sta::endpoint_violation_count min]]
puts $report [format "%-34s %s" "design area" [string trim [sta::redirect_string_begin; report_design_area; sta::redirect_string_end]]]
close $report
puts [exec cat $build/reports/7_cts.txt]
puts [exec cat $build/reports/7_cts_skew.txt]
puts [exec cat $build/reports/7_cts_latency.txt]
