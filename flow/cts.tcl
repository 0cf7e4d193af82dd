# Clock tree
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/6_stitch.odb $::env(FLOW_SDC)
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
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

# Take the SRAM clocks off the tree
# Where an SRAM's clock gate feeds nothing else, the gate's clock pin comes off, so that the
# gate can hang one level above the register leaves after the tree is built.
set hangs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set hang $pin
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
            set macro_loads 1
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    set macro_loads 0
                }
            }
            if {$macro_loads} {
                set hang [[$term getInst] findITerm CLK]
            }
        }
    }
    if {[lsearch -exact [lmap item $hangs {lindex $item 0}] $hang] < 0} {
        lappend hangs [list $hang [$hang getNet]]
        $hang disconnect
    }
}
puts "cts: [llength $hangs] SRAM clock pins taken off the tree"

# Build the tree
# The tree gets no non-default rule, because repair_timing on a tree with one stops with ODB-0445.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -apply_ndr none

# Find the nets of the tree that feed clock gates
# The search follows the tree's buffers from the root and stops at the gates, so an SRAM gate
# stays in the branch that it came from.
proc gate_nets {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend found [list $net $inst]
            } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

# Hang the SRAM clocks on the register tree
# Each SRAM gate joins the net of the nearest register gate, so the SRAM clock runs one gate
# deep while the registers behind that gate see the buffers of their own subtree as well.
# The tree builder puts the gates on its macro tree and balances the ungated registers to it,
# so the nets at the ungated leaves arrive far later than the gated registers.
set hung 0
foreach item $hangs {
    lassign $item pin root
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target $root
    set nearest ""
    foreach found [gate_nets $root] {
        lassign $found net gate
        set gate_box [$gate getBBox]
        set distance [expr {abs([$gate_box xMin] - $x) + abs([$gate_box yMin] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set target $net
        }
    }
    $pin connect $target
    puts "cts: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$target getName]"
    incr hung
}

# Propagate the clocks
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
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
    incr buffers [string match clkbuf* [$inst getName]]
}
puts $report [format "%-34s %9d" "clock buffers" $buffers]
puts $report [format "%-34s %9d" "SRAM clock pins hung on the tree" $hung]
puts $report [format "%-34s %9d" "setup endpoints failing" [sta::endpoint_violation_count max]]
puts $report [format "%-34s %9d" "hold endpoints failing" [sta::endpoint_violation_count min]]
puts $report [format "%-34s %s" "design area" [string trim [sta::redirect_string_begin; report_design_area; sta::redirect_string_end]]]
close $report
puts [exec cat $build/reports/7_cts.txt]
puts [exec cat $build/reports/7_cts_skew.txt]
puts [exec cat $build/reports/7_cts_latency.txt]
